// Equalized elements of one candidate between the two passes
module equalizer_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [32:0] write_data,
  input  logic [9:0]  read_address,
  output logic [32:0] read_data
);

  // The second pass reads only after the first pass has written its last
  // entry, so a read of the entry being written is never used and the block
  // RAM needs no bypass for it.
  (* no_rw_check *) logic [32:0] memory [0:1023];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
