module exu_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // hsiao columns, the first 32 weight-3 values in ascending order
  localparam logic [6:0] COLUMN [32] = '{
    7'd7,  7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25,
    7'd26, 7'd28, 7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44,
    7'd49, 7'd50, 7'd52, 7'd56, 7'd67, 7'd69, 7'd70, 7'd73,
    7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88, 7'd97, 7'd98
  };

  function automatic logic [31:0] row_mask(logic [2:0] row);
    for (int column = 0; column < 32; column++) begin
      row_mask[column] = COLUMN[column][row];
    end
  endfunction

  for (genvar row = 0; row < 7; row++) begin : g_row
    localparam logic [31:0] MASK = row_mask(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
