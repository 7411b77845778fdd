module exu_bypass
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_rst_n,

  input  logic [1:0]            slot_valid,
  input  logic [1:0][1:0]       slot_tid,
  input  logic [1:0]            slot_younger,
  input  issue_t [1:0]          slot_op,

  input  ex_result_t [1:0]      ex_result,
  input  late_result_t          mul_result,
  input  logic [3:0]            fixed_write,
  input  logic [3:0][4:0]       fixed_rd,
  input  logic [3:0][31:0]      fixed_data,

  output ex_op_t [1:0]          ex_op
);

  // history of fixed-latency writes, ages 1 to 4
  logic [3:0][3:0]       history_valid;
  logic [3:0][3:0][4:0]  history_rd;
  logic [3:0][3:0][31:0] history_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      history_valid <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        history_valid[t] <= {history_valid[t][2:0], fixed_write[t]};
      end
    end
  end

  // ages 2 to 4 load only behind a valid entry. each entry is a variable of its own, since its clock is.
  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic [4:0]  rd_q;
    logic [31:0] data_q;

    always_ff @(posedge clk) begin
      rd_q <= fixed_rd[t];
      data_q <= fixed_data[t];
    end

    assign history_rd[t][0] = rd_q;
    assign history_data[t][0] = data_q;

    for (genvar age = 1; age < 4; age++) begin : g_age
      logic        history_clock;
      logic [4:0]  rd_q;
      logic [31:0] data_q;

      exu_clock_gate u_gate (
        .clk     (clk),
        .enable  (history_valid[t][age-1]),
        .scan_en (scan_en),
        .gclk    (history_clock)
      );

      always_ff @(posedge history_clock) begin
        rd_q <= history_rd[t][age-1];
        data_q <= history_data[t][age-1];
      end

      assign history_rd[t][age] = rd_q;
      assign history_data[t][age] = data_q;
    end
  end

  // operand select, youngest match first
  function automatic logic [32:0] select_operand(
    input logic [1:0]            tid,
    input logic [4:0]            source,
    input logic [31:0]           register_value,
    input ex_result_t [1:0]      result,
    input late_result_t          late,
    input logic [3:0][3:0]       entry_valid,
    input logic [3:0][3:0][4:0]  entry_rd,
    input logic [3:0][3:0][31:0] entry_data
  );
    logic        hit;
    logic [31:0] value;
    hit = 1'b0;
    value = register_value;
    for (int entry = 3; entry >= 0; entry--) begin
      if (entry_valid[tid][entry] && (entry_rd[tid][entry] == source)) begin
        hit = 1'b1;
        value = entry_data[tid][entry];
      end
    end

    // age 0 holds at most one write of a thread, so its sources need no priority among themselves
    for (int p = 0; p < 2; p++) begin
      if (result[p].valid && result[p].write && (result[p].tid == tid) && (result[p].rd == source)) begin
        hit = 1'b1;
        value = result[p].data;
      end
    end
    if (late.valid && (late.tid == tid) && (late.rd == source)) begin
      hit = 1'b1;
      value = late.data;
    end
    return {hit, value};
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic        enable1;
      logic        enable2;
      logic [32:0] operand1;
      logic [32:0] operand2;
      logic        keep1;
      logic        keep2;

      enable1 = slot_op[p].uses_rs1 && (slot_op[p].rs1 != 5'd0);
      enable2 = slot_op[p].uses_rs2 && (slot_op[p].rs2 != 5'd0);
      operand1 = select_operand(slot_tid[p], slot_op[p].rs1, slot_op[p].src1, ex_result, mul_result, history_valid, history_rd, history_data);
      operand2 = select_operand(slot_tid[p], slot_op[p].rs2, slot_op[p].src2, ex_result, mul_result, history_valid, history_rd, history_data);

      // check flags of an operand count only where the register file value is the one used
      keep1 = enable1 && !operand1[32];
      keep2 = enable2 && !operand2[32];

      ex_op[p].valid = slot_valid[p];
      ex_op[p].tid = slot_tid[p];
      ex_op[p].epoch = slot_op[p].epoch;
      ex_op[p].younger = slot_younger[p];
      ex_op[p].op_class = slot_op[p].op_class;
      ex_op[p].func = slot_op[p].func;
      ex_op[p].imm_sel = slot_op[p].imm_sel;
      ex_op[p].writes_rd = slot_op[p].writes_rd;
      ex_op[p].rd = slot_op[p].rd;
      ex_op[p].imm = slot_op[p].imm;
      ex_op[p].pc = slot_op[p].pc;
      ex_op[p].csr_illegal = slot_op[p].csr_illegal;
      ex_op[p].ecc_fatal = (keep1 && slot_op[p].ecc_fatal1) || (keep2 && slot_op[p].ecc_fatal2);
      ex_op[p].ecc_corr = 2'(keep1 && slot_op[p].ecc_corr1) + 2'(keep2 && slot_op[p].ecc_corr2);
      ex_op[p].src1 = (enable1 && operand1[32]) ? operand1[31:0] : slot_op[p].src1;
      ex_op[p].src2 = (enable2 && operand2[32]) ? operand2[31:0] : slot_op[p].src2;
    end
  end

endmodule
