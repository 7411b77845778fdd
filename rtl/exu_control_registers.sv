module exu_control_registers (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            core_rst_n,
  input  logic            axi_phase,

  input  logic            write_request,
  input  logic [9:0]      write_address,
  input  logic [31:0]     write_data,
  input  logic [3:0]      write_strobe,
  output logic            write_address_valid,
  input  logic [9:0]      read_address,
  output logic [31:0]     read_data,
  output logic            read_address_valid,

  input  logic [3:0]      halted,
  input  logic [7:0]      stop_cause,
  input  logic [3:0]      rf_ready,
  input  logic [3:0][1:0] retire_count,
  input  logic [2:0]      ecc_corrected_count,
  input  logic [1:0]      ecc_uncorrectable_count,

  output logic            inject_arm,
  output logic [1:0]      inject_thread,
  output logic [38:0]     inject_mask,
  input  logic            inject_done
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID                = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS            = 10'h002;
  localparam logic [9:0] ADDRESS_RETIRED0          = 10'h004;
  localparam logic [9:0] ADDRESS_RETIRED1          = 10'h005;
  localparam logic [9:0] ADDRESS_RETIRED2          = 10'h006;
  localparam logic [9:0] ADDRESS_RETIRED3          = 10'h007;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED     = 10'h008;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h009;
  localparam logic [9:0] ADDRESS_INJECT_CTRL       = 10'h00C;
  localparam logic [9:0] ADDRESS_INJECT_MASK_LO    = 10'h00D;
  localparam logic [9:0] ADDRESS_INJECT_MASK_HI    = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h4C58_0001;

  logic [3:0][31:0] retired;
  logic [31:0]      ecc_corrected;
  logic [31:0]      ecc_uncorrectable;
  logic             write_enable;
  logic [31:0]      byte_mask;
  logic             clear_retired;
  logic             clear_ecc;
  logic             write_inject_ctrl;
  logic             write_mask_lo;
  logic             write_mask_hi;
  logic             rare_clock;

  // an axi write lasts two core cycles and acts in the second only
  assign write_enable = write_request && axi_phase;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign clear_retired = write_enable && (write_address == ADDRESS_CONTROL) && write_strobe[0] && write_data[0];
  assign clear_ecc = write_enable && (write_address == ADDRESS_CONTROL) && write_strobe[0] && write_data[1];
  assign write_inject_ctrl = write_enable && (write_address == ADDRESS_INJECT_CTRL) && write_strobe[0];
  assign write_mask_lo = write_enable && (write_address == ADDRESS_INJECT_MASK_LO);
  assign write_mask_hi = write_enable && (write_address == ADDRESS_INJECT_MASK_HI) && write_strobe[0];

  // retired instruction counters. a clear keeps the count of its own cycle.
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < 4; thread++) begin
      if (!core_rst_n) begin
        retired[thread] <= 32'd0;
      end else if (clear_retired) begin
        retired[thread] <= 32'(retire_count[thread]);
      end else begin
        retired[thread] <= retired[thread] + 32'(retire_count[thread]);
      end
    end
  end

  // the ecc counters and the injection mask change only at reset, at an axi write or with an ecc count.
  // the gate also opens during reset, which is synchronous.
  exu_clock_gate u_rare_gate (
    .clk     (clk),
    .enable  (!core_rst_n || write_enable || ecc_corrected_count != 3'd0 || ecc_uncorrectable_count != 2'd0),
    .scan_en (scan_en),
    .gclk    (rare_clock)
  );

  // ecc counters. a clear keeps the errors of its own cycle.
  always_ff @(posedge rare_clock) begin
    if (!core_rst_n) begin
      ecc_corrected <= 32'd0;
      ecc_uncorrectable <= 32'd0;
    end else if (clear_ecc) begin
      ecc_corrected <= 32'(ecc_corrected_count);
      ecc_uncorrectable <= 32'(ecc_uncorrectable_count);
    end else begin
      ecc_corrected <= ecc_corrected + 32'(ecc_corrected_count);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(ecc_uncorrectable_count);
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_arm <= 1'b0;
      inject_thread <= 2'd0;
    end else if (write_inject_ctrl) begin
      inject_arm <= write_data[0];
      inject_thread <= write_data[2:1];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  always_ff @(posedge rare_clock) begin
    if (!core_rst_n) begin
      inject_mask <= 39'd0;
    end else begin
      if (write_mask_lo) begin
        inject_mask[31:0] <= (inject_mask[31:0] & ~byte_mask) | (write_data & byte_mask);
      end
      if (write_mask_hi) begin
        inject_mask[38:32] <= write_data[6:0];
      end
    end
  end

  // address decode
  always_comb begin
    case (write_address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_RETIRED0,
      ADDRESS_RETIRED1,
      ADDRESS_RETIRED2,
      ADDRESS_RETIRED3,
      ADDRESS_ECC_CORRECTED,
      ADDRESS_ECC_UNCORRECTABLE,
      ADDRESS_INJECT_CTRL,
      ADDRESS_INJECT_MASK_LO,
      ADDRESS_INJECT_MASK_HI: write_address_valid = 1'b1;
      default: write_address_valid = 1'b0;
    endcase
  end

  // read mux
  always_comb begin
    read_address_valid = 1'b1;
    case (read_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONTROL: read_data = 32'd0;
      ADDRESS_STATUS: read_data = {16'd0, rf_ready, stop_cause, halted};
      ADDRESS_RETIRED0: read_data = retired[0];
      ADDRESS_RETIRED1: read_data = retired[1];
      ADDRESS_RETIRED2: read_data = retired[2];
      ADDRESS_RETIRED3: read_data = retired[3];
      ADDRESS_ECC_CORRECTED: read_data = ecc_corrected;
      ADDRESS_ECC_UNCORRECTABLE: read_data = ecc_uncorrectable;
      ADDRESS_INJECT_CTRL: read_data = {29'd0, inject_thread, inject_arm};
      ADDRESS_INJECT_MASK_LO: read_data = inject_mask[31:0];
      ADDRESS_INJECT_MASK_HI: read_data = {25'd0, inject_mask[38:32]};
      default: begin
        read_data = 32'd0;
        read_address_valid = 1'b0;
      end
    endcase
  end

endmodule
