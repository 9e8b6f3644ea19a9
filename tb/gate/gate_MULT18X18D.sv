// ECP5 18 x 18 multiplier for the gate-level run, written apart from the RTL's own model
`timescale 1ns / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0,
  input  wire CE3, CE2, CE1, CE0,
  input  wire RST3, RST2, RST1, RST0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output wire P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  localparam logic REGISTER_A = REG_INPUTA_CLK == "CLK0";
  localparam logic REGISTER_B = REG_INPUTB_CLK == "CLK0";
  localparam logic REGISTER_PIPELINE = REG_PIPELINE_CLK == "CLK0";
  localparam logic REGISTER_OUTPUT = REG_OUTPUT_CLK == "CLK0";

  // Registers on CLK0, CE0 and RST0 only, as synth_ecp5 sets them
  initial begin
    if ((REG_INPUTA_CLK != "NONE" && !REGISTER_A) || (REG_INPUTB_CLK != "NONE" && !REGISTER_B) ||
        (REG_PIPELINE_CLK != "NONE" && !REGISTER_PIPELINE) || (REG_OUTPUT_CLK != "NONE" && !REGISTER_OUTPUT))
      $fatal(1, "%m: only CLK0 is modelled");
    if ((REGISTER_A && (REG_INPUTA_CE != "CE0" || REG_INPUTA_RST != "RST0")) ||
        (REGISTER_B && (REG_INPUTB_CE != "CE0" || REG_INPUTB_RST != "RST0")) ||
        (REGISTER_PIPELINE && (REG_PIPELINE_CE != "CE0" || REG_PIPELINE_RST != "RST0")) ||
        (REGISTER_OUTPUT && (REG_OUTPUT_CE != "CE0" || REG_OUTPUT_RST != "RST0")))
      $fatal(1, "%m: only CE0 and RST0 are modelled");
    if (RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED") $fatal(1, "%m: only the synchronous multiplier is modelled");
  end

  // SOURCEA and SOURCEB pick the shift chains, which the receiver never uses
  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1) $fatal(1, "%m: shift inputs are not modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  logic [17:0] a_held = '0, b_held = '0;
  logic        a_signed_held = 1'b0, b_signed_held = 1'b0;
  logic [35:0] pipeline_held = '0, output_held = '0;

  always @(posedge CLK0) begin
    if (RST0) begin
      a_held <= '0;
      b_held <= '0;
      a_signed_held <= 1'b0;
      b_signed_held <= 1'b0;
    end else if (CE0) begin
      a_held <= a;
      b_held <= b;
      a_signed_held <= SIGNEDA;
      b_signed_held <= SIGNEDB;
    end
  end

  wire [17:0] a_used = REGISTER_A ? a_held : a;
  wire [17:0] b_used = REGISTER_B ? b_held : b;
  wire        a_signed = REGISTER_A ? a_signed_held : SIGNEDA;
  wire        b_signed = REGISTER_B ? b_signed_held : SIGNEDB;

  // Product
  wire signed [36:0] a_wide = {{19{a_signed && a_used[17]}}, a_used};
  wire signed [36:0] b_wide = {{19{b_signed && b_used[17]}}, b_used};
  wire signed [73:0] full = a_wide * b_wide;
  wire [35:0] product = full[35:0];

  always @(posedge CLK0) begin
    if (RST0) begin
      pipeline_held <= '0;
      output_held <= '0;
    end else if (CE0) begin
      pipeline_held <= product;
      output_held <= REGISTER_PIPELINE ? pipeline_held : product;
    end
  end

  wire [35:0] result = REGISTER_OUTPUT ? output_held : (REGISTER_PIPELINE ? pipeline_held : product);

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

endmodule
