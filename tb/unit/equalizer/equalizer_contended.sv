// Beam 0 of a two-beam equalizer bank, with beam 1 repeating the same descriptor to keep the engine busy
module equalizer_contended
  import cetara_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  descriptor_t descriptor,

  input  logic [31:0] closed_slot_count,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_slot_count,
  output logic [3:0]  read_symbol,
  output logic [9:0]  read_subcarrier,

  input  logic        element_valid,
  output logic        element_ready,
  input  logic [13:0] element_i,
  input  logic [13:0] element_q,
  input  logic [1:0]  element_status,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [7:0]  record_data,
  output logic        record_first,
  output logic        record_last,
  output logic        record_kind,
  output logic [31:0] record_slot_count
);

  // beam 1 takes every read and record at once and sees constant elements
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       descriptor_ready_both, read_valid_both, element_ready_both, record_valid_both;
  logic [1:0][31:0] read_slot_count_both, record_slot_count_both;
  logic [1:0][3:0]  read_symbol_both;
  logic [1:0][9:0]  read_subcarrier_both;
  logic [1:0][7:0]  record_data_both;
  logic [1:0]       record_first_both, record_last_both, record_kind_both;
  /* verilator lint_on UNUSEDSIGNAL */

  equalizer_bank #(.BEAMS(2)) bank (
    .clk, .reset,
    .descriptor_valid({descriptor_valid, descriptor_valid}),
    .descriptor_ready(descriptor_ready_both),
    .descriptor({descriptor, descriptor}),
    .closed_slot_count({closed_slot_count, closed_slot_count}),
    .read_valid(read_valid_both),
    .read_ready({1'b1, read_ready}),
    .read_slot_count(read_slot_count_both),
    .read_symbol(read_symbol_both),
    .read_subcarrier(read_subcarrier_both),
    .element_valid({1'b1, element_valid}),
    .element_ready(element_ready_both),
    .element_i({14'd1500, element_i}),
    .element_q({-14'sd900, element_q}),
    .element_status({2'd0, element_status}),
    .record_valid(record_valid_both),
    .record_ready({1'b1, record_ready}),
    .record_data(record_data_both),
    .record_first(record_first_both),
    .record_last(record_last_both),
    .record_kind(record_kind_both),
    .record_slot_count(record_slot_count_both)
  );

  assign descriptor_ready = descriptor_ready_both[0];
  assign read_valid = read_valid_both[0];
  assign read_slot_count = read_slot_count_both[0];
  assign read_symbol = read_symbol_both[0];
  assign read_subcarrier = read_subcarrier_both[0];
  assign element_ready = element_ready_both[0];
  assign record_valid = record_valid_both[0];
  assign record_data = record_data_both[0];
  assign record_first = record_first_both[0];
  assign record_last = record_last_both[0];
  assign record_kind = record_kind_both[0];
  assign record_slot_count = record_slot_count_both[0];

endmodule
