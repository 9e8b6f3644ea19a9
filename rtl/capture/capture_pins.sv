// Input delay and DDR capture of a transceiver's data and frame pairs
module capture_pins #(
  parameter int PAIRS = 13
) (
  input  logic             cap_clk,
  input  logic [PAIRS-1:0] pad,

  input  logic             delay_load_n,
  input  logic             delay_move,
  input  logic             delay_direction,

  output logic [PAIRS-1:0] rise,
  output logic [PAIRS-1:0] fall
);
  logic [PAIRS-1:0] delayed, rise_io, fall_io;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar k = 0; k < PAIRS; k++) begin : pair
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A(pad[k]),
      .LOADN(delay_load_n),
      .MOVE(delay_move),
      .DIRECTION(delay_direction),
      .Z(delayed[k]),
      .CFLAG()
    );

    IDDRX1F ddr (
      .D(delayed[k]),
      .SCLK(cap_clk),
      .RST(1'b0),
      .Q0(rise_io[k]),
      .Q1(fall_io[k])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge cap_clk) begin
    rise <= rise_io;
    fall <= fall_io;
  end
endmodule
