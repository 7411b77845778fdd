module exu_alu
  import exu_pkg::*;
(
  input  logic [3:0]  func,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        subtract;
  logic [32:0] sum;
  logic        less_signed;
  logic        less_unsigned;

  // shared adder for add, sub and the compares
  assign subtract = func != ALU_ADD;
  assign sum = {1'b0, operand_a} + {1'b0, operand_b ^ {32{subtract}}} + {32'b0, subtract};

  assign less_unsigned = !sum[32];
  assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

  always_comb begin
    case (func)
      ALU_SLT:  result = {31'b0, less_signed};
      ALU_SLTU: result = {31'b0, less_unsigned};
      ALU_XOR:  result = operand_a ^ operand_b;
      ALU_OR:   result = operand_a | operand_b;
      ALU_AND:  result = operand_a & operand_b;
      default:  result = sum[31:0];
    endcase
  end

endmodule
