// No-collision rule of the equalizer's buffer memory, bound into every beam
module equalizer_buffer_assertions (
  input logic       clk,
  input logic       reset,
  input logic       write_enable,
  input logic [9:0] write_address,
  input logic       read_used,
  input logic [9:0] read_address
);

  // The buffer is marked no_rw_check, so a block RAM read of the row being
  // written returns an undefined word. Only a read that the second pass turns
  // into an LLR byte matters, because the sender leaves the address wherever
  // its last record ended.
  no_used_read_of_written_row: assert property (
    @(posedge clk) disable iff (reset)
    !(write_enable && read_used && write_address == read_address)
  ) else $error("equalizer buffer row %0d is written in the cycle the second pass reads it", write_address);

endmodule

bind equalizer_beam equalizer_buffer_assertions buffer_assertions (
  .clk(clk),
  .reset(reset),
  .write_enable(buffer_write),
  .write_address(buffer_write_address),
  .read_used(sender.issue && !sender.record_kind && sender.index >= sender.header_length),
  .read_address(buffer_read_address)
);
