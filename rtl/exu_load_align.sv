module exu_load_align
  import exu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dc_rsp_valid,
  input  logic [31:0]  dc_rsp_data,
  input  logic         dc_rsp_error,
  input  logic [1:0]   load_tid,
  input  logic [4:0]   load_rd,
  input  logic [2:0]   load_func,
  input  logic [1:0]   load_offset,
  output logic         pop,
  output late_result_t result
);

  logic         valid_q;
  logic [31:0]  data_q;
  logic         error_q;
  logic [31:0]  shifted;
  logic         sign;
  late_result_t result_next;

  // response register, the data arrives late from the cache memory
  always_ff @(posedge clk) begin
    valid_q <= dc_rsp_valid && rst_n;
    data_q <= dc_rsp_data;
    error_q <= dc_rsp_error;
  end

  assign pop = valid_q;

  // lane select and extension
  assign shifted = data_q >> {load_offset, 3'b000};

  always_comb begin
    sign = 1'b0;
    if (load_func[1:0] == 2'b00) begin
      sign = shifted[7];
    end else if (load_func[1:0] == 2'b01) begin
      sign = shifted[15];
    end
    sign = sign && !load_func[2];
  end

  always_comb begin
    result_next.valid = valid_q && rst_n;
    result_next.tid = load_tid;
    result_next.rd = load_rd;
    result_next.error = error_q;
    case (load_func[1:0])
      2'b00:   result_next.data = {{24{sign}}, shifted[7:0]};
      2'b01:   result_next.data = {{16{sign}}, shifted[15:0]};
      default: result_next.data = shifted;
    endcase
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
