// Descriptor link with random records, reader stalls and loop-side resets, every transfer logged
`timescale 1ns / 1ps
module descriptor_link_tb;
  import cetara_pkg::*;

  // settings
  string       output_file;
  int unsigned random_seed = 1;
  int          records = 2000;
  int          gap_limit = 40;          // idle dsp cycles between records, at most
  int          stall_chance = 2;        // per mille of loop cycles that start a reader stall
  int          stall_limit = 10000;     // loop cycles of a stall, at most
  int          reset_chance = 2;        // per ten thousand loop cycles that start a loop reset
  int          quiet_records = 200;     // records sent first with neither stalls nor resets

  logic dsp_clk = 1'b0;
  logic loop_clk = 1'b0;
  logic dsp_reset = 1'b1;
  logic loop_reset = 1'b1;

  always #4.069 dsp_clk = ~dsp_clk;
  initial begin
    #2.1;
    forever #6.510 loop_clk = ~loop_clk;
  end

  logic        descriptor_valid = 1'b0, descriptor_ready, dropped;
  descriptor_t descriptor = '0;
  logic        received_valid, received_ready = 1'b0;
  descriptor_t received;

  descriptor_link dut (.*);

  int edge_count = 0;
  int log;
  int sent = 0;
  bit quiet = 1'b1;

  function automatic descriptor_t random_record();
    logic [$bits(descriptor_t)-1:0] bits;
    for (int k = 0; k < $bits(descriptor_t); k += 32) bits[k +: 32] = $urandom;
    return descriptor_t'(bits);
  endfunction

  // The sender is one synchronous process, so it samples the link's ready as a
  // flip-flop would and holds each record until the ready pulse.
  int gap_left = 0, offered = 0, tail = 0;

  always @(posedge dsp_clk) begin
    edge_count <= edge_count + 1;
    if (dropped) $fdisplay(log, "P %0d", edge_count);
    if (descriptor_ready && !descriptor_valid) $display("ERROR READY descriptor_ready without a record at edge %0d", edge_count);
    if (descriptor_valid && descriptor_ready) begin
      $fdisplay(log, "T %0d %h", edge_count, descriptor);
      sent++;
      if (sent == quiet_records) quiet = 1'b0;
      descriptor_valid <= 1'b0;
      gap_left = $urandom_range(gap_limit);
    end else if (!descriptor_valid && !dsp_reset) begin
      if (gap_left > 0) gap_left--;
      else if (offered < records) begin
        descriptor <= random_record();
        descriptor_valid <= 1'b1;
        offered++;
      end
    end
    if (sent == records) begin
      tail++;
      if (tail == 20000) begin
        $fdisplay(log, "E %0d", edge_count);
        $fclose(log);
        $display("DONE");
        $finish;
      end
    end
  end

  initial begin
    output_file = "outputs.txt";
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("gap_limit=%d", gap_limit));
    void'($value$plusargs("stall_chance=%d", stall_chance));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("reset_chance=%d", reset_chance));
    void'($value$plusargs("quiet_records=%d", quiet_records));
    void'($urandom(random_seed));
    log = $fopen(output_file, "w");
    if (log == 0) $fatal(1, "cannot write %s", output_file);
    gap_left = 20;
    repeat (8) @(posedge dsp_clk);
    dsp_reset <= 1'b0;
  end

  // receiver with stalls and loop resets
  int stall_left = 0, reset_left = 0;

  always @(posedge loop_clk) begin
    if (loop_reset && received_valid) $display("ERROR RESET_VALID received_valid in a loop reset at edge %0d", edge_count);
    if (received_valid && received_ready) $fdisplay(log, "Q %0d %h", edge_count, received);

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        loop_reset <= 1'b0;
        $fdisplay(log, "Z %0d", edge_count);
      end
    end else if (!quiet && $urandom_range(9999) < reset_chance) begin
      reset_left = $urandom_range(20, 1);
      loop_reset <= 1'b1;
      $fdisplay(log, "Y %0d", edge_count);
    end else if (loop_reset && edge_count > 4) begin
      loop_reset <= 1'b0;
    end

    if (stall_left > 0) stall_left--;
    else if (!quiet && $urandom_range(999) < stall_chance) stall_left = $urandom_range(stall_limit, 1);
    // ready in the first cycle after a reset
    received_ready <= stall_left == 0;
  end

endmodule
