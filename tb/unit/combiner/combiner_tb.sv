// Combiner of one beam and its descriptor link to loop_clk, fed from a command file
`timescale 1ns / 1ps
module combiner_tb;
  import cetara_pkg::*;

  parameter logic BEAM = 1'b1;

  // settings
  string       command_file, output_file;
  int unsigned random_seed = 1;
  int unsigned received_stall = 0;   // percent of loop cycles with received_ready low
  int          max_edges = 2000000;

  logic dsp_clk = 1'b0;
  logic loop_clk = 1'b0;
  logic reset = 1'b1;
  logic loop_reset = 1'b1;

  always #4.069 dsp_clk = ~dsp_clk;
  initial begin
    #1.3;
    forever #6.510 loop_clk = ~loop_clk;
  end

  logic         value_valid = 1'b0, value_beam = 1'b0;
  logic [2:0]   value_sequence = '0;
  logic [1:0]   value_pilot = '0;
  logic [5:0]   value_bin = '0;
  delay_value_t delay_value = '0;
  logic         floor_valid = 1'b0, floor_beam = 1'b0;
  logic [2:0]   floor_sequence = '0;
  logic [47:0]  floor_value = '0;
  logic         close_valid = 1'b0, close_beam = 1'b0;
  logic [2:0]   close_present = '0;
  slot_bundle_t close_bundle = '0;
  logic         descriptor_valid, descriptor_ready;
  descriptor_t  descriptor;
  logic         overrun, dropped;
  logic         received_valid, received_ready = 1'b0;
  descriptor_t  received;

  combiner #(.BEAM(BEAM)) dut (
    .clk(dsp_clk), .reset,
    .value_valid, .value_beam, .value_sequence, .value_pilot, .value_bin, .delay_value,
    .floor_valid, .floor_beam, .floor_sequence, .floor_value,
    .close_valid, .close_beam, .close_present, .close_bundle,
    .descriptor_valid, .descriptor_ready, .descriptor, .overrun
  );

  // the link takes a record in about 23 cycles, which is the combiner's only back-pressure
  descriptor_link link (
    .dsp_clk, .dsp_reset(reset),
    .descriptor_valid, .descriptor_ready, .descriptor, .dropped,
    .loop_clk, .loop_reset,
    .received_valid, .received_ready, .received
  );

  int edge_count = 0;
  int log;

  always @(posedge dsp_clk) begin
    edge_count <= edge_count + 1;
    if (close_valid && close_beam == BEAM) $fdisplay(log, "C %0d", edge_count);
    if (descriptor_valid && descriptor_ready) $fdisplay(log, "D %0d %h", edge_count, descriptor);
    if (dropped) $fdisplay(log, "P %0d", edge_count);
    if (overrun) $fdisplay(log, "O %0d", edge_count);
    if (edge_count >= max_edges) begin
      $display("ERROR TIMEOUT at edge %0d", edge_count);
      $fclose(log);
      $finish;
    end
  end

  always @(posedge loop_clk) begin
    if (received_valid && received_ready) $fdisplay(log, "Q %0d %h", edge_count, received);
    received_ready <= $urandom_range(99) >= received_stall;
  end

  // Commands: S with the value, floor and close fields of one cycle, I n (idle
  // cycles), E n (end after n cycles)
  initial begin
    int           file, status, count;
    string        command;
    int           vv, vb, vs, vp, vn, vre, vim, fv, fb, fs, cv, cb, cp;
    logic [47:0]  floor_word;
    slot_bundle_t bundle_word;

    command_file = "commands.txt";
    output_file = "outputs.txt";
    void'($value$plusargs("commands=%s", command_file));
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("received_stall=%d", received_stall));
    void'($value$plusargs("max_edges=%d", max_edges));
    void'($urandom(random_seed));
    log = $fopen(output_file, "w");
    file = $fopen(command_file, "r");
    if (file == 0 || log == 0) $fatal(1, "cannot open the command or output file");

    repeat (6) @(posedge dsp_clk);
    reset <= 1'b0;
    @(posedge loop_clk);
    loop_reset <= 1'b0;
    repeat (10) @(posedge dsp_clk);

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1) $fatal(1, "command file ends without E");
      if (command == "I" || command == "E") begin
        status = $fscanf(file, "%d", count);
        repeat (count) begin
          @(posedge dsp_clk);
          value_valid <= 1'b0;
          floor_valid <= 1'b0;
          close_valid <= 1'b0;
        end
        if (command == "E") begin
          $fdisplay(log, "E %0d", edge_count);
          $fclose(log);
          $display("DONE");
          $finish;
        end
      end else if (command == "S") begin
        status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %h %d %d %d %h", vv, vb, vs, vp, vn, vre, vim,
                         fv, fb, fs, floor_word, cv, cb, cp, bundle_word);
        if (status != 15) $fatal(1, "short S line");
        @(posedge dsp_clk);
        value_valid <= vv[0];
        value_beam <= vb[0];
        value_sequence <= 3'(vs);
        value_pilot <= 2'(vp);
        value_bin <= 6'(vn);
        delay_value.re <= 18'(vre);
        delay_value.im <= 18'(vim);
        floor_valid <= fv[0];
        floor_beam <= fb[0];
        floor_sequence <= 3'(fs);
        floor_value <= floor_word;
        close_valid <= cv[0];
        close_beam <= cb[0];
        close_present <= 3'(cp);
        close_bundle <= bundle_word;
      end else $fatal(1, "unknown command %s", command);
    end
  end

endmodule
