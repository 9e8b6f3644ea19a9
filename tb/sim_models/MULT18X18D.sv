// Behavioural model of the ECP5 MULT18X18D for simulation only: the 18 x 18
// multiply with optional input, pipeline and output registers on CLK0, CE0 and
// a synchronous RST0. Cascade, shift and pre-adder features are not modelled.
`timescale 1ns / 1ps

// Only the ports the receiver connects are declared, and the unused clock
// enables and resets are accepted and ignored.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter RESETMODE = "SYNC",
  parameter GSR = "ENABLED"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9,
  input  logic A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9,
  input  logic B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK3, CLK2, CLK1, CLK0,
  input  logic CE3, CE2, CE1, CE0,
  input  logic RST3, RST2, RST1, RST0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27,
  output logic P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output logic P17, P16, P15, P14, P13, P12, P11, P10, P9,
  output logic P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  localparam logic INPUTA_REGISTERED = (REG_INPUTA_CLK == "CLK0");
  localparam logic INPUTB_REGISTERED = (REG_INPUTB_CLK == "CLK0");
  localparam logic PIPELINE_REGISTERED = (REG_PIPELINE_CLK == "CLK0");
  localparam logic OUTPUT_REGISTERED = (REG_OUTPUT_CLK == "CLK0");

  logic [17:0] a, b, a_q, b_q, a_used, b_used;
  logic        signed_a_q, signed_b_q, signed_a_used, signed_b_used;
  logic [35:0] product, product_q, product_used, product_out;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  always_ff @(posedge CLK0) begin
    if (RST0) begin
      a_q <= '0;
      b_q <= '0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
    end else if (CE0) begin
      a_q <= a;
      b_q <= b;
      signed_a_q <= SIGNEDA;
      signed_b_q <= SIGNEDB;
    end
  end

  assign a_used = INPUTA_REGISTERED ? a_q : a;
  assign b_used = INPUTB_REGISTERED ? b_q : b;
  assign signed_a_used = INPUTA_REGISTERED ? signed_a_q : SIGNEDA;
  assign signed_b_used = INPUTB_REGISTERED ? signed_b_q : SIGNEDB;

  logic signed [36:0] a_wide, b_wide;
  logic signed [73:0] full;
  assign a_wide = {{19{signed_a_used & a_used[17]}}, a_used};
  assign b_wide = {{19{signed_b_used & b_used[17]}}, b_used};
  assign full = a_wide * b_wide;
  assign product = full[35:0];

  always_ff @(posedge CLK0) begin
    if (RST0) product_q <= '0;
    else if (CE0) product_q <= product;
  end

  assign product_used = PIPELINE_REGISTERED ? product_q : product;

  logic [35:0] output_q;
  always_ff @(posedge CLK0) begin
    if (RST0) output_q <= '0;
    else if (CE0) output_q <= product_used;
  end

  assign product_out = OUTPUT_REGISTERED ? output_q : product_used;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product_out;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
