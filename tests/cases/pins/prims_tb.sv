// Checks the PLL wrappers on the primitive models, and the I/O models alone
`timescale 1ns / 1ps

module prims_tb;

  int errors = 0;

  task automatic expect_near(input string what, input real value, input real expected, input real tolerance);
    if (value < expected - tolerance || value > expected + tolerance) begin
      $display("ERROR %s: %0.4f, expected %0.4f", what, value, expected);
      errors++;
    end else begin
      $display("ok    %s: %0.4f", what, value);
    end
  endtask

  task automatic expect_bit(input string what, input logic value, input logic expected);
    if (value !== expected) begin
      $display("ERROR %s: %b, expected %b", what, value, expected);
      errors++;
    end else begin
      $display("ok    %s: %b", what, value);
    end
  endtask

  // Reference clocks
  logic ref_clock = 1'b0;
  logic eth_ref_clock = 1'b0;
  logic ref_running = 1'b1;
  logic pll_reset = 1'b0;

  always begin
    #(1000.0 / 30.72 / 2.0);
    if (ref_running) ref_clock = ~ref_clock;
  end

  always #20.0 eth_ref_clock = ~eth_ref_clock;

  logic dsp_clk, loop_clk, sram_clk, sram_cap_clk, core_locked;
  logic eth_tx_clk, eth_locked;

  pll_core core (
    .ref_clock(ref_clock),
    .reset(pll_reset),
    .dsp_clk(dsp_clk),
    .loop_clk(loop_clk),
    .sram_clk(sram_clk),
    .sram_cap_clk(sram_cap_clk),
    .locked(core_locked)
  );

  pll_eth eth (
    .eth_ref_clock(eth_ref_clock),
    .reset(pll_reset),
    .eth_tx_clk(eth_tx_clk),
    .locked(eth_locked)
  );

  // Period and phase measurement
  realtime dsp_rise = 0.0, dsp_period = 0.0;
  realtime loop_rise = 0.0, loop_period = 0.0;
  realtime sram_rise = 0.0, sram_period = 0.0;
  realtime capture_rise = 0.0, capture_period = 0.0, capture_lead = 0.0;
  realtime eth_rise = 0.0, eth_period = 0.0;

  always @(posedge dsp_clk) begin
    if (dsp_rise > 0.0) dsp_period = $realtime - dsp_rise;
    dsp_rise = $realtime;
  end

  always @(posedge loop_clk) begin
    if (loop_rise > 0.0) loop_period = $realtime - loop_rise;
    loop_rise = $realtime;
  end

  always @(posedge sram_clk) begin
    if (sram_rise > 0.0) sram_period = $realtime - sram_rise;
    sram_rise = $realtime;
    if (capture_rise > 0.0) capture_lead = $realtime - capture_rise;
  end

  always @(posedge sram_cap_clk) begin
    if (capture_rise > 0.0) capture_period = $realtime - capture_rise;
    capture_rise = $realtime;
  end

  always @(posedge eth_tx_clk) begin
    if (eth_rise > 0.0) eth_period = $realtime - eth_rise;
    eth_rise = $realtime;
  end

  // Edge counts over a run of reference cycles show any drift
  int reference_edges = 0, dsp_edges = 0, loop_edges = 0, sram_edges = 0;
  always @(posedge ref_clock) reference_edges++;
  always @(posedge dsp_clk) dsp_edges++;
  always @(posedge loop_clk) loop_edges++;
  always @(posedge sram_clk) sram_edges++;

  // Expected values, overridable to show that the check fails
  real expected_dsp_period = 1000.0 / 122.88;

  // Delay lines: the default 25 ps step and a slower corner at 40 ps
  logic delay_input = 1'b0, delay_loadn = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  logic delay_output, delay_limit, slow_output, slow_limit;
  realtime input_edge = 0.0, output_edge = 0.0, slow_edge = 0.0;

  DELAYF #(.DEL_VALUE(0)) delay_line (
    .A(delay_input), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delay_output), .CFLAG(delay_limit)
  );

  DELAYF #(.DEL_VALUE(0), .STEP_NS(0.040), .INSERTION_NS(0.5)) slow_line (
    .A(delay_input), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(slow_output), .CFLAG(slow_limit)
  );

  always @(posedge delay_output) output_edge = $realtime;
  always @(posedge slow_output) slow_edge = $realtime;

  task automatic step_taps(input int count, input logic direction);
    delay_direction = direction;
    repeat (count) begin
      #5 delay_move = 1'b1;
      #5 delay_move = 1'b0;
    end
  endtask

  task automatic measure_delay(output realtime fast, output realtime slow);
    #10 delay_input = 1'b1;
    input_edge = $realtime;
    #10 delay_input = 1'b0;
    fast = output_edge - input_edge;
    slow = slow_edge - input_edge;
  endtask

  // DDR registers on a 100 MHz clock
  logic io_clock = 1'b0, io_reset = 1'b1, ddr_input = 1'b0;
  logic rise_bit, fall_bit;
  logic [1:0] out_data = 2'b10;
  logic ddr_output;

  IDDRX1F ddr_capture (.D(ddr_input), .SCLK(io_clock), .RST(io_reset), .Q0(rise_bit), .Q1(fall_bit));
  ODDRX1F ddr_launch (.SCLK(io_clock), .RST(io_reset), .D0(out_data[1]), .D1(out_data[0]), .Q(ddr_output));

  // Pad
  logic pad_drive = 1'b0, pad_release = 1'b1, pad_seen;
  wire pad;
  logic board_drive = 1'b0;
  logic board_value = 1'b1;

  BB pad_buffer (.I(pad_drive), .T(pad_release), .O(pad_seen), .B(pad));
  assign pad = board_drive ? board_value : 1'bz;

  initial begin
    realtime fast, slow;
    real value;

    if ($value$plusargs("dsp_period_ns=%f", value)) expected_dsp_period = value;

    // Lock and output clocks
    wait (core_locked && eth_locked);
    $display("ok    both PLLs locked at %0.1f ns", $realtime);
    #2000;
    expect_near("dsp_clk period (ns)", dsp_period, expected_dsp_period, 0.005);
    expect_near("loop_clk period (ns)", loop_period, 1000.0 / 76.8, 0.005);
    expect_near("sram_clk period (ns)", sram_period, 1000.0 / 153.6, 0.005);
    expect_near("sram_cap_clk period (ns)", capture_period, 1000.0 / 153.6, 0.005);
    expect_near("sram_cap_clk lead on sram_clk (ns)", capture_lead, 0.5 * 1000.0 / 614.4, 0.005);
    expect_near("eth_tx_clk period (ns)", eth_period, 8.0, 0.005);

    // Zero-phase outputs rise with the reference
    @(posedge ref_clock);
    #0.01;
    expect_near("dsp_clk rise after the reference rise (ns)", $realtime - 0.01 - dsp_rise, 0.0, 0.002);
    expect_near("sram_clk rise after the reference rise (ns)", $realtime - 0.01 - sram_rise, 0.0, 0.002);

    // No drift against the reference over 2,000 cycles (65 us)
    @(posedge ref_clock);
    #1;
    reference_edges = 0;
    dsp_edges = 0;
    loop_edges = 0;
    sram_edges = 0;
    repeat (2000) @(posedge ref_clock);
    #1;
    expect_near("dsp_clk edges per 2,000 reference cycles", dsp_edges, 8000, 0.5);
    expect_near("loop_clk edges per 2,000 reference cycles", loop_edges, 5000, 0.5);
    expect_near("sram_clk edges per 2,000 reference cycles", sram_edges, 10000, 0.5);

    // Lock follows the reference and the reset
    ref_running = 1'b0;
    #1000;
    expect_bit("core lock with the reference stopped", core_locked, 1'b0);
    ref_running = 1'b1;
    #2000;
    expect_bit("core lock after the reference returns", core_locked, 1'b1);
    pll_reset = 1'b1;
    #100;
    expect_bit("eth lock in reset", eth_locked, 1'b0);
    pll_reset = 1'b0;
    #2000;
    expect_bit("eth lock after reset", eth_locked, 1'b1);

    // Delay line sweep
    delay_loadn = 1'b0;
    #10 delay_loadn = 1'b1;
    measure_delay(fast, slow);
    expect_near("delay at tap 0 (ns)", fast, 0.0, 0.002);
    expect_near("slow corner delay at tap 0 (ns)", slow, 0.5, 0.002);
    step_taps(40, 1'b0);
    measure_delay(fast, slow);
    expect_near("delay at tap 40 (ns)", fast, 1.0, 0.002);
    expect_near("slow corner delay at tap 40 (ns)", slow, 2.1, 0.002);
    step_taps(100, 1'b0);
    measure_delay(fast, slow);
    expect_near("delay at the last tap (ns)", fast, 3.175, 0.002);
    expect_bit("CFLAG at the last tap", delay_limit, 1'b1);
    step_taps(1, 1'b1);
    expect_bit("CFLAG after one step back", delay_limit, 1'b0);
    delay_loadn = 1'b0;
    #10 delay_loadn = 1'b1;
    delay_direction = 1'b1;
    #1;
    expect_bit("CFLAG at tap 0 moving down", delay_limit, 1'b1);

    // DDR input: rising-edge bit in Q0, falling-edge bit in Q1
    io_reset = 1'b0;
    repeat (4) begin
      #2.5 ddr_input = 1'b1;
      #2.5 io_clock = 1'b1;
      #2.5 ddr_input = 1'b0;
      #2.5 io_clock = 1'b0;
    end
    #2.5 io_clock = 1'b1;
    #1;
    expect_bit("IDDRX1F Q0 holds the rising-edge bit", rise_bit, 1'b1);
    expect_bit("IDDRX1F Q1 holds the falling-edge bit", fall_bit, 1'b0);

    // DDR output: D0 while the clock is high, D1 while it is low
    #1.5 io_clock = 1'b0;
    #2.5;
    expect_bit("ODDRX1F low half shows D1", ddr_output, 1'b0);
    #2.5 io_clock = 1'b1;
    #2.5;
    expect_bit("ODDRX1F high half shows D0", ddr_output, 1'b1);

    // Pad
    board_drive = 1'b1;
    #1;
    expect_bit("BB released reads the board", pad_seen, 1'b1);
    board_drive = 1'b0;
    pad_release = 1'b0;
    #1;
    expect_bit("BB driving shows I on the pad", pad, 1'b0);

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
