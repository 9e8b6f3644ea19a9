// Hsiao SECDED encoder of the grid SRAM word, 29 data bits and 7 check bits
module secded_encode (
  input  logic [28:0] data,
  output logic [35:0] word
);

  // check-bit column of each data bit, data bit 28 first
  localparam logic [202:0] COLUMNS = {
    7'h4a, 7'h29, 7'h15, 7'h52, 7'h2a, 7'h25, 7'h4c, 7'h13, 7'h68, 7'h16,
    7'h51, 7'h2c, 7'h23, 7'h58, 7'h46, 7'h31, 7'h0d, 7'h62, 7'h1a, 7'h45,
    7'h34, 7'h0b, 7'h70, 7'h0e, 7'h61, 7'h1c, 7'h43, 7'h38, 7'h07
  };

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 29; i++)
      if (data[i]) check = check ^ COLUMNS[7*i +: 7];
  end

  assign word = {check, data};

endmodule
