// Behavioural models of the ECP5 primitives the receiver instantiates, for
// simulation only, in Icarus or in Verilator with --timing. Compile testbenches
// with a 1 ns / 1 ps timescale (--timescale 1ns/1ps), the delays here are in ns.
`timescale 1ns / 1ps

// All models share this file
/* verilator lint_off DECLFILENAME */

// PLL. The model measures the CLKI period, derives the VCO from the feedback
// divider and the output that closes the loop, and runs every output at its
// divided rate with its CPHASE/FPHASE offset against the feedback output.
// LOCK rises LOCK_CYCLES reference cycles after the period has settled and
// falls on RST or when CLKI stops for more than four periods. Dynamic phase
// shifting, standby and the output enables are not modelled, so their inputs
// and most attributes are left unused on purpose.
// Untyped string parameters are compared as bit vectors of different widths,
// the measurement process needs its results at once, and every computed delay
// is positive by construction, hence the waivers.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter int LOCK_CYCLES = 16
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Phase in VCO periods. CPHASE = DIV - 1 is zero phase, as Lattice counts it.
  function automatic real phase_of(input int index);
    case (index)
      0: return CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
      1: return CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
      2: return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  // Feedback divider and phase of the output that closes the loop
  function automatic real feedback_divider();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return real'(CLKOS_DIV);
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return real'(CLKOS2_DIV);
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return real'(CLKOS3_DIV);
    return real'(CLKOP_DIV);
  endfunction

  function automatic real feedback_phase();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return phase_of(1);
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return phase_of(2);
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return phase_of(3);
    return phase_of(0);
  endfunction

  // Reference period measurement
  realtime reference_period;
  realtime last_edge;
  int stable_edges;
  logic counted_lock;
  logic reference_lost;

  initial begin
    reference_period = 0.0;
    last_edge = 0.0;
    stable_edges = 0;
    counted_lock = 1'b0;
    reference_lost = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      last_edge = 0.0;
      counted_lock = 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (reference_period > 0.0 && $realtime - last_edge > 0.99 * reference_period
            && $realtime - last_edge < 1.01 * reference_period)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        reference_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      counted_lock = stable_edges >= LOCK_CYCLES;
    end
  end

  // Lost reference
  always begin
    if (reference_period > 0.0) #(reference_period);
    else #100.0;
    reference_lost = reference_period > 0.0 && $realtime - last_edge > 4.0 * reference_period;
  end

  assign LOCK = counted_lock && !reference_lost;

  function automatic int divider_of(input int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic logic enabled(input int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Reference cycles after which an output lines up with CLKI again, so that
  // every window can be laid out afresh from the reference and never drifts
  function automatic int window_of(input int divider);
    int vco_cycles = CLKFB_DIV * int'(feedback_divider());
    for (int cycles = 1; cycles <= CLKI_DIV * divider; cycles++)
      if ((cycles * vco_cycles) % (CLKI_DIV * divider) == 0) return cycles;
    return CLKI_DIV * divider;
  endfunction

  // One generator per output, restarted on a reference edge after every lock
  for (genvar index = 0; index < 4; index++) begin : output_clock
    localparam int WINDOW = window_of(divider_of(index));
    localparam int PERIODS = WINDOW * CLKFB_DIV * int'(feedback_divider()) / (CLKI_DIV * divider_of(index));

    logic clock;

    task automatic emit(input realtime start, input realtime half);
      if (start > 0.0) #(start);
      for (int edge_count = 0; edge_count < 2 * PERIODS && LOCK; edge_count++) begin
        clock = edge_count % 2 == 0;
        #(half);
      end
    endtask

    initial clock = 1'b0;

    always begin
      realtime vco, period, offset;
      wait (LOCK && enabled(index));
      @(posedge CLKI);
      while (LOCK) begin
        vco = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
        period = vco * divider_of(index);
        offset = (phase_of(index) - feedback_phase()) * vco;
        while (offset < 0.0) offset = offset + period;
        while (offset >= period) offset = offset - period;
        fork
          emit(offset, period / 2.0);
        join_none
        repeat (WINDOW) @(posedge CLKI);
      end
      clock = 1'b0;
    end
  end

  assign CLKOP = output_clock[0].clock;
  assign CLKOS = output_clock[1].clock;
  assign CLKOS2 = output_clock[2].clock;
  assign CLKOS3 = output_clock[3].clock;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

// DDR input register (GSR is accepted and ignored here and in ODDRX1F). D is sampled on both edges of SCLK, and both samples
// appear together after the next rising edge: Q0 is the one taken on the
// rising edge, Q1 the one taken on the falling edge that followed it.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rising_sample, falling_sample;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) rising_sample <= 1'b0;
    else rising_sample <= D;
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) falling_sample <= 1'b0;
    else falling_sample <= D;
  end

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising_sample;
      Q1 <= falling_sample;
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */

// DDR output register. D0 and D1 are taken on the rising edge, Q shows D0
// while SCLK is high and D1 while it is low.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic second_half;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) second_half <= 1'b0;
    else second_half <= D1;
  end

  always_ff @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) Q <= 1'b0;
    else if (SCLK) Q <= D0;
    else Q <= second_half;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */

// Input delay line with 128 taps of STEP_NS each on top of INSERTION_NS.
// LOADN low reloads DEL_VALUE, a rising MOVE steps one tap (DIRECTION low adds
// delay, high removes it), and CFLAG is high while the tap sits at either end.
// Testbenches override STEP_NS and INSERTION_NS to model a process corner.
// DEL_MODE is accepted for the port list only, every mode behaves as USER_DEFINED.
/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0,
  parameter real STEP_NS = 0.025,
  parameter real INSERTION_NS = 0.0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam int LAST_TAP = 127;

  int tap;

  initial tap = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) tap <= DEL_VALUE;
    else if (!DIRECTION && tap < LAST_TAP) tap <= tap + 1;
    else if (DIRECTION && tap > 0) tap <= tap - 1;
  end

  assign CFLAG = (tap == LAST_TAP && !DIRECTION) || (tap == 0 && DIRECTION);

  // Transport delay, so pulses shorter than the delay still pass. The delayed
  // branch never runs with a zero delay.
  /* verilator lint_off ZERODLY */
  always @(A) begin
    if (INSERTION_NS + tap * STEP_NS > 0.0) Z <= #(INSERTION_NS + tap * STEP_NS) A;
    else Z <= A;
  end
  /* verilator lint_on ZERODLY */

  initial Z = 1'b0;

endmodule
/* verilator lint_on UNUSEDPARAM */

// Bidirectional pad. T high releases the pad.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// Output pad
module OB (
  input  logic I,
  output logic O
);

  assign O = I;

endmodule

// Input pad
module IB (
  input  logic I,
  output logic O
);

  assign O = I;

endmodule

// Primary clock buffer. The design uses it to put its domain resets on the
// global network; CE low holds the output low.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
