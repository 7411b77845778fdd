module exu_exec
  import exu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out,

  input  logic [2*EX_OP_W-1:0]       ex_op,
  output logic [2*EX_RESULT_W-1:0]   ex_result,
  output logic [LATE_RESULT_W-1:0]   mul_result,
  output logic [LATE_RESULT_W-1:0]   div_result,
  output logic [LATE_RESULT_W-1:0]   load_result,
  output logic                       st_accept,

  output logic                       dc_req_valid,
  output logic                       dc_req_write,
  output logic [31:0]                dc_req_addr,
  output logic [31:0]                dc_req_wdata,
  output logic [3:0]                 dc_req_be,
  output logic [1:0]                 dc_req_tid,
  input  logic                       dc_req_ready,
  input  logic                       dc_rsp_valid,
  input  logic [31:0]                dc_rsp_data,
  input  logic [1:0]                 dc_rsp_tid,
  input  logic                       dc_rsp_error
);

  logic               rst_n_q;
  ex_op_t             incoming [2];
  ex_op_t             op_q [2];
  logic [1:0]         valid_q;
  ex_op_t             op [2];
  logic [3:0]         live_epoch_q;
  logic [1:0]         live;
  logic [1:0]         cancel;
  logic [1:0]         epoch_flip;
  logic [1:0]         unit_start;
  logic [3:0]         flip;
  logic [31:0]        request_address [2];
  logic [3:0]         request_byte_enable [2];
  logic [31:0]        request_data [2];
  ex_result_t         result [2];
  ex_result_t         result_q [2];
  logic               multiply_start;
  logic               divide_start;
  logic [1:0]         late_valid_q;
  logic [1:0]         late_clmul_q;
  logic [1:0]         late_tid_q [2];
  logic [4:0]         late_rd_q [2];
  logic [31:0]        product;
  logic [31:0]        carryless_product;
  late_result_t       mul_result_next;
  late_result_t       mul_result_q;
  late_result_t       div_result_q;
  late_result_t       load_result_q;
  logic               load_pop;
  logic [1:0]         load_tid;
  logic [4:0]         load_rd;
  logic [2:0]         load_func;
  logic [1:0]         load_offset;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input register
  assign incoming[0] = ex_op[0 +: EX_OP_W];
  assign incoming[1] = ex_op[EX_OP_W +: EX_OP_W];

  always_ff @(posedge clk) begin
    op_q <= incoming;
    valid_q[0] <= incoming[0].valid && rst_n_q;
    valid_q[1] <= incoming[1].valid && rst_n_q;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      op[p] = op_q[p];
      op[p].valid = valid_q[p];
    end
  end

  // live epochs, flipped by a cancelling op
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      flip[t] = (epoch_flip[0] && op_q[0].tid == 2'(t)) || (epoch_flip[1] && op_q[1].tid == 2'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      live_epoch_q <= '0;
    end else begin
      live_epoch_q <= live_epoch_q ^ flip;
    end
  end

  // pipes
  exu_pipe #(
    .PIPE (0)
  ) u_pipe0 (
    .op                  (op[0]),
    .live_epoch          (live_epoch_q),
    .partner_live        (live[1]),
    .partner_tid         (op_q[1].tid),
    .partner_cancel      (cancel[1]),
    .live                (live[0]),
    .cancel              (cancel[0]),
    .epoch_flip          (epoch_flip[0]),
    .unit_start          (unit_start[0]),
    .request_address     (request_address[0]),
    .request_byte_enable (request_byte_enable[0]),
    .request_data        (request_data[0]),
    .result              (result[0])
  );

  exu_pipe #(
    .PIPE (1)
  ) u_pipe1 (
    .op                  (op[1]),
    .live_epoch          (live_epoch_q),
    .partner_live        (live[0]),
    .partner_tid         (op_q[0].tid),
    .partner_cancel      (cancel[0]),
    .live                (live[1]),
    .cancel              (cancel[1]),
    .epoch_flip          (epoch_flip[1]),
    .unit_start          (unit_start[1]),
    .request_address     (request_address[1]),
    .request_byte_enable (request_byte_enable[1]),
    .request_data        (request_data[1]),
    .result              (result[1])
  );

  // result registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      result_q[p] <= result[p];
      result_q[p].valid <= result[p].valid && rst_n_q;
      result_q[p].retire <= result[p].retire && rst_n_q;
      result_q[p].write <= result[p].write && rst_n_q;
      result_q[p].evt_valid <= result[p].evt_valid && rst_n_q;
      result_q[p].var_release <= result[p].var_release && rst_n_q;
      result_q[p].mrq_release <= result[p].mrq_release && rst_n_q;
      result_q[p].div_cancel <= result[p].div_cancel && rst_n_q;
    end
  end

  assign ex_result = {result_q[1], result_q[0]};

  // multiply and carry-less multiply, three stages to the late port
  assign multiply_start = unit_start[0] && op_q[0].op_class != CLASS_DIV;
  assign divide_start = unit_start[0] && op_q[0].op_class == CLASS_DIV;

  // the first stages load only for an op of their class in ex1, the second only for a started one
  exu_multiplier u_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .rows_enable  (valid_q[0] && op_q[0].op_class == CLASS_MUL),
    .sums_enable  (late_valid_q[0] && !late_clmul_q[0]),
    .func         (op_q[0].func),
    .multiplicand (op_q[0].src1),
    .multiplier   (op_q[0].src2),
    .product      (product)
  );

  exu_clmul u_clmul (
    .clk           (clk),
    .scan_en       (scan_en),
    .groups_enable (valid_q[0] && op_q[0].op_class == CLASS_CLMUL),
    .pairs_enable  (late_valid_q[0] && late_clmul_q[0]),
    .func      (op_q[0].func),
    .operand_a (op_q[0].src1),
    .operand_b (op_q[0].src2),
    .result    (carryless_product)
  );

  always_ff @(posedge clk) begin
    late_valid_q[0] <= multiply_start && rst_n_q;
    late_valid_q[1] <= late_valid_q[0] && rst_n_q;
    late_clmul_q[0] <= op_q[0].op_class == CLASS_CLMUL;
    late_clmul_q[1] <= late_clmul_q[0];
    late_tid_q[0] <= op_q[0].tid;
    late_tid_q[1] <= late_tid_q[0];
    late_rd_q[0] <= op_q[0].rd;
    late_rd_q[1] <= late_rd_q[0];
  end

  always_comb begin
    mul_result_next.valid = late_valid_q[1] && rst_n_q;
    mul_result_next.tid = late_tid_q[1];
    mul_result_next.rd = late_rd_q[1];
    mul_result_next.error = 1'b0;
    mul_result_next.data = late_clmul_q[1] ? carryless_product : product;
  end

  always_ff @(posedge clk) begin
    mul_result_q <= mul_result_next;
  end

  assign mul_result = mul_result_q;

  // divider
  exu_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .scan_en  (scan_en),
    .start    (divide_start),
    .func     (op_q[0].func[1:0]),
    .dividend (op_q[0].src1),
    .divisor  (op_q[0].src2),
    .tid      (op_q[0].tid),
    .rd       (op_q[0].rd),
    .result   (div_result_q)
  );

  assign div_result = div_result_q;

  // memory requests and load data
  exu_request_queue u_request_queue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .memory_op        (valid_q[1] && (op_q[1].op_class == CLASS_LOAD || op_q[1].op_class == CLASS_STORE)),
    .push             (unit_start[1]),
    .push_write       (op_q[1].op_class == CLASS_STORE),
    .push_address     (request_address[1]),
    .push_data        ((op_q[1].op_class == CLASS_STORE) ? request_data[1] : 32'b0),
    .push_byte_enable (request_byte_enable[1]),
    .push_tid         (op_q[1].tid),
    .push_rd          (op_q[1].rd),
    .push_func        (op_q[1].func[2:0]),
    .dc_req_valid     (dc_req_valid),
    .dc_req_write     (dc_req_write),
    .dc_req_addr      (dc_req_addr),
    .dc_req_wdata     (dc_req_wdata),
    .dc_req_be        (dc_req_be),
    .dc_req_tid       (dc_req_tid),
    .dc_req_ready     (dc_req_ready),
    .st_accept        (st_accept),
    .load_pop         (load_pop),
    .load_tid         (load_tid),
    .load_rd          (load_rd),
    .load_func        (load_func),
    .load_offset      (load_offset)
  );

  exu_load_align u_load_align (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .dc_rsp_valid (dc_rsp_valid),
    .dc_rsp_data  (dc_rsp_data),
    .dc_rsp_error (dc_rsp_error),
    .load_tid     (load_tid),
    .load_rd      (load_rd),
    .load_func    (load_func),
    .load_offset  (load_offset),
    .pop          (load_pop),
    .result       (load_result_q)
  );

  assign load_result = load_result_q;

endmodule
