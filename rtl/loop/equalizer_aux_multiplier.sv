// Two 18 x 18 multipliers, each in one MULT18X18D with its input and output registers
module equalizer_aux_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  output logic signed [35:0] p0,
  output logic signed [35:0] p1
);

  logic [35:0] result0, result1;

  assign p0 = $signed(result0);
  assign p1 = $signed(result1);

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) multiplier0 (
    .A17(a0[17]), .A16(a0[16]), .A15(a0[15]), .A14(a0[14]), .A13(a0[13]), .A12(a0[12]),
    .A11(a0[11]), .A10(a0[10]), .A9(a0[9]), .A8(a0[8]), .A7(a0[7]), .A6(a0[6]),
    .A5(a0[5]), .A4(a0[4]), .A3(a0[3]), .A2(a0[2]), .A1(a0[1]), .A0(a0[0]),
    .B17(b0[17]), .B16(b0[16]), .B15(b0[15]), .B14(b0[14]), .B13(b0[13]), .B12(b0[12]),
    .B11(b0[11]), .B10(b0[10]), .B9(b0[9]), .B8(b0[8]), .B7(b0[7]), .B6(b0[6]),
    .B5(b0[5]), .B4(b0[4]), .B3(b0[3]), .B2(b0[2]), .B1(b0[1]), .B0(b0[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk),
    .CE3(1'b1), .CE2(1'b1), .CE1(1'b1), .CE0(1'b1),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(1'b0),
    .P35(result0[35]), .P34(result0[34]), .P33(result0[33]), .P32(result0[32]), .P31(result0[31]), .P30(result0[30]),
    .P29(result0[29]), .P28(result0[28]), .P27(result0[27]), .P26(result0[26]), .P25(result0[25]), .P24(result0[24]),
    .P23(result0[23]), .P22(result0[22]), .P21(result0[21]), .P20(result0[20]), .P19(result0[19]), .P18(result0[18]),
    .P17(result0[17]), .P16(result0[16]), .P15(result0[15]), .P14(result0[14]), .P13(result0[13]), .P12(result0[12]),
    .P11(result0[11]), .P10(result0[10]), .P9(result0[9]), .P8(result0[8]), .P7(result0[7]), .P6(result0[6]),
    .P5(result0[5]), .P4(result0[4]), .P3(result0[3]), .P2(result0[2]), .P1(result0[1]), .P0(result0[0])
  );

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) multiplier1 (
    .A17(a1[17]), .A16(a1[16]), .A15(a1[15]), .A14(a1[14]), .A13(a1[13]), .A12(a1[12]),
    .A11(a1[11]), .A10(a1[10]), .A9(a1[9]), .A8(a1[8]), .A7(a1[7]), .A6(a1[6]),
    .A5(a1[5]), .A4(a1[4]), .A3(a1[3]), .A2(a1[2]), .A1(a1[1]), .A0(a1[0]),
    .B17(b1[17]), .B16(b1[16]), .B15(b1[15]), .B14(b1[14]), .B13(b1[13]), .B12(b1[12]),
    .B11(b1[11]), .B10(b1[10]), .B9(b1[9]), .B8(b1[8]), .B7(b1[7]), .B6(b1[6]),
    .B5(b1[5]), .B4(b1[4]), .B3(b1[3]), .B2(b1[2]), .B1(b1[1]), .B0(b1[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk),
    .CE3(1'b1), .CE2(1'b1), .CE1(1'b1), .CE0(1'b1),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(1'b0),
    .P35(result1[35]), .P34(result1[34]), .P33(result1[33]), .P32(result1[32]), .P31(result1[31]), .P30(result1[30]),
    .P29(result1[29]), .P28(result1[28]), .P27(result1[27]), .P26(result1[26]), .P25(result1[25]), .P24(result1[24]),
    .P23(result1[23]), .P22(result1[22]), .P21(result1[21]), .P20(result1[20]), .P19(result1[19]), .P18(result1[18]),
    .P17(result1[17]), .P16(result1[16]), .P15(result1[15]), .P14(result1[14]), .P13(result1[13]), .P12(result1[12]),
    .P11(result1[11]), .P10(result1[10]), .P9(result1[9]), .P8(result1[8]), .P7(result1[7]), .P6(result1[6]),
    .P5(result1[5]), .P4(result1[4]), .P3(result1[3]), .P2(result1[2]), .P1(result1[1]), .P0(result1[0])
  );

endmodule
