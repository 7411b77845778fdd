module exu_regfile
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  clearing,
  input  logic [4:0]            clear_address,
  input  logic                  wb_valid,
  input  logic [4:0]            wb_rd,
  input  logic [XLEN-1:0]       wb_data,
  input  logic [ECC_W-1:0]      wb_flip,
  input  logic [3:0]            read_enable,
  input  logic [3:0][4:0]       read_address,
  output logic [3:0][ECC_W-1:0] read_word
);

  logic [6:0]           check;
  logic [ECC_W-1:0]     codeword;
  logic                 write_enable;
  logic [4:0]           write_address;
  logic [RF_WORD_W-1:0] write_word;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][RF_WORD_W-1:0] sram_word;
  // verilator lint_on UNUSEDSIGNAL

  // encode and inject
  exu_secded_encode u_encode (
    .data  (wb_data),
    .check (check)
  );

  assign codeword = {check, wb_data} ^ wb_flip;

  // the clear writes the all-zero word, which is the codeword of zero
  assign write_enable = clearing | wb_valid;
  assign write_address = clearing ? clear_address : wb_rd;
  assign write_word = {7'b0, codeword & {ECC_W{~clearing}}};

  // four copies
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    exu_rf_sram u_sram (
      .clk   (clk),
      .ren   (read_enable[copy]),
      .raddr (read_address[copy]),
      .rdata (sram_word[copy]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_word)
    );

    assign read_word[copy] = sram_word[copy][ECC_W-1:0];
  end

endmodule
