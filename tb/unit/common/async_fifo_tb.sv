// Random traffic through async_fifo across two unrelated clocks with resets of each side
`timescale 1ns / 1ps
module async_fifo_tb;
  import tb_support_pkg::*;

  parameter int DEPTH_LOG2 = 2;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WIDTH = 20;

  // settings
  int unsigned random_seed = 1;
  int          write_half_ps = 8138;
  int          read_half_ps = 4069;
  int          jitter_ps = 300;
  int          phases = 60;
  int          timeout_us = 50000;

  logic                  wr_clk = 1'b0;
  logic                  rd_clk = 1'b0;
  logic                  wr_reset = 1'b1;
  logic                  rd_reset = 1'b1;
  logic                  wr_valid = 1'b0;
  logic                  wr_ready;
  logic [WIDTH-1:0]      wr_data = '0;
  logic [DEPTH_LOG2:0]   wr_used;
  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [WIDTH-1:0]      rd_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk(wr_clk),
    .wr_reset(wr_reset),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_used(wr_used),
    .rd_clk(rd_clk),
    .rd_reset(rd_reset),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data)
  );


  // clocks
  // Write edges fall on multiples of 4 ps, read edges 2 ps off them and reset assertions on
  // odd picoseconds, so no two of them race in the same time step.
  // The delays are never zero, whatever Verilator assumes of a computed delay.
  /* verilator lint_off ZERODLY */
  function automatic int jittered_half(input int half_ps);
    int value;
    value = half_ps - jitter_ps / 2 + int'(below(jitter_ps + 1));
    return value & ~3;
  endfunction

  initial begin
    forever #(real'(jittered_half(write_half_ps)) / 1000.0) wr_clk = ~wr_clk;
  end

  initial begin
    #0.002;
    forever #(real'(jittered_half(read_half_ps)) / 1000.0) rd_clk = ~rd_clk;
  end
  /* verilator lint_on ZERODLY */

  // traffic settings of the current phase, in percent
  int unsigned write_chance = 50;
  int unsigned read_chance = 50;
  bit          draining = 1'b0;

  // scoreboard
  logic [WIDTH-1:0] expected [$];
  int unsigned      accepted = 0;
  int unsigned      delivered = 0;
  int unsigned      flushed = 0;
  int unsigned      full_checks = 0;
  int unsigned      full_seen = 0;
  int unsigned      empty_checks = 0;
  int unsigned      wr_resets = 0;
  int unsigned      rd_resets = 0;
  int unsigned      first_cycle_writes = 0;
  int unsigned      first_cycle_reads = 0;

  // Resets assert at once on both sides, so the words in flight are dropped at that instant.
  always @(posedge wr_reset or posedge rd_reset) begin
    flushed += expected.size();
    expected.delete();
  end

  // Both sides count as running once each reset has been low for ten periods of the slower clock.
  realtime wr_release = 0;
  realtime rd_release = 0;
  realtime settle_time;

  function automatic bit fifo_up();
    realtime last_release;
    last_release = (wr_release > rd_release) ? wr_release : rd_release;
    return !wr_reset && !rd_reset && ($realtime - last_release > settle_time);
  endfunction

  // Each reset is released by its own clocked block, counting cycles set by the sequence.
  int wr_reset_cycles = 5;
  int rd_reset_cycles = 5;

  // write side
  logic [WIDTH-1:0] next_value = '0;
  int unsigned      write_idle = 0;
  bit               wr_reset_seen = 1'b1;
  bit               rd_reset_seen_at_wr = 1'b1;
  int unsigned      read_stall = 0;
  int unsigned      stall_seen_at_wr = 0;

  always @(posedge wr_clk) begin
    int used;
    used = int'(wr_used);

    if ((wr_reset || rd_reset) && wr_ready)
      error("RESET_WRITE", "wr_ready is high while a side is in reset");

    if (used > DEPTH) error("USED_RANGE", $sformatf("wr_used %0d above the depth", used));

    if (wr_valid && ((wr_reset_seen && !wr_reset) || (rd_reset_seen_at_wr && !rd_reset)))
      first_cycle_writes++;

    if (fifo_up()) begin
      if (wr_ready != (used < DEPTH))
        error("FULL", $sformatf("wr_ready %0b with wr_used %0d", wr_ready, used));
      if (expected.size() > used + 1)
        error("USED_LOW", $sformatf("%0d words held, wr_used %0d", expected.size(), used));
    end

    // With the reader stalled on a valid word its pointer is frozen, so wr_used is exact.
    if (read_stall >= 8) stall_seen_at_wr++;
    else stall_seen_at_wr = 0;
    if (fifo_up() && stall_seen_at_wr >= 4) begin
      full_checks++;
      if (used != expected.size() - 1)
        error("USED", $sformatf("%0d words held besides the output word, wr_used %0d",
                                expected.size() - 1, used));
      if (used == DEPTH) full_seen++;
    end

    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      accepted++;
      next_value = wr_data + 1'b1;
      write_idle = 0;
    end else begin
      write_idle++;
    end

    wr_reset_seen = wr_reset;
    rd_reset_seen_at_wr = rd_reset;

    if (wr_reset && wr_reset_cycles > 0) begin
      wr_reset_cycles--;
      if (wr_reset_cycles == 0) begin
        wr_reset <= 1'b0;
        wr_release = $realtime;
      end
    end

    // A write is attempted during every reset and so in the first cycle after it.
    wr_valid <= (wr_reset || rd_reset || chance(write_chance)) && !draining;
    wr_data <= next_value;
  end

  // read side
  bit          rd_reset_seen = 1'b1;
  bit          wr_reset_seen_at_rd = 1'b1;
  int unsigned idle_seen_at_rd = 0;

  always @(posedge rd_clk) begin
    if ((wr_reset || rd_reset) && rd_valid)
      error("RESET_READ", "rd_valid is high while a side is in reset");

    if (rd_ready && ((rd_reset_seen && !rd_reset) || (wr_reset_seen_at_rd && !wr_reset)))
      first_cycle_reads++;

    // With the write pointer frozen, the output shows a word exactly when one is held.
    if (write_idle >= 4) idle_seen_at_rd++;
    else idle_seen_at_rd = 0;
    if (fifo_up() && idle_seen_at_rd >= 4) begin
      empty_checks++;
      if (rd_valid != (expected.size() != 0))
        error("EMPTY", $sformatf("rd_valid %0b with %0d words held", rd_valid, expected.size()));
    end

    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        error("UNDERFLOW", $sformatf("word %h read from an empty FIFO", rd_data));
      end else begin
        if (rd_data != expected[0])
          error("ORDER", $sformatf("read %h, expected %h", rd_data, expected[0]));
        void'(expected.pop_front());
        delivered++;
      end
    end

    if (!rd_ready && rd_valid) read_stall++;
    else read_stall = 0;

    rd_reset_seen = rd_reset;
    wr_reset_seen_at_rd = wr_reset;

    if (rd_reset && rd_reset_cycles > 0) begin
      rd_reset_cycles--;
      if (rd_reset_cycles == 0) begin
        rd_reset <= 1'b0;
        rd_release = $realtime;
      end
    end

    rd_ready <= rd_reset || wr_reset || draining || chance(read_chance);
  end

  // resets of one side, asserted at an odd picosecond
  /* verilator lint_off ZERODLY */
  task automatic reset_write(input int cycles);
    @(posedge wr_clk);
    #(real'(2 * below(write_half_ps) + 1) / 1000.0);
    wr_reset_cycles = cycles;
    wr_reset = 1'b1;
    wr_resets++;
    wait (!wr_reset);
  endtask

  task automatic reset_read(input int cycles);
    @(posedge rd_clk);
    #(real'(2 * below(read_half_ps) + 1) / 1000.0);
    rd_reset_cycles = cycles;
    rd_reset = 1'b1;
    rd_resets++;
    wait (!rd_reset);
  endtask
  /* verilator lint_on ZERODLY */

  function automatic int reset_length();
    return chance(50) ? int'(between(1, 2)) : int'(between(3, 120));
  endfunction

  int unsigned chances [5] = '{0, 10, 50, 90, 100};

  initial begin
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("write_half_ps=%d", write_half_ps));
    void'($value$plusargs("read_half_ps=%d", read_half_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("phases=%d", phases));
    seed(random_seed);
    settle_time = 20.0 * real'((write_half_ps > read_half_ps) ? write_half_ps : read_half_ps) / 1000.0;

    wait (!wr_reset && !rd_reset);

    for (int phase = 0; phase < phases; phase++) begin
      write_chance = chances[between(1, 4)];
      read_chance = chances[below(5)];
      repeat (between(100, 1500)) @(posedge wr_clk);

      case (below(5))
        0, 1: reset_write(reset_length());
        2, 3: reset_read(reset_length());
        default: ;
      endcase
    end

    // traffic without a reset, then drain
    write_chance = 50;
    read_chance = 50;
    repeat (300) @(posedge wr_clk);
    draining = 1'b1;
    repeat (200) @(posedge rd_clk);
    repeat (200) @(posedge wr_clk);
    if (expected.size() != 0)
      error("LOSS", $sformatf("%0d words written after the last reset never came out", expected.size()));

    // every check must have run
    if (wr_resets == 0 || rd_resets == 0) error("COVERAGE", "a side was never reset");
    if (full_seen == 0) error("COVERAGE", "the FIFO was never seen full");
    if (empty_checks == 0 || full_checks == 0) error("COVERAGE", "the settled checks never ran");
    if (first_cycle_writes == 0 || first_cycle_reads == 0)
      error("COVERAGE", "no transfer was attempted in the first cycle after a reset");
    if (delivered < 1000) error("COVERAGE", "fewer than 1,000 words were delivered");

    $display("async_fifo depth %0d: %0d words written, %0d read, %0d flushed, %0d write and %0d read resets, full seen %0d times, %0d full and %0d empty checks",
             DEPTH, accepted, delivered, flushed, wr_resets, rd_resets, full_seen, full_checks, empty_checks);
    verdict();
    $finish;
  end

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(real'(timeout_us) * 1000.0);
    error("TIMEOUT", "the test did not finish");
    verdict();
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
