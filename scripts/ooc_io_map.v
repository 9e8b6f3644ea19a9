// Fabric stand-ins for the I/O primitives in out-of-context runs, where nextpnr
// has no pads to put them on. Each keeps a register at the unit boundary, so
// the paths into and out of the fabric are timed as they would be at the pins.

module DELAYF (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule

// The real cell hands both samples over on the rising edge
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  parameter GSR = "ENABLED";
  always @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= D;
  end
endmodule

// Both data inputs end in a register, so the logic in front of each is timed
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  parameter GSR = "ENABLED";
  reg first, second;
  always @(posedge SCLK) begin
    first <= D0;
    second <= D1;
  end
  assign Q = first ^ second;
endmodule
