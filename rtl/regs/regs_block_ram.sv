// 64 x 32 simple dual-port RAM in one EBR with its output register, read latency two cycles
module regs_block_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data
);

  // Wired as yosys maps a 512 x 36 pseudo-dual-port RAM: written on port A with
  // its four byte enables in ADA[3:0], read on port B, bits 17:0 on the A data
  // pins and 35:18 on the B pins. We instantiate it only to turn the output
  // register on. The latch loads only with read_enable, and the output register
  // follows it every cycle.
  logic [13:0] write_port, read_port;
  logic [35:0] write_word;

  assign write_port = {3'b000, write_address, 1'b0, {4{write_enable}}};
  assign read_port = {3'b000, read_address, 5'b00000};
  assign write_word = {4'd0, write_data};

  /* verilator lint_off PINCONNECTEMPTY */
  DP16KD #(
    .DATA_WIDTH_A(36),
    .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) ebr (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADA13(write_port[13]), .ADA12(write_port[12]), .ADA11(write_port[11]), .ADA10(write_port[10]), .ADA9(write_port[9]), .ADA8(write_port[8]), .ADA7(write_port[7]),
    .ADA6(write_port[6]), .ADA5(write_port[5]), .ADA4(write_port[4]), .ADA3(write_port[3]), .ADA2(write_port[2]), .ADA1(write_port[1]), .ADA0(write_port[0]),
    .ADB13(read_port[13]), .ADB12(read_port[12]), .ADB11(read_port[11]), .ADB10(read_port[10]), .ADB9(read_port[9]), .ADB8(read_port[8]), .ADB7(read_port[7]),
    .ADB6(read_port[6]), .ADB5(read_port[5]), .ADB4(read_port[4]), .ADB3(read_port[3]), .ADB2(read_port[2]), .ADB1(read_port[1]), .ADB0(read_port[0]),
    .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]), .DIA13(write_word[13]), .DIA12(write_word[12]),
    .DIA11(write_word[11]), .DIA10(write_word[10]), .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
    .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]), .DIA1(write_word[1]), .DIA0(write_word[0]),
    .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]), .DIB14(write_word[32]), .DIB13(write_word[31]), .DIB12(write_word[30]),
    .DIB11(write_word[29]), .DIB10(write_word[28]), .DIB9(write_word[27]), .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
    .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]), .DIB2(write_word[20]), .DIB1(write_word[19]), .DIB0(write_word[18]),
    .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]), .DOA14(read_data[14]), .DOA13(read_data[13]), .DOA12(read_data[12]),
    .DOA11(read_data[11]), .DOA10(read_data[10]), .DOA9(read_data[9]), .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
    .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]), .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(read_data[31]), .DOB12(read_data[30]),
    .DOB11(read_data[29]), .DOB10(read_data[28]), .DOB9(read_data[27]), .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
    .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]), .DOB2(read_data[20]), .DOB1(read_data[19]), .DOB0(read_data[18])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
