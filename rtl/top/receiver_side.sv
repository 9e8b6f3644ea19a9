// One transceiver's half of the receiver: capture, demodulator, pilot transform,
// two combiners, the grid SRAM and two equalizers. The two halves are identical
// apart from their beam numbers and share only the register block, the slot
// timer and the framer.
module receiver_side
  import cetara_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic                  dsp_clk,
  input  logic                  loop_clk,
  input  logic                  sram_clk,

  // resets, each released synchronously to its own clock
  input  logic                  capture_reset,
  input  logic                  monitor_reset,
  input  logic                  dsp_reset,
  input  logic                  loop_reset,
  input  logic                  sram_reset,

  // transceiver
  input  logic                  xcvr_clock,
  input  logic                  xcvr_frame,
  input  logic [11:0]           xcvr_data,

  // slot timing and parameter sets
  input  logic [31:0]           slot_count,
  input  logic                  strobe_fault,
  output logic [1:0][31:0]      query_slot,
  input  beam_params_t [1:0]    query_params,
  input  logic [1:0][31:0]      query_slot_offset,
  input  logic [1:0][31:0]      query_effective_slot,

  // transceiver SPI master handshake
  output logic                  pattern_request,
  output logic                  pattern_on,
  input  logic                  pattern_sent,

  // register windows
  input  logic                  capture_reg_write,
  input  logic                  capture_reg_read,
  input  logic                  capture_reg_taken,
  input  logic                  sram_reg_write,
  input  logic                  sram_reg_read,
  input  logic [5:0]            reg_address,
  input  logic [31:0]           reg_write_data,
  output logic [31:0]           capture_reg_read_data,
  output logic [31:0]           sram_reg_read_data,

  // status
  output logic                  locked,
  output logic                  training,
  output logic                  lock_lost,

  // records to the framer
  output logic [1:0]            record_valid,
  input  logic [1:0]            record_ready,
  output logic [1:0][7:0]       record_data,
  output logic [1:0]            record_first,
  output logic [1:0]            record_last,
  output logic [1:0]            record_kind,
  output logic [1:0][31:0]      record_slot_count,

  // grid SRAM pins
  output logic                  sram_clock,
  input  logic                  sram_clock_feedback,
  output logic [18:0]           sram_address,
  inout  wire  [35:0]           sram_data,
  output logic                  sram_we_n,
  output logic                  sram_ce_n,
  output logic                  sram_adv_ld,
  output logic                  sram_oe_n
);

  // demodulator outputs
  logic                pilot_valid, pilot_beam, pilot_bundle_valid;
  logic [1:0]          pilot_index;
  logic [9:0]          pilot_subcarrier;
  logic signed [13:0]  pilot_i, pilot_q;
  slot_bundle_t        pilot_bundle;
  logic                data_valid, data_ready, data_beam;
  logic [31:0]         data_slot_count;
  logic [3:0]          data_symbol;
  logic [9:0]          data_subcarrier;
  logic signed [13:0]  data_i, data_q;
  logic                close_valid, close_ready, close_beam;
  logic [31:0]         close_slot_count;
  logic [10:0]         close_written;
  logic [7:0]          close_flags;
  logic [15:0]         close_samples;


  // capture and Doppler mixers
  logic [11:0]          sample_offset;
  logic [23:0]          training_pattern;
  logic                 clock_ok, frame_ok, overflow;
  logic [11:0]          clock_count;
  logic [6:0]           chosen_tap, edge_first, edge_last;
  logic [3:0]           edge_pairs;
  logic [7:0]           attempts;
  logic [15:0]          frame_errors, lock_losses;
  logic                 lock_losses_clear;
  logic [15:0]          dropped_elements;
  logic [7:0]           demod_overruns;
  logic                 transform_overflow;
  logic [1:0]           link_dropped, combiner_overrun;
  logic [1:0]           mixed_valid, mixed_first, mixed_abort;
  logic [1:0][13:0]     mixed_i, mixed_q;
  slot_bundle_t [1:0]   mixed_bundle;

  capture_side #(.BEAM_BASE({SIDE, 1'b0})) capture (
    .cap_clk(xcvr_clock),
    .lvds_frame(xcvr_frame),
    .lvds_data(xcvr_data),
    .dsp_clk(dsp_clk),
    .capture_reset(capture_reset),
    .monitor_reset(monitor_reset),
    .datapath_reset(dsp_reset),
    .slot_count(slot_count),
    .strobe_fault(strobe_fault),
    .sample_offset(sample_offset),
    .training_pattern(training_pattern),
    .pattern_request(pattern_request),
    .pattern_on(pattern_on),
    .pattern_sent(pattern_sent),
    .locked(locked),
    .training(training),
    .clock_ok(clock_ok),
    .frame_ok(frame_ok),
    .overflow(overflow),
    .clock_count(clock_count),
    .chosen_tap(chosen_tap),
    .edge_first(edge_first),
    .edge_last(edge_last),
    .edge_pairs(edge_pairs),
    .attempts(attempts),
    .frame_errors(frame_errors),
    .lock_lost(lock_lost),
    .lock_losses(lock_losses),
    .lock_losses_clear(lock_losses_clear),
    .query_slot(query_slot),
    .query_params(query_params),
    .query_slot_offset(query_slot_offset),
    .query_effective_slot(query_effective_slot),
    .out_valid(mixed_valid),
    .out_first(mixed_first),
    .out_abort(mixed_abort),
    .out_i(mixed_i),
    .out_q(mixed_q),
    .out_bundle(mixed_bundle)
  );

  capture_registers capture_window (
    .clk(dsp_clk),
    .reset(monitor_reset),
    .reg_write(capture_reg_write),
    .reg_read(capture_reg_read),
    .reg_taken(capture_reg_taken),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(capture_reg_read_data),
    .sample_offset(sample_offset),
    .training_pattern(training_pattern),
    .locked(locked),
    .training(training),
    .clock_ok(clock_ok),
    .frame_ok(frame_ok),
    .overflow(overflow),
    .clock_count(clock_count),
    .chosen_tap(chosen_tap),
    .edge_first(edge_first),
    .edge_last(edge_last),
    .edge_pairs(edge_pairs),
    .attempts(attempts),
    .frame_errors(frame_errors),
    .lock_losses(lock_losses),
    .lock_losses_clear(lock_losses_clear),
    .dropped_elements(dropped_elements),
    .demod_overruns(demod_overruns),
    .transform_overflow(transform_overflow),
    .combiner_overrun(combiner_overrun),
    .link_dropped(link_dropped),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_beam(close_beam),
    .close_flags(close_flags),
    .close_samples(close_samples)
  );

  // OFDM demodulator
  ofdm_demod demodulator (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .in_valid(mixed_valid),
    .in_first(mixed_first),
    .in_abort(mixed_abort),
    .in_i(mixed_i),
    .in_q(mixed_q),
    .in_bundle(mixed_bundle),
    .pilot_valid(pilot_valid),
    .pilot_beam(pilot_beam),
    .pilot_index(pilot_index),
    .pilot_subcarrier(pilot_subcarrier),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .pilot_bundle_valid(pilot_bundle_valid),
    .pilot_bundle(pilot_bundle),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data_beam(data_beam),
    .data_slot_count(data_slot_count),
    .data_symbol(data_symbol),
    .data_subcarrier(data_subcarrier),
    .data_i(data_i),
    .data_q(data_q),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_beam(close_beam),
    .close_slot_count(close_slot_count),
    .close_written(close_written),
    .close_flags(close_flags),
    .close_samples(close_samples),
    .dropped_elements(dropped_elements),
    .overruns(demod_overruns)
  );

  // pilot delay transform
  logic               value_valid, value_beam;
  logic [2:0]         value_sequence;
  logic [1:0]         value_pilot;
  logic [5:0]         value_bin;
  delay_value_t       delay_value;
  logic               floor_valid, floor_beam;
  logic [2:0]         floor_sequence;
  // the combiner counts floors per sequence and needs no pilot index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         floor_pilot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]        floor_value;
  logic               pilot_close_valid, pilot_close_beam;
  logic [2:0]         pilot_close_present;
  slot_bundle_t       pilot_close_bundle;

  pilot_transform transform (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .bin_valid(pilot_valid),
    .bin_beam(pilot_beam),
    .bin_pilot(pilot_index),
    .bin_subcarrier(pilot_subcarrier),
    .bin_i(pilot_i),
    .bin_q(pilot_q),
    .bundle_valid(pilot_bundle_valid),
    .bundle(pilot_bundle),
    .value_valid(value_valid),
    .value_beam(value_beam),
    .value_sequence(value_sequence),
    .value_pilot(value_pilot),
    .value_bin(value_bin),
    .delay_value(delay_value),
    .floor_valid(floor_valid),
    .floor_beam(floor_beam),
    .floor_sequence(floor_sequence),
    .floor_pilot(floor_pilot),
    .floor_value(floor_value),
    .close_valid(pilot_close_valid),
    .close_beam(pilot_close_beam),
    .close_present(pilot_close_present),
    .close_bundle(pilot_close_bundle),
    .overrun(transform_overflow)
  );

  // glue reset copy
  logic glue_reset;

  reset_fanout #(.COPIES(1)) reset_tree (
    .clk(dsp_clk),
    .reset_in(dsp_reset),
    .reset_out(glue_reset)
  );

  // A slot's cut-short and lock-lost flags are known only when it ends, after
  // its bundle has left with pilot 0. The demodulator's close mark comes
  // before the transform's close of a cut slot, so the flags are merged there.
  // The marks are kept by beam and slot parity, because the next slot of the
  // beam can close in the demodulator before the transform closes this one.
  // The low 16 bits of the count tell apart every slot that can be in flight.
  logic [3:0][15:0] ended_slot;
  logic [3:0][1:0]  ended_flags;
  logic [1:0]       ended_write, ended_read;
  slot_bundle_t     merged_bundle;

  assign ended_write = {close_beam, close_slot_count[0]};
  assign ended_read = {pilot_close_beam, pilot_close_bundle.slot_count[0]};

  always_ff @(posedge dsp_clk) begin
    if (glue_reset) begin
      ended_slot <= '0;
      ended_flags <= '0;
    end else if (close_valid && close_ready) begin
      ended_slot[ended_write] <= close_slot_count[15:0];
      ended_flags[ended_write] <= close_flags[1:0];
    end
  end

  always_comb begin
    merged_bundle = pilot_close_bundle;
    if (ended_slot[ended_read] == pilot_close_bundle.slot_count[15:0])
      merged_bundle.flags[1:0] = pilot_close_bundle.flags[1:0] | ended_flags[ended_read];
  end

  // The merged close is registered before the combiners take their close
  // decision from it. Values and floors get the same register, so the three
  // streams keep their order to the cycle.
  logic               search_value_valid, search_value_beam;
  logic [2:0]         search_value_sequence;
  logic [1:0]         search_value_pilot;
  logic [5:0]         search_value_bin;
  delay_value_t       search_delay_value;
  logic               search_floor_valid, search_floor_beam;
  logic [2:0]         search_floor_sequence;
  logic [47:0]        search_floor_value;
  logic               search_close_valid, search_close_beam;
  logic [2:0]         search_close_present;
  slot_bundle_t       search_close_bundle;

  always_ff @(posedge dsp_clk) begin
    search_value_valid <= value_valid;
    search_value_beam <= value_beam;
    search_value_sequence <= value_sequence;
    search_value_pilot <= value_pilot;
    search_value_bin <= value_bin;
    search_delay_value <= delay_value;

    search_floor_valid <= floor_valid;
    search_floor_beam <= floor_beam;
    search_floor_sequence <= floor_sequence;
    search_floor_value <= floor_value;

    search_close_valid <= pilot_close_valid;
    search_close_beam <= pilot_close_beam;
    search_close_present <= pilot_close_present;
    search_close_bundle <= merged_bundle;

    if (glue_reset) begin
      search_value_valid <= 1'b0;
      search_floor_valid <= 1'b0;
      search_close_valid <= 1'b0;
    end
  end

  // per beam: combiner and descriptor link
  logic [1:0]         candidate_valid, candidate_ready;
  descriptor_t [1:0]  candidate;
  logic [1:0]         received_valid, received_ready;
  descriptor_t [1:0]  received;
  logic [1:0][31:0]   closed_slot_count;
  logic [1:0]         read_valid, read_ready;
  logic [1:0][31:0]   read_slot_count;
  logic [1:0][3:0]    read_symbol;
  logic [1:0][9:0]    read_subcarrier;
  logic [1:0]         element_valid, element_ready;
  logic [1:0][13:0]   element_i, element_q;
  logic [1:0][1:0]    element_status;

  for (genvar beam = 0; beam < 2; beam++) begin : beams
    combiner #(.BEAM(beam[0])) search (
      .clk(dsp_clk),
      .reset(dsp_reset),
      .value_valid(search_value_valid),
      .value_beam(search_value_beam),
      .value_sequence(search_value_sequence),
      .value_pilot(search_value_pilot),
      .value_bin(search_value_bin),
      .delay_value(search_delay_value),
      .floor_valid(search_floor_valid),
      .floor_beam(search_floor_beam),
      .floor_sequence(search_floor_sequence),
      .floor_value(search_floor_value),
      .close_valid(search_close_valid),
      .close_beam(search_close_beam),
      .close_present(search_close_present),
      .close_bundle(search_close_bundle),
      .descriptor_valid(candidate_valid[beam]),
      .descriptor_ready(candidate_ready[beam]),
      .descriptor(candidate[beam]),
      .overrun(combiner_overrun[beam])
    );

    descriptor_link link (
      .dsp_clk(dsp_clk),
      .dsp_reset(dsp_reset),
      .descriptor_valid(candidate_valid[beam]),
      .descriptor_ready(candidate_ready[beam]),
      .descriptor(candidate[beam]),
      .dropped(link_dropped[beam]),
      .loop_clk(loop_clk),
      .loop_reset(loop_reset),
      .received_valid(received_valid[beam]),
      .received_ready(received_ready[beam]),
      .received(received[beam])
    );
  end

  // equalizers of both beams around one estimate engine
  equalizer_bank #(.BEAMS(2)) equalize (
    .clk(loop_clk),
    .reset(loop_reset),
    .descriptor_valid(received_valid),
    .descriptor_ready(received_ready),
    .descriptor(received),
    .closed_slot_count(closed_slot_count),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_slot_count(read_slot_count),
    .read_symbol(read_symbol),
    .read_subcarrier(read_subcarrier),
    .element_valid(element_valid),
    .element_ready(element_ready),
    .element_i(element_i),
    .element_q(element_q),
    .element_status(element_status),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_first(record_first),
    .record_last(record_last),
    .record_kind(record_kind),
    .record_slot_count(record_slot_count)
  );

  // grid SRAM
  grid_sram_side grid (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .register_reset(monitor_reset),
    .write_valid(data_valid),
    .write_ready(data_ready),
    .write_beam(data_beam),
    .write_slot_count(data_slot_count),
    .write_symbol(data_symbol),
    .write_subcarrier(data_subcarrier),
    .write_i(data_i),
    .write_q(data_q),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_beam(close_beam),
    .close_slot_count(close_slot_count),
    .close_written(close_written),
    .reg_write(sram_reg_write),
    .reg_read(sram_reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(sram_reg_read_data),
    .sram_clk(sram_clk),
    .sram_reset(sram_reset),
    .loop_clk(loop_clk),
    .loop_reset(loop_reset),
    .closed_slot_count(closed_slot_count),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_slot_count(read_slot_count),
    .read_symbol(read_symbol),
    .read_subcarrier(read_subcarrier),
    .element_valid(element_valid),
    .element_ready(element_ready),
    .element_i(element_i),
    .element_q(element_q),
    .element_status(element_status),
    .sram_clock(sram_clock),
    .sram_clock_feedback(sram_clock_feedback),
    .sram_address(sram_address),
    .sram_data(sram_data),
    .sram_we_n(sram_we_n),
    .sram_ce_n(sram_ce_n),
    .sram_adv_ld(sram_adv_ld),
    .sram_oe_n(sram_oe_n)
  );

endmodule
