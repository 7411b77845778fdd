module exu_address
  import exu_pkg::*;
(
  input  logic [1:0]  func,
  input  logic [31:0] base,
  input  logic [19:0] imm,
  input  logic [31:0] store_value,
  output logic [31:0] address,
  output logic        misaligned,
  output logic [3:0]  byte_enable,
  output logic [31:0] write_data
);

  logic [1:0] offset;

  assign address = base + {{12{imm[19]}}, imm};

  // alignment from the low bits alone, for the kill path
  assign offset = base[1:0] + imm[1:0];

  always_comb begin
    case (func)
      2'b00: begin
        misaligned = 1'b0;
        byte_enable = 4'b0001 << offset;
      end
      2'b01: begin
        misaligned = offset[0];
        byte_enable = 4'b0011 << offset;
      end
      default: begin
        misaligned = offset != 2'b00;
        byte_enable = 4'b1111;
      end
    endcase
  end

  assign write_data = store_value << {offset, 3'b000};

endmodule
