// Counts through gray_sync across two unrelated clocks with resets of each side
`timescale 1ns / 1ps

// One counter and its crossing, checked on every destination edge
module gray_sync_lane #(
  parameter int WIDTH = 8,
  parameter bit FREE_RUNNING = 1'b0,
  parameter logic [WIDTH-1:0] START = '0
) (
  input  logic src_clk,
  input  logic src_reset,
  input  logic dst_clk,
  input  logic dst_reset,
  input  int   step_chance,
  input  real  window
);
  import tb_support_pkg::*;

  logic [WIDTH-1:0] src_count = START;
  logic [WIDTH-1:0] dst_count;
  logic             count_reset;

  // A free-running count keeps the source side of the cell out of reset, because the
  // cell's source register resets to zero and the count would then jump on release.
  assign count_reset = FREE_RUNNING ? 1'b0 : src_reset;

  gray_sync #(.WIDTH(WIDTH)) dut (
    .src_clk(src_clk),
    .src_reset(count_reset),
    .src_count(src_count),
    .dst_clk(dst_clk),
    .dst_reset(dst_reset),
    .dst_count(dst_count)
  );

  int unsigned steps = 0;
  int unsigned wraps = 0;
  int unsigned checks = 0;
  int unsigned largest_step = 0;

  function automatic void lane_error(input string check, input string message);
    error(check, $sformatf("width %0d: %s", WIDTH, message));
  endfunction

  // source counter, reset with the source side of the cell
  always @(posedge src_clk or posedge count_reset) begin
    if (count_reset) begin
      src_count <= '0;
    end else if (chance(step_chance)) begin
      src_count <= src_count + 1'b1;
      steps++;
      if (src_count == '1) wraps++;
    end
  end

  // every value the source held, with the time it was taken
  realtime          history_time [$];
  logic [WIDTH-1:0] history_value [$];

  initial begin
    history_time.push_back(0.0);
    history_value.push_back(START);
  end

  always @(src_count) begin
    history_time.push_back($realtime);
    history_value.push_back(src_count);
  end

  // The Gray register may change in one bit per source edge, except on the two edges after
  // its reset or power-up.
  logic [WIDTH-1:0] gray_before;
  int               edges_since_reset = 0;

  always @(posedge count_reset) edges_since_reset = 0;

  // counted by hand, because Icarus miscounts $countones of an expression
  function automatic int bits_changed(input logic [WIDTH-1:0] old_value, input logic [WIDTH-1:0] new_value);
    int count = 0;
    for (int k = 0; k < WIDTH; k++) if (old_value[k] != new_value[k]) count++;
    return count;
  endfunction

  always @(posedge src_clk) begin
    if (!count_reset && edges_since_reset >= 2 && bits_changed(gray_before, dut.src_gray) > 1)
      lane_error("GRAY", $sformatf("source register went from %h to %h", gray_before, dut.src_gray));
    gray_before = dut.src_gray;
    if (!count_reset && edges_since_reset < 2) edges_since_reset++;
  end

  // Every destination value must be one the source held within the window. Away from a
  // source reset it never steps back, and the first value after a destination reset is zero.
  logic [WIDTH-1:0] dst_before;
  bit               dst_before_valid = 1'b0;
  bit               dst_reset_before = 1'b1;
  realtime          source_reset_time = 0;

  always @(posedge count_reset or negedge count_reset) source_reset_time = $realtime;

  function automatic bit recent(input logic [WIDTH-1:0] value);
    realtime oldest;
    oldest = $realtime - window;
    while (history_time.size() > 1 && history_time[1] <= oldest) begin
      void'(history_time.pop_front());
      void'(history_value.pop_front());
    end
    foreach (history_value[k]) if (history_value[k] == value) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge dst_clk) begin
    logic [WIDTH-1:0] forward;

    if (dst_reset || dst_reset_before) begin
      if (dst_count != '0) lane_error("RESET", $sformatf("count %h during the destination reset", dst_count));
      dst_before_valid = 1'b0;
    end else begin
      checks++;
      if (!recent(dst_count))
        lane_error("STALE", $sformatf("count %h was not held by the source in the last %0.1f ns",
                                 dst_count, window));
      if ($realtime - source_reset_time < window) dst_before_valid = 1'b0;
      if (dst_before_valid) begin
        forward = dst_count - dst_before;
        if (forward[WIDTH-1])
          lane_error("MONOTONIC", $sformatf("count went back from %h to %h", dst_before, dst_count));
        else if (int'(forward) > largest_step)
          largest_step = int'(forward);
      end
      dst_before = dst_count;
      dst_before_valid = 1'b1;
    end
    dst_reset_before = dst_reset;
  end

endmodule

module gray_sync_tb;
  import tb_support_pkg::*;

  int unsigned random_seed = 1;
  int          src_half_ps = 4069;
  int          dst_half_ps = 8138;
  int          jitter_ps = 300;
  int          phases = 40;
  int          step_chance = 70;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_reset = 1'b1;
  logic dst_reset = 1'b1;
  real  window;

  // Source edges fall on multiples of 4 ps, destination edges 2 ps off them and reset
  // assertions on odd picoseconds, so no two of them race in the same time step.
  /* verilator lint_off ZERODLY */
  function automatic int jittered_half(input int half_ps);
    return (half_ps - jitter_ps / 2 + int'(below(jitter_ps + 1))) & ~3;
  endfunction

  initial forever #(real'(jittered_half(src_half_ps)) / 1000.0) src_clk = ~src_clk;

  initial begin
    #0.002;
    forever #(real'(jittered_half(dst_half_ps)) / 1000.0) dst_clk = ~dst_clk;
  end
  /* verilator lint_on ZERODLY */

  gray_sync_lane #(.WIDTH(4)) narrow (
    .src_clk(src_clk), .src_reset(src_reset), .dst_clk(dst_clk), .dst_reset(dst_reset),
    .step_chance(step_chance), .window(window)
  );

  gray_sync_lane #(.WIDTH(32), .FREE_RUNNING(1'b1), .START(32'hFFFF_F800)) wide (
    .src_clk(src_clk), .src_reset(src_reset), .dst_clk(dst_clk), .dst_reset(dst_reset),
    .step_chance(step_chance), .window(window)
  );

  // resets are released by a block on their own clock
  int src_reset_cycles = 4;
  int dst_reset_cycles = 4;
  int src_resets = 0;
  int dst_resets = 0;

  always @(posedge src_clk) begin
    if (src_reset && src_reset_cycles > 0) begin
      src_reset_cycles--;
      if (src_reset_cycles == 0) src_reset <= 1'b0;
    end
  end

  always @(posedge dst_clk) begin
    if (dst_reset && dst_reset_cycles > 0) begin
      dst_reset_cycles--;
      if (dst_reset_cycles == 0) dst_reset <= 1'b0;
    end
  end

  function automatic int reset_length();
    return chance(50) ? int'(between(1, 2)) : int'(between(3, 60));
  endfunction

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("src_half_ps=%d", src_half_ps));
    void'($value$plusargs("dst_half_ps=%d", dst_half_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("step_chance=%d", step_chance));
    seed(random_seed);

    // source register, two synchronizer stages and the output register, with jitter
    window = (2.0 * src_half_ps + 8.0 * dst_half_ps + 4.0 * jitter_ps) / 1000.0;

    wait (!src_reset && !dst_reset);
    for (int phase = 0; phase < phases; phase++) begin
      repeat (between(200, 1200)) @(posedge src_clk);
      case (below(3))
        0: begin
          @(posedge src_clk);
          #(real'(2 * below(src_half_ps) + 1) / 1000.0);
          src_reset_cycles = reset_length();
          src_reset = 1'b1;
          src_resets++;
          wait (!src_reset);
        end
        1: begin
          @(posedge dst_clk);
          #(real'(2 * below(dst_half_ps) + 1) / 1000.0);
          dst_reset_cycles = reset_length();
          dst_reset = 1'b1;
          dst_resets++;
          wait (!dst_reset);
        end
        default: ;
      endcase
    end
    repeat (50) @(posedge dst_clk);

    if (src_resets == 0 || dst_resets == 0) error("COVERAGE", "a side was never reset");
    if (narrow.wraps == 0 || wide.wraps == 0) error("COVERAGE", "a count never wrapped");
    $display("gray_sync: %0d and %0d steps, %0d and %0d wraps, %0d and %0d checks, largest step %0d, %0d source and %0d destination resets",
             narrow.steps, wide.steps, narrow.wraps, wide.wraps, narrow.checks, wide.checks,
             wide.largest_step, src_resets, dst_resets);
    verdict();
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
