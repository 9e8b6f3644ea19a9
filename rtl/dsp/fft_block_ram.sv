// 512 x 36 simple dual-port RAM in one EBR, read latency two cycles, or one
// without the output register
module fft_block_ram #(
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  // The DP16KD is wired as yosys maps a pseudo-dual-port RAM: written on
  // port A with its four byte enables in ADA[3:0] as the write enable, read
  // on port B, bits 17:0 on the A data pins and 35:18 on the B pins, word
  // addresses in bits 13:5. We instantiate it only to turn the output
  // register on, which yosys does not do. Bits 17:0 leave through port A's
  // output register, so both modes must be set alike.
  logic [13:0] write_port, read_port;

  assign write_port = {write_address, 1'b0, {4{write_enable}}};
  assign read_port = {read_address, 5'b00000};

  DP16KD #(
    .DATA_WIDTH_A(36),
    .DATA_WIDTH_B(36),
    .REGMODE_A(OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
    .REGMODE_B(OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) ebr (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADA13(write_port[13]), .ADA12(write_port[12]), .ADA11(write_port[11]), .ADA10(write_port[10]), .ADA9(write_port[9]), .ADA8(write_port[8]), .ADA7(write_port[7]),
    .ADA6(write_port[6]), .ADA5(write_port[5]), .ADA4(write_port[4]), .ADA3(write_port[3]), .ADA2(write_port[2]), .ADA1(write_port[1]), .ADA0(write_port[0]),
    .ADB13(read_port[13]), .ADB12(read_port[12]), .ADB11(read_port[11]), .ADB10(read_port[10]), .ADB9(read_port[9]), .ADB8(read_port[8]), .ADB7(read_port[7]),
    .ADB6(read_port[6]), .ADB5(read_port[5]), .ADB4(read_port[4]), .ADB3(read_port[3]), .ADB2(read_port[2]), .ADB1(read_port[1]), .ADB0(read_port[0]),
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]), .DIA13(write_data[13]), .DIA12(write_data[12]),
    .DIA11(write_data[11]), .DIA10(write_data[10]), .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]), .DIB13(write_data[31]), .DIB12(write_data[30]),
    .DIB11(write_data[29]), .DIB10(write_data[28]), .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
    .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]), .DIB1(write_data[19]), .DIB0(write_data[18]),
    .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]), .DOA14(read_data[14]), .DOA13(read_data[13]), .DOA12(read_data[12]),
    .DOA11(read_data[11]), .DOA10(read_data[10]), .DOA9(read_data[9]), .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
    .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]), .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),
    .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]), .DOB14(read_data[32]), .DOB13(read_data[31]), .DOB12(read_data[30]),
    .DOB11(read_data[29]), .DOB10(read_data[28]), .DOB9(read_data[27]), .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
    .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]), .DOB2(read_data[20]), .DOB1(read_data[19]), .DOB0(read_data[18])
  );

endmodule
