// Loop-side entry of one beam's records: puts a kind and slot-count header in
// front of each record so that the slot travels in band through the FIFO.
module eth_ingress
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [7:0]  record_data,
  input  logic        record_first,
  input  logic        record_last,
  input  logic        record_kind,
  input  logic [31:0] record_slot_count,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [9:0]  fifo_data
);

  logic [2:0] header_index;
  logic       header_phase;
  logic [7:0] header_byte;

  assign header_phase = record_valid && record_first && header_index != 3'd5;

  logic [39:0] header;

  assign header = {7'd0, record_kind, record_slot_count};
  assign header_byte = header[8 * (3'd4 - header_index) +: 8];

  assign fifo_valid = record_valid && !reset;
  assign record_ready = fifo_ready && !header_phase && !reset;

  always_comb begin
    if (header_phase)
      fifo_data = {header_index == 3'd0 ? TAG_START : TAG_SLOT, header_byte};
    else
      fifo_data = {record_last ? TAG_LAST : TAG_PAYLOAD, record_data};
  end

  always_ff @(posedge clk) begin
    if (reset) header_index <= 3'd0;
    else if (fifo_valid && fifo_ready) begin
      if (header_phase) header_index <= header_index + 3'd1;
      else header_index <= 3'd0;
    end
  end

endmodule
