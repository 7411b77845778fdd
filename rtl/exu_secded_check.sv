module exu_secded_check (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        fatal
);

  // same columns as the encoder
  localparam logic [6:0] COLUMN [32] = '{
    7'd7,  7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25,
    7'd26, 7'd28, 7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44,
    7'd49, 7'd50, 7'd52, 7'd56, 7'd67, 7'd69, 7'd70, 7'd73,
    7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88, 7'd97, 7'd98
  };

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [31:0] data_error;
  logic [6:0]  check_error;

  exu_secded_encode u_encode (
    .data  (word[31:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ word[38:32];

  // single data bit
  for (genvar column = 0; column < 32; column++) begin : g_data
    assign data_error[column] = syndrome == COLUMN[column];
  end

  // single check bit
  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check_error[row] = syndrome == 7'(1 << row);
  end

  assign data = word[31:0] ^ data_error;
  assign corrected = |{data_error, check_error};
  assign fatal = (syndrome != '0) & ~corrected;

endmodule
