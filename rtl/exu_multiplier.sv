module exu_multiplier
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rows_enable,
  input  logic        sums_enable,
  input  logic [3:0]  func,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [31:0] product
);

  // sign correction of all 17 booth rows, -(2^33 + 2^35 + ... + 2^63)
  localparam logic [63:0] SIGN_CONSTANT = 64'h5555_5556_0000_0000;

  logic [32:0]      operand_a;
  logic [34:0]      operand_b;
  logic [16:0]      digit_one;
  logic [16:0]      digit_two;
  logic [16:0]      digit_negative;
  logic [33:0]      selected [17];
  logic [63:0]      rows [18];
  logic [63:0]      level1 [12];
  logic [63:0]      level2 [8];
  logic [63:0]      stage1_q [8];
  logic             high1_q;
  logic [63:0]      level3 [6];
  logic [63:0]      level4 [4];
  logic [63:0]      level5 [3];
  logic [63:0]      level6 [2];
  logic [63:0]      stage2_q [2];
  logic             high2_q;
  logic [63:0]      total;
  logic             rows_clock;
  logic             sums_clock;

  exu_clock_gate u_rows_gate (
    .clk     (clk),
    .enable  (rows_enable),
    .scan_en (scan_en),
    .gclk    (rows_clock)
  );

  exu_clock_gate u_sums_gate (
    .clk     (clk),
    .enable  (sums_enable),
    .scan_en (scan_en),
    .gclk    (sums_clock)
  );

  function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] sum;
    logic [62:0] carry;
    sum = x ^ y ^ z;
    carry = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);
    return {carry, 1'b0, sum};
  endfunction

  // ex1: radix-4 booth rows on 33-bit operands
  assign operand_a = {(func == MUL_MULH || func == MUL_MULHSU) && multiplicand[31], multiplicand};
  assign operand_b = {{2{func == MUL_MULH && multiplier[31]}}, multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      digit_one[i] = operand_b[2*i+1] ^ operand_b[2*i];
      digit_two[i] = (operand_b[2*i+2] && !operand_b[2*i+1] && !operand_b[2*i]) || (!operand_b[2*i+2] && operand_b[2*i+1] && operand_b[2*i]);
      digit_negative[i] = operand_b[2*i+2];
    end
  end

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      selected[i] = ({34{digit_one[i]}} & {operand_a[32], operand_a}) | ({34{digit_two[i]}} & {operand_a, 1'b0});
      selected[i] = selected[i] ^ {34{digit_negative[i]}};
    end
  end

  // the sign bit of each row is inverted and the rest goes to the constant row,
  // and the +1 of a negative row is carried in the two free bits below the next row
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      rows[i] = {30'b0, !selected[i][33], selected[i][32:0]} << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = digit_negative[i-1];
      end
    end
    rows[17] = SIGN_CONSTANT;
    rows[17][32] = digit_negative[16];
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
  end

  always_ff @(posedge rows_clock) begin
    stage1_q <= level2;
    high1_q <= func != MUL_MUL;
  end

  // ex2: eight rows to two
  always_comb begin
    {level3[1], level3[0]} = compress(stage1_q[0], stage1_q[1], stage1_q[2]);
    {level3[3], level3[2]} = compress(stage1_q[3], stage1_q[4], stage1_q[5]);
    level3[4] = stage1_q[6];
    level3[5] = stage1_q[7];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge sums_clock) begin
    stage2_q <= level6;
    high2_q <= high1_q;
  end

  // ex3: carry-propagate add
  assign total = stage2_q[0] + stage2_q[1];
  assign product = high2_q ? total[63:32] : total[31:0];

endmodule
