// Transceiver LVDS output: DDR samples with per-pair launch delays and a drifting clock
`timescale 1ns / 1ps
module xcvr_lvds_model #(
  parameter int SIDE = 0
) (
  output logic        clock,
  output logic        frame,
  output logic [11:0] data,

  // controls from the testbench sequence
  input  logic        training_mode,
  input  logic [23:0] pattern,
  input  logic        clock_stopped,
  input  logic        frame_broken,

  // cycles since power-up, halved: the beam sample number now being launched
  output int unsigned sample_number
);
  import tb_support_pkg::*;

  real period_ns = 16.276;
  real ppm = 0.0;
  real drift_ppm_per_ms = 0.0;
  real frame_delay_ns = 7.5;
  real data_delay_ns [12];

  initial begin
    clock = 1'b0;
    foreach (data_delay_ns[k]) data_delay_ns[k] = 7.5;
  end

  // Sample m of a beam, the same function as in the test's checker
  function automatic logic [23:0] sample_value(input int unsigned m, input int beam);
    logic [31:0] v;
    v = m * 32'h9E37_79B1 + (2 * SIDE + beam + 1) * 32'h85EB_CA77;
    v = v ^ (v >> 15);
    v = v * 32'h2C1B_3C6D;
    v = v ^ (v >> 12);
    v = v * 32'h297A_2D39;
    v = v ^ (v >> 15);
    return v[23:0];
  endfunction

  // clock, with the offset drifting linearly and a stop that holds it low
  /* verilator lint_off ZERODLY */
  initial begin
    forever begin
      real offset;
      offset = ppm + drift_ppm_per_ms * $realtime / 1.0e6;
      if (clock_stopped && !clock) wait (!clock_stopped);
      #(period_ns * (1.0 - offset * 1.0e-6) / 2.0) clock = ~clock;
    end
  end
  /* verilator lint_on ZERODLY */

  // One complex sample a cycle, beams alternating with frame high for beam 0. I goes
  // out in the half cycle from the rising edge and Q in the half from the falling edge.
  // Each pair has its own block, because Verilator keeps one pending delayed write per
  // statement, not per loop index.
  int unsigned cycle = 0;
  logic [23:0] current;

  assign sample_number = cycle >> 1;

  function automatic logic [23:0] word_now();
    return training_mode ? pattern : sample_value(cycle >> 1, int'(cycle & 1));
  endfunction

  always @(posedge clock) current <= word_now();
  always @(negedge clock) cycle <= cycle + 1;

  // The launch delays are never zero.
  /* verilator lint_off ZERODLY */
  for (genvar k = 0; k < 12; k++) begin : pair
    logic [23:0] launched;
    always @(posedge clock) begin
      launched = word_now();
      data[k] <= #(data_delay_ns[k]) launched[k];
    end
    always @(negedge clock) data[k] <= #(data_delay_ns[k]) current[12 + k];
  end

  // A broken frame changes level in the middle of the cycle.
  always @(posedge clock) frame <= #(frame_delay_ns) ((cycle & 1) == 0);
  always @(negedge clock) frame <= #(frame_delay_ns) (((cycle & 1) == 0) ^ frame_broken);
  /* verilator lint_on ZERODLY */

endmodule
