// 2,048-byte frame buffer memory in one EBR, read latency two cycles
module eth_frame_memory (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [7:0]  write_data,
  input  logic [10:0] read_address,
  output logic [7:0]  read_data
);

  // Port A writes and port B reads through its output register, which keeps the
  // slow EBR clock-to-output delay off the fabric paths. In the 2,048 x 9 mode
  // the byte address sits in AD[13:3].
  logic [13:0] write_port, read_port;

  assign write_port = {write_address, 3'b000};
  assign read_port = {read_address, 3'b000};

  /* verilator lint_off PINCONNECTEMPTY */
  DP16KD #(
    .DATA_WIDTH_A(9),
    .DATA_WIDTH_B(9),
    .REGMODE_A("NOREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) ebr (
    .CLKA(clk), .CEA(write_enable), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADA13(write_port[13]), .ADA12(write_port[12]), .ADA11(write_port[11]), .ADA10(write_port[10]),
    .ADA9(write_port[9]), .ADA8(write_port[8]), .ADA7(write_port[7]), .ADA6(write_port[6]),
    .ADA5(write_port[5]), .ADA4(write_port[4]), .ADA3(write_port[3]), .ADA2(write_port[2]),
    .ADA1(write_port[1]), .ADA0(write_port[0]),
    .ADB13(read_port[13]), .ADB12(read_port[12]), .ADB11(read_port[11]), .ADB10(read_port[10]),
    .ADB9(read_port[9]), .ADB8(read_port[8]), .ADB7(read_port[7]), .ADB6(read_port[6]),
    .ADB5(read_port[5]), .ADB4(read_port[4]), .ADB3(read_port[3]), .ADB2(read_port[2]),
    .ADB1(read_port[1]), .ADB0(read_port[0]),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(), .DOB7(read_data[7]), .DOB6(read_data[6]), .DOB5(read_data[5]), .DOB4(read_data[4]),
    .DOB3(read_data[3]), .DOB2(read_data[2]), .DOB1(read_data[1]), .DOB0(read_data[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
