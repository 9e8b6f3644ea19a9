// Equalized elements of one candidate between the two passes
module equalizer_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [32:0] write_data,
  input  logic [9:0]  read_address,
  output logic [32:0] read_data
);

  logic [32:0] memory [0:1023];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
