// Signed 18 x 18 multiply in one MULT18X18D, registered at its inputs and output
module fft_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // Both registers sit inside the DSP block, so the slow multiply path never
  // includes a route. The latency is two cycles.
  logic [35:0] result;

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) multiplier (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
    .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
    .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
    .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
    .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk),
    .CE3(1'b1), .CE2(1'b1), .CE1(1'b1), .CE0(1'b1),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(1'b0),
    .P35(result[35]), .P34(result[34]), .P33(result[33]), .P32(result[32]), .P31(result[31]), .P30(result[30]),
    .P29(result[29]), .P28(result[28]), .P27(result[27]), .P26(result[26]), .P25(result[25]), .P24(result[24]),
    .P23(result[23]), .P22(result[22]), .P21(result[21]), .P20(result[20]), .P19(result[19]), .P18(result[18]),
    .P17(result[17]), .P16(result[16]), .P15(result[15]), .P14(result[14]), .P13(result[13]), .P12(result[12]),
    .P11(result[11]), .P10(result[10]), .P9(result[9]), .P8(result[8]), .P7(result[7]), .P6(result[6]),
    .P5(result[5]), .P4(result[4]), .P3(result[3]), .P2(result[2]), .P1(result[1]), .P0(result[0])
  );

  assign product = $signed(result);

endmodule
