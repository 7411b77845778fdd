module exu_operand_read
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            grant,
  // verilator lint_off UNUSEDSIGNAL
  input  fe_op_t [1:0]          head_op,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  issue_epoch,
  output logic [3:0]            read_enable,
  output logic [3:0][4:0]       read_address,
  input  logic [3:0][ECC_W-1:0] read_word,
  output logic                  csr_read_valid,
  output logic [3:0]            csr_read_class,
  output logic [3:0]            csr_read_func,
  output logic [4:0]            csr_read_source,
  output logic [11:0]           csr_read_address,
  input  logic [XLEN-1:0]       csr_read_data,
  input  logic                  csr_read_illegal,
  output issue_t [1:0]          iss
);

  logic [1:0]               access_valid;
  logic [1:0]               data_valid;
  logic [1:0]               data_clock;
  logic [1:0]               operand_clock;
  fe_op_t [1:0]             access_op;
  logic                     access_epoch;
  fe_op_t [1:0]             data_op;
  fe_op_t                   data_op_a;
  fe_op_t                   data_op_b;
  logic                     data_epoch;
  logic [XLEN-1:0]          data_csr_value;
  logic                     data_csr_illegal;
  logic                     data_csr_source;
  logic [3:0][XLEN-1:0]     checked;
  logic [3:0]               corrected;
  logic [3:0]               fatal;

  // issue registers
  // only rst_n clears these, since an op picked up to a halt still retires with its operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      data_valid <= '0;
    end else begin
      access_valid <= grant;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_op <= head_op;
    access_epoch <= issue_epoch;
  end

  // read ports
  for (genvar slot = 0; slot < 2; slot++) begin : g_address
    assign read_enable[2 * slot] = access_valid[slot] && access_op[slot].uses_rs1;
    assign read_enable[2 * slot + 1] = access_valid[slot] && access_op[slot].uses_rs2;
    assign read_address[2 * slot] = access_op[slot].rs1;
    assign read_address[2 * slot + 1] = access_op[slot].rs2;
  end

  // csr read in slot a
  assign csr_read_valid = access_valid[0];
  assign csr_read_class = access_op[0].op_class;
  assign csr_read_func = access_op[0].func;
  assign csr_read_source = access_op[0].rs1;
  assign csr_read_address = access_op[0].imm[11:0];

  // data stage, slot a with the epoch and the csr read
  exu_clock_gate u_data_gate_a (
    .clk     (clk),
    .enable  (|access_valid),
    .scan_en (scan_en),
    .gclk    (data_clock[0])
  );

  exu_clock_gate u_data_gate_b (
    .clk     (clk),
    .enable  (access_valid[1]),
    .scan_en (scan_en),
    .gclk    (data_clock[1])
  );

  always_ff @(posedge data_clock[0]) begin
    data_op_a <= access_op[0];
    data_epoch <= access_epoch;
    data_csr_value <= csr_read_data;
    data_csr_illegal <= csr_read_illegal;
    data_csr_source <= (access_op[0].op_class == CLASS_CSR) || (access_op[0].op_class == CLASS_SYSTEM);
  end

  always_ff @(posedge data_clock[1]) begin
    data_op_b <= access_op[1];
  end

  assign data_op = {data_op_b, data_op_a};

  // check and correct
  for (genvar copy = 0; copy < 4; copy++) begin : g_check
    exu_secded_check u_check (
      .word      (read_word[copy]),
      .data      (checked[copy]),
      .corrected (corrected[copy]),
      .fatal     (fatal[copy])
    );
  end

  // operand registers
  for (genvar slot = 0; slot < 2; slot++) begin : g_operand
    logic source1_zero;
    logic source2_zero;
    logic csr_source;

    assign source1_zero = data_op[slot].rs1 == 5'd0;
    assign source2_zero = data_op[slot].rs2 == 5'd0;
    assign csr_source = (slot == 0) && data_csr_source;

    exu_clock_gate u_gate (
      .clk     (clk),
      .enable  (data_valid[slot]),
      .scan_en (scan_en),
      .gclk    (operand_clock[slot])
    );

    issue_t operand_q;

    always_ff @(posedge operand_clock[slot]) begin
      operand_q.op_class <= data_op[slot].op_class;
      operand_q.func <= data_op[slot].func;
      operand_q.imm_sel <= data_op[slot].imm_sel;
      operand_q.uses_rs2 <= data_op[slot].uses_rs2;
      operand_q.uses_rs1 <= data_op[slot].uses_rs1;
      operand_q.writes_rd <= data_op[slot].writes_rd;
      operand_q.rs2 <= data_op[slot].rs2;
      operand_q.rs1 <= data_op[slot].rs1;
      operand_q.rd <= data_op[slot].rd;
      operand_q.imm <= data_op[slot].imm;
      operand_q.pc <= data_op[slot].pc;
      operand_q.epoch <= data_epoch;
      operand_q.csr_illegal <= (slot == 0) && data_csr_illegal;
      operand_q.ecc_corr1 <= !source1_zero && corrected[2 * slot];
      operand_q.ecc_fatal1 <= !source1_zero && fatal[2 * slot];
      operand_q.ecc_corr2 <= !source2_zero && corrected[2 * slot + 1];
      operand_q.ecc_fatal2 <= !source2_zero && fatal[2 * slot + 1];
      operand_q.src1 <= (csr_source && !data_op[slot].uses_rs1) ? {27'b0, data_op[slot].rs1} : (source1_zero ? '0 : checked[2 * slot]);
      operand_q.src2 <= csr_source ? data_csr_value : (source2_zero ? '0 : checked[2 * slot + 1]);
    end

    assign iss[slot] = operand_q;
  end

endmodule
