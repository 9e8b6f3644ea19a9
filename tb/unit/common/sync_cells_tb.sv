// reset_sync and sync_bits against their edge counts, with inputs changing between clock edges
`timescale 1ns / 1ps
module sync_cells_tb;
  import tb_support_pkg::*;

  int unsigned random_seed = 1;
  int          half_ps = 4068;
  int          jitter_ps = 300;
  int          events = 3000;

  logic       clk = 1'b0;
  logic       reset_in = 1'b0;
  logic       reset_out;
  logic [7:0] level = '0;
  logic [7:0] level_out;

  reset_sync reset_cell (.clk(clk), .reset_in(reset_in), .reset_out(reset_out));
  sync_bits #(.WIDTH(8)) level_cell (.clk(clk), .d(level), .q(level_out));


  // Clock edges fall on even picoseconds and input changes on odd ones.
  /* verilator lint_off ZERODLY */
  initial forever #(real'((half_ps - jitter_ps / 2 + int'(below(jitter_ps + 1))) & ~1) / 1000.0) clk = ~clk;
  /* verilator lint_on ZERODLY */

  // reset_sync: high at once with its input, low after the third edge that sees the input low
  int low_edges = 0;
  int short_pulses = 0;
  int releases = 0;

  always @(posedge reset_in) begin
    low_edges = 0;
    #0.001;
    if (!reset_out) error("RESET_ASSERT", "reset_out did not follow reset_in at once");
  end

  always @(posedge clk) begin
    if (reset_out != (reset_in || low_edges < 3))
      error("RESET_RELEASE", $sformatf("reset_out %0b after %0d edges with the input low", reset_out, low_edges));
    if (!reset_in && low_edges < 3) begin
      low_edges++;
      if (low_edges == 3) releases++;
    end
  end

  // sync_bits: the output is the input taken two edges earlier
  logic [7:0] taken [2];
  int         samples = 0;
  int         changes_seen = 0;

  always @(posedge clk) begin
    if (samples >= 2) begin
      if (level_out != taken[1])
        error("LEVEL", $sformatf("output %h, input two edges earlier %h", level_out, taken[1]));
      if (taken[1] != taken[0]) changes_seen++;
    end
    taken[1] = taken[0];
    taken[0] = level;
    samples++;
  end

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("half_ps=%d", half_ps));
    void'($value$plusargs("events=%d", events));
    seed(random_seed);

    // raised after time 0, because Verilator sees no edge in an initial value
    #0.001 reset_in = 1'b1;
    for (int count = 0; count < events; count++) begin
      #(real'(2 * below(6 * half_ps) + 1) / 1000.0);
      case (below(4))
        0: reset_in = 1'b1;
        1: begin
          // a pulse shorter than a clock period
          reset_in = 1'b1;
          #(real'(2 * below(half_ps) + 2) / 1000.0);
          reset_in = 1'b0;
          short_pulses++;
        end
        default: reset_in = 1'b0;
      endcase
      level = 8'(next());
    end
    reset_in = 1'b0;
    repeat (10) @(posedge clk);

    if (short_pulses == 0 || releases < 100 || changes_seen < 1000)
      error("COVERAGE", "too few short pulses, releases or level changes");
    $display("sync cells: %0d releases, %0d short reset pulses, %0d level changes through two flops",
             releases, short_pulses, changes_seen);
    verdict();
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
