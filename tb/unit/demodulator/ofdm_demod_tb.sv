// Demodulator of one side fed with two beams' sample streams, every output logged with its clock edge
`timescale 1ns / 1ps
module ofdm_demod_tb;
  import cetara_pkg::*;

  // settings
  string       stream_file [2];
  string       output_file;
  int unsigned random_seed = 1;
  int          pace = 4;                 // cycles per sample on average
  int          burst = 8;                // samples that may come back to back
  int          data_stall_at = -1;       // data elements offered before data_ready drops
  int          data_stall_cycles = 40;
  int          close_stall_at = -1;      // close marks offered before close_ready drops
  int          close_stall_cycles = 3000;
  int          reset_at = -1;            // edge of a reset, and its length
  int          reset_cycles = 3;
  int          max_edges = 2000000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #4.069 clk = ~clk;

  logic [1:0]         in_valid = '0, in_first = '0, in_abort = '0;
  logic [1:0][13:0]   in_i = '0, in_q = '0;
  slot_bundle_t [1:0] in_bundle = '0;
  logic               pilot_valid, pilot_beam, pilot_bundle_valid;
  logic [1:0]         pilot_index;
  logic [9:0]         pilot_subcarrier;
  logic signed [13:0] pilot_i, pilot_q;
  slot_bundle_t       pilot_bundle;
  logic               data_valid, data_ready = 1'b1, data_beam;
  logic [31:0]        data_slot_count;
  logic [3:0]         data_symbol;
  logic [9:0]         data_subcarrier;
  logic signed [13:0] data_i, data_q;
  logic               close_valid, close_ready = 1'b1, close_beam;
  logic [31:0]        close_slot_count;
  logic [10:0]        close_written;
  logic [7:0]         close_flags;
  logic [15:0]        close_samples;
  logic [15:0]        dropped_elements;
  logic [7:0]         overruns;

  ofdm_demod dut (.*);

  // The unit registers its reset at its boundary, so its logic is in reset one
  // edge after the port. The log gives the edges at which the logic is reset.
  logic unit_reset = 1'b1;

  int edge_count = 0;
  int log;
  int data_offers = 0, close_offers = 0;
  int data_stall_left = 0, close_stall_left = 0, reset_left = 0;
  bit done [2];
  int idle_tail = 0;

  // Outputs as the next registers take them
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    unit_reset <= reset;
    if (unit_reset) $fdisplay(log, "R %0d", edge_count);
    for (int b = 0; b < 2; b++) begin
      if (in_valid[b] && in_first[b]) $fdisplay(log, "I %0d %0d F", edge_count, b);
      if (in_abort[b]) $fdisplay(log, "I %0d %0d A", edge_count, b);
    end
    if (pilot_valid)
      $fdisplay(log, "P %0d %0d %0d %0d %0d %0d", edge_count, pilot_beam, pilot_index, pilot_subcarrier, pilot_i,
                pilot_q);
    if (pilot_bundle_valid) $fdisplay(log, "B %0d %h", edge_count, pilot_bundle);
    if (data_valid)
      $fdisplay(log, "%s %0d %0d %0d %0d %0d %0d %0d", data_ready ? "D" : "X", edge_count, data_beam,
                data_slot_count, data_symbol, data_subcarrier, data_i, data_q);
    if (close_valid && close_ready)
      $fdisplay(log, "C %0d %0d %0d %0d %0d %0d", edge_count, close_beam, close_slot_count, close_written,
                close_flags, close_samples);

    // stalls of the SRAM write port and the close queue's reader
    if (data_valid) data_offers++;
    if (close_valid) close_offers++;
    if (data_stall_left > 0) data_stall_left--;
    else if (data_valid && data_offers == data_stall_at) data_stall_left = data_stall_cycles;
    if (close_stall_left > 0) close_stall_left--;
    else if (close_valid && close_offers == close_stall_at) close_stall_left = close_stall_cycles;
    data_ready <= data_stall_left == 0;
    close_ready <= close_stall_left == 0;

    // a reset at a set edge
    if (edge_count == reset_at) begin
      reset <= 1'b1;
      reset_left = reset_cycles;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) reset <= 1'b0;
    end

    if (done[0] && done[1] && !reset) begin
      if (!pilot_valid && !data_valid && !close_valid) idle_tail++;
      else idle_tail = 0;
      if (idle_tail == 5000) finish();
    end
    if (edge_count >= max_edges) begin
      $display("ERROR TIMEOUT at edge %0d", edge_count);
      $fclose(log);
      $finish;
    end
  end

  task automatic finish();
    $fdisplay(log, "K %0d %0d %0d", edge_count, dropped_elements, overruns);
    $fclose(log);
    $display("DONE");
    $finish;
  endtask

  // Each beam plays its stream: F bundle i q (first sample of a slot), S i q,
  // A (abort), G n (n cycles without samples) and E. Samples come at one per
  // pace cycles on average, up to burst of them back to back.
  for (genvar b = 0; b < 2; b++) begin : g_stream
    initial begin
      int           file, status, credit, count, value_i, value_q;
      string        command;
      slot_bundle_t bundle;

      credit = 0;
      @(negedge reset);
      file = $fopen(stream_file[b], "r");
      if (file == 0) $fatal(1, "cannot open %s", stream_file[b]);
      forever begin
        status = $fscanf(file, "%s", command);
        if (status != 1) $fatal(1, "stream %0d ends without E", b);
        if (command == "E") break;
        if (command == "G") begin
          status = $fscanf(file, "%d", count);
          repeat (count) @(posedge clk) {in_valid[b], in_first[b], in_abort[b]} <= 3'b000;
        end else if (command == "A") begin
          @(posedge clk) {in_valid[b], in_first[b], in_abort[b]} <= 3'b001;
        end else begin
          if (command == "F") status = $fscanf(file, "%h", bundle);
          status = $fscanf(file, "%d %d", value_i, value_q);
          if (status != 2) $fatal(1, "short sample line in stream %0d", b);
          forever begin
            @(posedge clk);
            credit = credit < burst * pace ? credit + 1 : credit;
            if (credit >= pace && $urandom_range(99) < 70) break;
            {in_valid[b], in_first[b], in_abort[b]} <= 3'b000;
            in_i[b] <= 14'($urandom);
            in_q[b] <= 14'($urandom);
          end
          credit -= pace;
          {in_valid[b], in_first[b], in_abort[b]} <= {1'b1, command == "F", 1'b0};
          in_i[b] <= 14'(value_i);
          in_q[b] <= 14'(value_q);
          if (command == "F") in_bundle[b] <= bundle;
        end
      end
      @(posedge clk) {in_valid[b], in_first[b], in_abort[b]} <= 3'b000;
      done[b] = 1'b1;
    end
  end

  initial begin
    stream_file[0] = "beam0.txt";
    stream_file[1] = "beam1.txt";
    output_file = "outputs.txt";
    void'($value$plusargs("beam0=%s", stream_file[0]));
    void'($value$plusargs("beam1=%s", stream_file[1]));
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("data_stall_at=%d", data_stall_at));
    void'($value$plusargs("data_stall_cycles=%d", data_stall_cycles));
    void'($value$plusargs("close_stall_at=%d", close_stall_at));
    void'($value$plusargs("close_stall_cycles=%d", close_stall_cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("max_edges=%d", max_edges));
    void'($urandom(random_seed));
    log = $fopen(output_file, "w");
    if (log == 0) $fatal(1, "cannot write %s", output_file);
    repeat (6) @(posedge clk);
    reset <= 1'b0;
  end

endmodule
