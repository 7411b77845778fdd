module exu_clmul
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        groups_enable,
  input  logic        pairs_enable,
  input  logic [3:0]  func,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        reverse;
  logic [31:0] factor_a;
  logic [31:0] factor_b;
  logic [31:0] group [4];
  logic [31:0] group_q [4];
  logic        reverse1_q;
  logic        high1_q;
  logic [31:0] pair_q [2];
  logic        reverse2_q;
  logic        high2_q;
  logic [31:0] low;
  logic [31:0] low_reversed;
  logic        groups_clock;
  logic        pairs_clock;

  exu_clock_gate u_groups_gate (
    .clk     (clk),
    .enable  (groups_enable),
    .scan_en (scan_en),
    .gclk    (groups_clock)
  );

  exu_clock_gate u_pairs_gate (
    .clk     (clk),
    .enable  (pairs_enable),
    .scan_en (scan_en),
    .gclk    (pairs_clock)
  );

  // only the low half of the product is formed, and the high forms use
  // clmulr(a, b) = rev(clmul(rev(a), rev(b))) to halve the and plane
  assign reverse = func != CLMUL_CLMUL;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      factor_a[i] = reverse ? operand_a[31 - i] : operand_a[i];
      factor_b[i] = reverse ? operand_b[31 - i] : operand_b[i];
    end
  end

  // the and plane and the xor tree over terms of equal degree follow the
  // parallel multiplier in Low System Complexity Bit-Parallel Architecture for
  // Computing AB^2+C in a Class of Finite Fields GF(2^m), section III, without the
  // modular reduction. the tree is cut after groups of eight rows and after pairs
  // of groups, not after every row as in AB^2 Semi-systolic Architecture over
  // GF(2^m), section 3.1, to hold the latency at three cycles.

  // ex1: and plane, four group sums
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group[g] = '0;
      for (int j = 8 * g; j < 8 * g + 8; j++) begin
        group[g] = group[g] ^ ((factor_a << j) & {32{factor_b[j]}});
      end
    end
  end

  always_ff @(posedge groups_clock) begin
    group_q <= group;
    reverse1_q <= reverse;
    high1_q <= func == CLMUL_CLMULH;
  end

  // ex2: pairs of groups
  always_ff @(posedge pairs_clock) begin
    pair_q[0] <= group_q[0] ^ group_q[1];
    pair_q[1] <= group_q[2] ^ group_q[3];
    reverse2_q <= reverse1_q;
    high2_q <= high1_q;
  end

  // ex3: final sum and the form
  assign low = pair_q[0] ^ pair_q[1];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_reversed[i] = low[31 - i];
    end
  end

  always_comb begin
    if (!reverse2_q) begin
      result = low;
    end else if (high2_q) begin
      result = {1'b0, low_reversed[31:1]};
    end else begin
      result = low_reversed;
    end
  end

endmodule
