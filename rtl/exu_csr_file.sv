module exu_csr_file
  import exu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            event_valid,
  input  logic [1:0]      thread_index,
  input  logic            read_valid,
  input  logic [3:0]      read_class,
  input  logic [3:0]      read_func,
  input  logic [4:0]      read_source,
  input  logic [11:0]     read_address,
  output logic [XLEN-1:0] read_data,
  output logic            read_illegal,
  input  logic            take_trap,
  input  logic            take_mret,
  input  logic            take_write,
  input  logic [3:0]      evt_cause,
  input  logic [31:0]     evt_data,
  input  logic [31:2]     evt_pc,
  output logic [XLEN-1:0] trap_vector
);

  localparam logic [XLEN-1:0] MISA_VALUE = 32'h4000_1100;

  logic            mie;
  logic            mpie;
  logic [31:2]     mtvec;
  logic [31:0]     mscratch;
  logic [31:2]     mepc;
  logic [31:0]     mcause;
  logic [31:0]     mtval;
  logic [XLEN-1:0] mstatus;
  logic            update_clock;

  logic [7:0]      address_match;
  logic [5:0]      target;
  logic            known;
  logic            read_only;
  logic            writes;
  logic            valid_func;

  assign mstatus = {19'b0, 2'b11, 3'b0, mpie, 3'b0, mie, 3'b0};
  assign trap_vector = {mtvec, 2'b00};

  // address decode
  assign address_match[0] = read_address == CSR_MSTATUS;
  assign address_match[1] = read_address == CSR_MTVEC;
  assign address_match[2] = read_address == CSR_MSCRATCH;
  assign address_match[3] = read_address == CSR_MEPC;
  assign address_match[4] = read_address == CSR_MCAUSE;
  assign address_match[5] = read_address == CSR_MTVAL;
  assign address_match[6] = read_address == CSR_MISA;
  assign address_match[7] = read_address == CSR_MHARTID;

  assign known = |address_match;
  assign read_only = address_match[6] || address_match[7];

  // write attempt
  assign writes = (read_func == CSR_RW) || (read_func == CSR_RWI) || (read_source != 5'd0);
  assign valid_func = read_func[1:0] != 2'b00;
  assign read_illegal = (read_class == CLASS_CSR) && (!known || !valid_func || (read_only && writes));

  // csr read, mepc for mret
  always_comb begin
    if (read_class == CLASS_SYSTEM) begin
      read_data = {mepc, 2'b00};
    end else begin
      read_data = ({XLEN{address_match[0]}} & mstatus)
                | ({XLEN{address_match[1]}} & {mtvec, 2'b00})
                | ({XLEN{address_match[2]}} & mscratch)
                | ({XLEN{address_match[3]}} & {mepc, 2'b00})
                | ({XLEN{address_match[4]}} & mcause)
                | ({XLEN{address_match[5]}} & mtval)
                | ({XLEN{address_match[6]}} & MISA_VALUE)
                | ({XLEN{address_match[7]}} & {30'b0, thread_index});
    end
  end

  // the csr event carries no address, so the target is kept from the read
  always_ff @(posedge clk) begin
    if (read_valid && (read_class == CLASS_CSR)) begin
      target <= address_match[5:0];
    end
  end

  // trap, mret and csr write. the gate also opens during reset, which is synchronous.
  exu_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (!rst_n || event_valid),
    .scan_en (scan_en),
    .gclk    (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (!rst_n) begin
      mie <= 1'b0;
      mpie <= 1'b0;
      mtvec <= '0;
      mscratch <= '0;
      mepc <= '0;
      mcause <= '0;
      mtval <= '0;
    end else if (take_trap) begin
      mpie <= mie;
      mie <= 1'b0;
      mepc <= evt_pc;
      mcause <= {28'b0, evt_cause};
      mtval <= evt_data;
    end else if (take_mret) begin
      mie <= mpie;
      mpie <= 1'b1;
    end else if (take_write) begin
      if (target[0]) begin
        mie <= evt_data[3];
        mpie <= evt_data[7];
      end
      if (target[1]) begin
        mtvec <= evt_data[31:2];
      end
      if (target[2]) begin
        mscratch <= evt_data;
      end
      if (target[3]) begin
        mepc <= evt_data[31:2];
      end
      if (target[4]) begin
        mcause <= evt_data;
      end
      if (target[5]) begin
        mtval <= evt_data;
      end
    end
  end

endmodule
