// Capture of one transceiver and the Doppler mixers of its two beams.
// The cap_clk domain trains the LVDS inputs, tags slot boundaries and writes
// samples into an asynchronous FIFO. In dsp_clk the supervisor watches the
// transceiver clock and lock and resets the cap_clk domain when it is lost,
// the reader sorts samples by beam and handles each slot's first sample, and
// one mixer with an NCO per beam feeds the demodulator.
// The common cells take the resets asynchronously and our own logic synchronously.
/* verilator lint_off SYNCASYNCNET */
module capture_side
  import cetara_pkg::*;
#(
  parameter logic [1:0] BEAM_BASE = 2'd0,
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 256,
  parameter int CHECK_CYCLES = 4096,
  parameter int VERIFY_CYCLES = 1024,
  parameter int LOOKUP_CYCLES = 4
) (
  // transceiver pins
  input  logic                   cap_clk,
  input  logic                   lvds_frame,
  input  logic [11:0]            lvds_data,

  // resets: capture_reset is asynchronous, the others are synchronous to dsp_clk
  input  logic                   dsp_clk,
  input  logic                   capture_reset,
  input  logic                   monitor_reset,
  input  logic                   datapath_reset,

  // slot timing
  input  logic [31:0]            slot_count,
  input  logic                   strobe_fault,

  // settings, taken when training starts
  input  logic [11:0]            sample_offset,
  input  logic [23:0]            training_pattern,

  // training pattern words through the transceiver SPI master
  output logic                   pattern_request,
  output logic                   pattern_on,
  input  logic                   pattern_sent,

  // status
  output logic                   locked,
  output logic                   training,
  output logic                   clock_ok,
  output logic                   frame_ok,
  output logic                   overflow,
  output logic [11:0]            clock_count,
  output logic [6:0]             chosen_tap,
  output logic [6:0]             edge_first,
  output logic [6:0]             edge_last,
  output logic [3:0]             edge_pairs,
  output logic [7:0]             attempts,
  output logic [15:0]            frame_errors,
  output logic                   lock_lost,
  output logic [15:0]            lock_losses,
  input  logic                   lock_losses_clear,

  // parameter set lookup, one port per beam
  output logic [1:0][31:0]       query_slot,
  input  beam_params_t [1:0]     query_params,
  input  logic [1:0][31:0]       query_slot_offset,
  input  logic [1:0][31:0]       query_effective_slot,

  // to the demodulator
  output logic [1:0]             out_valid,
  output logic [1:0]             out_first,
  output logic [1:0]             out_abort,
  output logic [1:0][13:0]       out_i,
  output logic [1:0][13:0]       out_q,
  output slot_bundle_t [1:0]     out_bundle
);
  // dsp_clk reset copies
  logic [1:0] monitor_resets;
  logic [2:0] datapath_resets;

  reset_fanout #(.COPIES(2)) monitor_fanout (.clk(dsp_clk), .reset_in(monitor_reset), .reset_out(monitor_resets));
  reset_fanout #(.COPIES(3)) datapath_fanout (.clk(dsp_clk), .reset_in(datapath_reset), .reset_out(datapath_resets));

  // cap_clk resets
  logic supervisor_reset_request, cap_reset_in, cap_reset, count_reset;

  assign cap_reset_in = capture_reset | supervisor_reset_request;

  reset_sync cap_reset_sync (.clk(cap_clk), .reset_in(cap_reset_in), .reset_out(cap_reset));
  reset_sync count_reset_sync (.clk(cap_clk), .reset_in(monitor_reset), .reset_out(count_reset));

  // pins
  logic [12:0] rise, fall;
  logic        delay_load_n, delay_move, delay_direction;

  capture_pins #(.PAIRS(13)) pins (
    .cap_clk(cap_clk),
    .pad({lvds_frame, lvds_data}),
    .delay_load_n(delay_load_n),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .rise(rise),
    .fall(fall)
  );

  // training pattern handshake and settings held for the cap_clk side
  logic        pattern_start, pattern_done, pattern_on_cap, ack_request;
  logic        supervisor_up, supervisor_training;
  logic [11:0] held_sample_offset;
  logic [23:0] held_pattern;

  // unused outputs of the common cells are left open
  /* verilator lint_off PINCONNECTEMPTY */
  handshake_4phase pattern_handshake (
    .req_clk(cap_clk),
    .req_reset(cap_reset),
    .req_start(pattern_start),
    .req_done(pattern_done),
    .req_busy(),
    .ack_clk(dsp_clk),
    .ack_reset(monitor_resets[0]),
    .ack_request(ack_request),
    .ack_ready(pattern_sent & pattern_request)
  );

  logic pattern_on_dsp;

  sync_bits #(.WIDTH(1)) pattern_on_sync (.clk(dsp_clk), .d(pattern_on_cap), .q(pattern_on_dsp));

  // A request is only shown while the cap_clk side runs, because one raised by its reset
  // may carry a stale command until that side has seen a clock edge.
  assign pattern_request = ack_request & ~supervisor_reset_request;
  assign pattern_on = pattern_on_dsp & pattern_request;

  always_ff @(posedge dsp_clk) begin
    if (pattern_request && pattern_sent && pattern_on) begin
      held_sample_offset <= sample_offset;
      held_pattern <= training_pattern;
    end
  end

  // training and lock
  logic        cap_locked, cap_frame_ok;
  logic [11:0] cap_sample_offset;
  logic        sample_beam;
  logic [11:0] sample_i, sample_q;
  logic [15:0] cap_frame_errors;
  logic [6:0]  cap_chosen_tap, cap_edge_first, cap_edge_last;
  logic [3:0]  cap_edge_pairs;
  logic [7:0]  cap_attempts;

  capture_training #(
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .OBSERVE_CYCLES(OBSERVE_CYCLES),
    .CHECK_CYCLES(CHECK_CYCLES),
    .VERIFY_CYCLES(VERIFY_CYCLES)
  ) trainer (
    .clk(cap_clk),
    .reset(cap_reset),
    .rise(rise),
    .fall(fall),
    .delay_load_n(delay_load_n),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .pattern_start(pattern_start),
    .pattern_on(pattern_on_cap),
    .pattern_done(pattern_done),
    .held_sample_offset(held_sample_offset),
    .held_pattern(held_pattern),
    .locked(cap_locked),
    .frame_ok(cap_frame_ok),
    .sample_offset(cap_sample_offset),
    .sample_beam(sample_beam),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .frame_errors(cap_frame_errors),
    .chosen_tap(cap_chosen_tap),
    .edge_first(cap_edge_first),
    .edge_last(cap_edge_last),
    .edge_pairs(cap_edge_pairs),
    .attempts(cap_attempts)
  );

  // Only the low byte of the slot count crosses into cap_clk, and the reader puts the
  // upper bits back from the live count. A tag is read within microseconds, far less
  // than the 256 slots the byte covers.
  logic [7:0] cap_slot_count;

  gray_sync #(.WIDTH(8)) slot_count_sync (
    .src_clk(dsp_clk),
    .src_reset(monitor_resets[0]),
    .src_count(slot_count[7:0]),
    .dst_clk(cap_clk),
    .dst_reset(cap_reset),
    .dst_count(cap_slot_count)
  );

  // tagging and FIFO writes
  logic        write_sample_valid, write_sample_ready, write_tag_valid, write_tag_ready;
  logic [25:0] write_sample_data;
  logic [40:0] write_tag_data;
  logic        cap_overflow;

  capture_tagger tagger (
    .clk(cap_clk),
    .reset(cap_reset),
    .locked(cap_locked),
    .sample_offset(cap_sample_offset),
    .sample_beam(sample_beam),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .slot_count(cap_slot_count),
    .sample_valid(write_sample_valid),
    .sample_ready(write_sample_ready),
    .sample_data(write_sample_data),
    .tag_valid(write_tag_valid),
    .tag_ready(write_tag_ready),
    .tag_data(write_tag_data),
    .overflow(cap_overflow)
  );

  logic        read_sample_valid, read_sample_ready, read_tag_valid, read_tag_ready;
  logic [25:0] read_sample_data;
  logic [40:0] read_tag_data;

  async_fifo #(.WIDTH(26), .DEPTH_LOG2(5)) sample_fifo (
    .wr_clk(cap_clk),
    .wr_reset(cap_reset),
    .wr_valid(write_sample_valid),
    .wr_ready(write_sample_ready),
    .wr_data(write_sample_data),
    .wr_used(),
    .rd_clk(dsp_clk),
    .rd_reset(datapath_resets[0]),
    .rd_valid(read_sample_valid),
    .rd_ready(read_sample_ready),
    .rd_data(read_sample_data)
  );

  async_fifo #(.WIDTH(41), .DEPTH_LOG2(2)) tag_fifo (
    .wr_clk(cap_clk),
    .wr_reset(cap_reset),
    .wr_valid(write_tag_valid),
    .wr_ready(write_tag_ready),
    .wr_data(write_tag_data),
    .wr_used(),
    .rd_clk(dsp_clk),
    .rd_reset(datapath_resets[0]),
    .rd_valid(read_tag_valid),
    .rd_ready(read_tag_ready),
    .rd_data(read_tag_data)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // clock monitor count, free running in cap_clk
  logic [11:0] cap_cycles, dsp_cycles;

  always_ff @(posedge cap_clk) begin
    if (count_reset) cap_cycles <= '0;
    else cap_cycles <= cap_cycles + 1'b1;
  end

  gray_sync #(.WIDTH(12)) cycle_sync (
    .src_clk(cap_clk),
    .src_reset(count_reset),
    .src_count(cap_cycles),
    .dst_clk(dsp_clk),
    .dst_reset(monitor_resets[0]),
    .dst_count(dsp_cycles)
  );

  // status into dsp_clk
  // Without a transceiver clock the cap_clk flops never leave their power-up state, so
  // their status is masked while that side is held in reset.
  logic locked_dsp, frame_ok_dsp, overflow_dsp;
  logic [6:0] chosen_tap_dsp, edge_first_dsp, edge_last_dsp;
  logic [3:0] edge_pairs_dsp;

  // The trainer's frame_ok is a compare of its clean-cycle count, whose
  // glitches would reach dsp_clk as short frame-good pulses, so it crosses
  // from a flop of its own.
  logic cap_frame_ok_held;

  always_ff @(posedge cap_clk) cap_frame_ok_held <= cap_frame_ok;

  sync_bits #(.WIDTH(3)) status_sync (
    .clk(dsp_clk),
    .d({cap_locked, cap_frame_ok_held, cap_overflow}),
    .q({locked_dsp, frame_ok_dsp, overflow_dsp})
  );

  // training results only change while the cap_clk side trains; read them while locked
  sync_bits #(.WIDTH(25)) result_sync (
    .clk(dsp_clk),
    .d({cap_chosen_tap, cap_edge_first, cap_edge_last, cap_edge_pairs}),
    .q({chosen_tap_dsp, edge_first_dsp, edge_last_dsp, edge_pairs_dsp})
  );

  assign frame_ok = frame_ok_dsp & ~supervisor_reset_request;
  assign overflow = overflow_dsp & ~supervisor_reset_request;
  assign chosen_tap = supervisor_up ? chosen_tap_dsp : '0;
  assign edge_first = supervisor_up ? edge_first_dsp : '0;
  assign edge_last = supervisor_up ? edge_last_dsp : '0;
  assign edge_pairs = supervisor_up ? edge_pairs_dsp : '0;

  gray_sync #(.WIDTH(8)) attempts_sync (
    .src_clk(cap_clk),
    .src_reset(cap_reset),
    .src_count(cap_attempts),
    .dst_clk(dsp_clk),
    .dst_reset(monitor_resets[0]),
    .dst_count(attempts)
  );

  gray_sync #(.WIDTH(16)) frame_error_sync (
    .src_clk(cap_clk),
    .src_reset(cap_reset),
    .src_count(cap_frame_errors),
    .dst_clk(dsp_clk),
    .dst_reset(monitor_resets[0]),
    .dst_count(frame_errors)
  );

  logic capture_hold;

  reset_sync hold_sync (.clk(dsp_clk), .reset_in(capture_reset), .reset_out(capture_hold));

  capture_supervisor supervisor (
    .clk(dsp_clk),
    .reset(monitor_resets[1]),
    .hold(capture_hold),
    .clock_count(dsp_cycles),
    .capture_locked(locked_dsp),
    .capture_reset(supervisor_reset_request),
    .capture_up(supervisor_up),
    .training(supervisor_training),
    .clock_ok(clock_ok),
    .window_count(clock_count),
    .lock_lost(lock_lost),
    .lock_losses(lock_losses),
    .lock_losses_clear(lock_losses_clear)
  );

  assign locked = supervisor_up;
  assign training = supervisor_training;

  // reader and mixers
  logic [1:0]         mix_valid, mix_first, mix_abort, mix_load;
  logic signed [47:0] mix_frequency;
  logic signed [31:0] mix_ramp;
  logic signed [11:0] mix_i, mix_q;
  slot_bundle_t [1:0] reader_bundle;

  capture_reader #(
    .BEAM_BASE(BEAM_BASE),
    .LOOKUP_CYCLES(LOOKUP_CYCLES)
  ) reader (
    .clk(dsp_clk),
    .reset(datapath_resets[1]),
    .capture_up(supervisor_up),
    .strobe_fault(strobe_fault),
    .slot_count(slot_count),
    .sample_valid(read_sample_valid),
    .sample_ready(read_sample_ready),
    .sample_data(read_sample_data),
    .tag_valid(read_tag_valid),
    .tag_ready(read_tag_ready),
    .tag_data(read_tag_data),
    .query_slot(query_slot),
    .query_params(query_params),
    .query_slot_offset(query_slot_offset),
    .query_effective_slot(query_effective_slot),
    .mix_valid(mix_valid),
    .mix_first(mix_first),
    .mix_abort(mix_abort),
    .mix_load(mix_load),
    .mix_frequency(mix_frequency),
    .mix_ramp(mix_ramp),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .bundle(reader_bundle)
  );

  logic               mixed_valid, mixed_beam, mixed_first;
  logic [1:0]         mixed_abort;
  logic signed [13:0] mixed_i, mixed_q;

  doppler_mixer mixer (
    .clk(dsp_clk),
    .reset(datapath_resets[2]),
    .in_valid(|mix_valid),
    .in_beam(mix_valid[1]),
    .in_first(|mix_first),
    .in_abort(mix_abort),
    .in_load(|mix_load),
    .in_frequency(mix_frequency),
    .in_ramp(mix_ramp),
    .in_i(mix_i),
    .in_q(mix_q),
    .out_valid(mixed_valid),
    .out_beam(mixed_beam),
    .out_first(mixed_first),
    .out_abort(mixed_abort),
    .out_i(mixed_i),
    .out_q(mixed_q)
  );

  // Both beams see the shared output and take it with their own valid. The incoming
  // datapath_reset gates them as well, because the copies follow it a cycle late.
  logic mixed_valid_beam, mixed_first_beam;

  assign mixed_valid_beam = mixed_valid & ~datapath_reset;
  assign mixed_first_beam = mixed_first & ~datapath_reset;
  assign out_valid = {mixed_valid_beam & mixed_beam, mixed_valid_beam & ~mixed_beam};
  assign out_first = {mixed_first_beam & mixed_beam, mixed_first_beam & ~mixed_beam};
  assign out_abort = mixed_abort & {2{~datapath_reset}};
  assign out_i = {2{mixed_i}};
  assign out_q = {2{mixed_q}};

  // The reader updates a beam's bundle as the first sample enters the mixer, so it
  // is stable from before out_first until the next slot enters.
  assign out_bundle = reader_bundle;
endmodule
/* verilator lint_on SYNCASYNCNET */
