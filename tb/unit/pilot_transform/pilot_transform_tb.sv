// Pilot transform fed with pilot bins from a command file, every output logged with its clock edge
`timescale 1ns / 1ps
module pilot_transform_tb;
  import cetara_pkg::*;

  // settings
  string command_file, output_file;
  int    max_edges = 4000000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #4.069 clk = ~clk;

  logic               bin_valid = 1'b0, bin_beam = 1'b0, bundle_valid = 1'b0;
  logic [1:0]         bin_pilot = '0;
  logic [9:0]         bin_subcarrier = '0;
  logic signed [13:0] bin_i = '0, bin_q = '0;
  slot_bundle_t       bundle = '0;
  logic               value_valid, value_beam;
  logic [2:0]         value_sequence;
  logic [1:0]         value_pilot;
  logic [5:0]         value_bin;
  delay_value_t       delay_value;
  logic               floor_valid, floor_beam;
  logic [2:0]         floor_sequence;
  logic [1:0]         floor_pilot;
  logic [47:0]        floor_value;
  logic               close_valid, close_beam;
  logic [2:0]         close_present;
  slot_bundle_t       close_bundle;
  logic               overrun;

  pilot_transform dut (.*);

  // The unit registers its reset at its boundary, so its logic is in reset one
  // edge after the port. The log gives the edges at which the logic is reset.
  logic unit_reset = 1'b1;

  int edge_count = 0;
  int log;

  // Inputs as the unit samples them, outputs as the next registers take them
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    unit_reset <= reset;
    if (unit_reset) $fdisplay(log, "R %0d", edge_count);
    if (bin_valid) $fdisplay(log, "I %0d %0d %0d %0d", edge_count, bin_beam, bin_pilot, bundle_valid);
    if (bundle_valid && !bin_valid) $fdisplay(log, "U %0d %0d", edge_count, bin_beam);
    if (value_valid)
      $fdisplay(log, "V %0d %0d %0d %0d %0d %0d %0d", edge_count, value_beam, value_sequence, value_pilot,
                value_bin, delay_value.re, delay_value.im);
    if (floor_valid)
      $fdisplay(log, "L %0d %0d %0d %0d %0d", edge_count, floor_beam, floor_sequence, floor_pilot, floor_value);
    if (close_valid) $fdisplay(log, "C %0d %0d %0d %h", edge_count, close_beam, close_present, close_bundle);
    if (overrun) $fdisplay(log, "O %0d", edge_count);
    if (edge_count >= max_edges) begin
      $display("ERROR TIMEOUT at edge %0d", edge_count);
      $fclose(log);
      $finish;
    end
  end

  // A reset is released at the first edge of the next command, whose inputs
  // wait one more edge until the unit's own reset register has let go
  logic release_pending = 1'b0;

  task automatic step();
    @(posedge clk);
    if (release_pending) begin
      reset <= 1'b0;
      release_pending = 1'b0;
      @(posedge clk);
    end
    bin_valid <= 1'b0;
    bundle_valid <= 1'b0;
  endtask

  // Commands: I n (idle cycles), N beam pilot m i q (a bin), B beam pilot m i q bundle
  // (a bin with the slot bundle), U beam bundle (the bundle without a bin), R n (reset
  // for n cycles), E (end after a quiet tail)
  initial begin
    int           file, status, count, beam, pilot, subcarrier, value_i, value_q;
    string        command;
    slot_bundle_t value;

    command_file = "commands.txt";
    output_file = "outputs.txt";
    void'($value$plusargs("commands=%s", command_file));
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("max_edges=%d", max_edges));
    log = $fopen(output_file, "w");
    file = $fopen(command_file, "r");
    if (file == 0 || log == 0) $fatal(1, "cannot open the command or output file");

    repeat (4) step();
    release_pending = 1'b1;

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1) $fatal(1, "command file ends without E");
      if (command == "I") begin
        status = $fscanf(file, "%d", count);
        repeat (count) step();
      end else if (command == "R") begin
        status = $fscanf(file, "%d", count);
        repeat (count) begin
          step();
          reset <= 1'b1;
        end
        release_pending = 1'b1;
      end else if (command == "N" || command == "B") begin
        status = $fscanf(file, "%d %d %d %d %d", beam, pilot, subcarrier, value_i, value_q);
        if (status != 5) $fatal(1, "short bin line");
        if (command == "B") status = $fscanf(file, "%h", value);
        step();
        bin_valid <= 1'b1;
        bin_beam <= 1'(beam);
        bin_pilot <= 2'(pilot);
        bin_subcarrier <= 10'(subcarrier);
        bin_i <= 14'(value_i);
        bin_q <= 14'(value_q);
        bundle_valid <= command == "B";
        if (command == "B") bundle <= value;
      end else if (command == "U") begin
        status = $fscanf(file, "%d %h", beam, value);
        if (status != 2) $fatal(1, "short bundle line");
        step();
        bin_beam <= 1'(beam);
        bundle_valid <= 1'b1;
        bundle <= value;
      end else if (command == "E") begin
        status = $fscanf(file, "%d", count);
        repeat (count) step();
        $fdisplay(log, "E %0d", edge_count);
        $fclose(log);
        $display("DONE");
        $finish;
      end else $fatal(1, "unknown command %s", command);
    end
  end

endmodule
