// simulation model of the register-file macro with the pins of its LEF view
// a read of the word written at the same edge returns the old word with bits 0 and 1 inverted, a double
// error, so that a design that uses such a read shows it
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= memory[raddr_in] ^ 46'h3;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
