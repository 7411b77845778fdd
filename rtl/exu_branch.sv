module exu_branch
  import exu_pkg::*;
(
  input  logic [3:0]  op_class,
  input  logic [2:0]  func,
  input  logic [31:0] pc,
  input  logic [19:0] imm,
  input  logic [31:0] src1,
  input  logic [31:0] src2,
  output logic        taken,
  output logic [31:0] target,
  output logic [31:0] link
);

  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic        condition;
  logic [31:0] base;
  logic [31:0] offset;
  logic [31:0] sum;

  // compare
  assign equal = src1 == src2;
  assign less_signed = $signed(src1) < $signed(src2);
  assign less_unsigned = src1 < src2;

  always_comb begin
    if (!func[2]) begin
      condition = equal ^ func[0];
    end else if (!func[1]) begin
      condition = less_signed ^ func[0];
    end else begin
      condition = less_unsigned ^ func[0];
    end
  end

  assign taken = (op_class == CLASS_BRANCH && condition) || op_class == CLASS_JAL || op_class == CLASS_JALR;

  // target, also the auipc sum
  always_comb begin
    case (op_class)
      CLASS_JAL:   offset = {{11{imm[19]}}, imm, 1'b0};
      CLASS_AUIPC: offset = {imm, 12'b0};
      default:     offset = {{12{imm[19]}}, imm};
    endcase
  end

  assign base = (op_class == CLASS_JALR) ? src1 : pc;
  assign sum = base + offset;
  assign target = {sum[31:1], sum[0] && op_class != CLASS_JALR};

  assign link = pc + 32'd4;

endmodule
