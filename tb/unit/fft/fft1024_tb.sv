// FFT core fed from a command file, every output written out with its clock edge
`timescale 1ns / 1ps
module fft1024_tb;

  parameter bit INVERSE = 1'b0;
  parameter logic [9:0] SCHEDULE = 10'b11_1110_0000;
  parameter int INPUT_WIDTH = 14;
  parameter int TAG_WIDTH = 6;

  // settings
  string       command_file, output_file;
  int unsigned random_seed = 1;
  int          max_edges = 100000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #4.069 clk = ~clk;

  logic                          in_valid = 1'b0;
  logic                          in_first = 1'b0;
  logic signed [INPUT_WIDTH-1:0] in_re = '0, in_im = '0;
  logic [TAG_WIDTH-1:0]          in_tag = '0;
  logic                          out_valid, out_last;
  logic [9:0]                    out_index;
  logic signed [17:0]            out_re, out_im;
  logic [TAG_WIDTH-1:0]          out_tag;

  fft1024 #(
    .INVERSE(INVERSE),
    .SCHEDULE(SCHEDULE),
    .INPUT_WIDTH(INPUT_WIDTH),
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (.*);

  int edge_count = 0;
  int output_handle;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Inputs as the core samples them and outputs as its registers hold them, at each edge
  always @(posedge clk) begin
    if (in_valid && in_first) $fdisplay(output_handle, "F %0d %0d", edge_count, in_tag);
    if (out_valid)
      $fdisplay(output_handle, "O %0d %0d %0d %0d %0d %0d", edge_count, out_index, out_re, out_im, out_tag,
                out_last);
    if (reset) $fdisplay(output_handle, "R %0d", edge_count);
    if (edge_count >= max_edges) begin
      $display("ERROR TIMEOUT at edge %0d", edge_count);
      $fclose(output_handle);
      $finish;
    end
  end

  // Idle inputs carry noise, and in_first is raised now and then without in_valid
  task automatic idle();
    in_valid <= 1'b0;
    in_first <= $urandom_range(7) == 0;
    in_re <= INPUT_WIDTH'($urandom);
    in_im <= INPUT_WIDTH'($urandom);
    in_tag <= TAG_WIDTH'($urandom);
  endtask

  // A reset is released at the first edge of the next command, so a frame
  // can start in the first cycle after it.
  logic release_pending = 1'b0;

  task automatic step();
    @(posedge clk);
    if (release_pending) begin
      reset <= 1'b0;
      release_pending = 1'b0;
    end
  endtask

  // Commands: I n (idle cycles), F tag n (n samples of a frame follow, one "re im"
  // line each), R n (reset for n cycles), E (end after the last output).
  initial begin
    int    file, count, tag, status;
    string command;
    int    re, im;

    command_file = "commands.txt";
    output_file = "outputs.txt";
    void'($value$plusargs("commands=%s", command_file));
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("max_edges=%d", max_edges));
    void'($urandom(random_seed));
    output_handle = $fopen(output_file, "w");
    file = $fopen(command_file, "r");
    if (file == 0 || output_handle == 0) $fatal(1, "cannot open the command or output file");

    step();
    idle();
    repeat (3) begin
      step();
      idle();
    end
    release_pending = 1'b1;

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1) $fatal(1, "command file ends without E");
      if (command == "I") begin
        status = $fscanf(file, "%d", count);
        repeat (count) begin
          step();
          idle();
        end
      end else if (command == "R") begin
        status = $fscanf(file, "%d", count);
        repeat (count) begin
          step();
          idle();
          reset <= 1'b1;
        end
        release_pending = 1'b1;
      end else if (command == "F") begin
        status = $fscanf(file, "%d %d", tag, count);
        for (int n = 0; n < count; n++) begin
          status = $fscanf(file, "%d %d", re, im);
          if (status != 2) $fatal(1, "short frame in the command file");
          step();
          in_valid <= 1'b1;
          in_first <= n == 0;
          in_re <= INPUT_WIDTH'(re);
          in_im <= INPUT_WIDTH'(im);
          in_tag <= n == 0 ? TAG_WIDTH'(tag) : TAG_WIDTH'($urandom);
        end
      end else if (command == "E") begin
        repeat (1200) begin
          step();
          idle();
        end
        $fdisplay(output_handle, "E %0d", edge_count);
        $fclose(output_handle);
        $display("DONE");
        $finish;
      end else $fatal(1, "unknown command %s", command);
    end
  end

endmodule
