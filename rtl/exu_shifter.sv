module exu_shifter
  import exu_pkg::*;
(
  input  logic [3:0]  func,
  input  logic [31:0] value,
  input  logic [4:0]  amount,
  output logic [31:0] result
);

  logic        left;
  logic [31:0] reversed;
  logic [31:0] operand;
  logic [32:0] shifted;

  // left shifts run through the right shifter on reversed bits
  assign left = func == SHIFT_SLL;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = value[31 - i];
    end
  end

  assign operand = left ? reversed : value;
  assign shifted = $signed({func == SHIFT_SRA && value[31], operand}) >>> amount;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      result[i] = left ? shifted[31 - i] : shifted[i];
    end
  end

endmodule
