module exu_divider
  import exu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   func,
  input  logic [31:0]  dividend,
  input  logic [31:0]  divisor,
  input  logic [1:0]   tid,
  input  logic [4:0]   rd,
  output late_result_t result
);

  logic         busy_q;
  logic         done;
  logic         gated_clk;
  logic         signed_form;
  logic         dividend_negative;
  logic         divisor_negative;
  logic         negate;
  logic [31:0]  dividend_magnitude;
  logic [31:0]  divisor_magnitude;
  logic [31:0]  remainder_q;
  logic [31:0]  quotient_q;
  logic [31:0]  divisor_q;
  logic [5:0]   count_q;
  logic         negate_q;
  logic         remainder_form_q;
  logic [1:0]   tid_q;
  logic [4:0]   rd_q;
  logic [32:0]  shifted;
  logic         borrow;
  logic [31:0]  difference;
  logic         fits;
  logic [31:0]  selected;
  late_result_t result_next;

  assign done = busy_q && count_q[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (done) begin
      busy_q <= 1'b0;
    end
  end

  exu_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (start || busy_q),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // operand magnitudes and result sign
  assign signed_form = !func[0];
  assign dividend_negative = signed_form && dividend[31];
  assign divisor_negative = signed_form && divisor[31];
  assign dividend_magnitude = dividend_negative ? -dividend : dividend;
  assign divisor_magnitude = divisor_negative ? -divisor : divisor;

  // a zero divisor must leave the quotient at all ones, without the sign fix
  assign negate = func[1] ? dividend_negative : (dividend_negative ^ divisor_negative) && divisor != '0;

  // one restoring step per cycle
  assign shifted = {remainder_q, quotient_q[31]};
  assign {borrow, difference} = {1'b0, shifted[31:0]} - {1'b0, divisor_q};
  assign fits = shifted[32] || !borrow;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder_q <= '0;
      quotient_q <= dividend_magnitude;
      divisor_q <= divisor_magnitude;
      count_q <= '0;
      negate_q <= negate;
      remainder_form_q <= func[1];
      tid_q <= tid;
      rd_q <= rd;
    end else begin
      remainder_q <= fits ? difference : shifted[31:0];
      quotient_q <= {quotient_q[30:0], fits};
      count_q <= count_q + 6'd1;
    end
  end

  // sign fix and result register
  assign selected = remainder_form_q ? remainder_q : quotient_q;

  always_comb begin
    result_next.valid = done && rst_n;
    result_next.tid = tid_q;
    result_next.rd = rd_q;
    result_next.error = 1'b0;
    result_next.data = negate_q ? -selected : selected;
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
