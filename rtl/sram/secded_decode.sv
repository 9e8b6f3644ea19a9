// Hsiao SECDED decoder of the grid SRAM word, corrects one error, detects two
module secded_decode (
  input  logic [35:0] word,
  output logic [28:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [202:0] COLUMNS = {
    7'h4a, 7'h29, 7'h15, 7'h52, 7'h2a, 7'h25, 7'h4c, 7'h13, 7'h68, 7'h16,
    7'h51, 7'h2c, 7'h23, 7'h58, 7'h46, 7'h31, 7'h0d, 7'h62, 7'h1a, 7'h45,
    7'h34, 7'h0b, 7'h70, 7'h0e, 7'h61, 7'h1c, 7'h43, 7'h38, 7'h07
  };

  logic [6:0]  syndrome;
  logic [28:0] flip;
  logic        check_bit_error;

  always_comb begin
    syndrome = word[35:29];
    for (int i = 0; i < 29; i++)
      if (word[i]) syndrome = syndrome ^ COLUMNS[7*i +: 7];
  end

  always_comb begin
    for (int i = 0; i < 29; i++) flip[i] = (syndrome == COLUMNS[7*i +: 7]);
  end

  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data = word[28:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

endmodule
