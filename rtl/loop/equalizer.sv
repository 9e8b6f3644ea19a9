// Equalizer of one beam in loop_clk. Each candidate descriptor is held at
// the link while we fit its channel, read its 11 data symbols from the grid
// SRAM and equalize them with the phase-tracking loop, derive the SNR and LLR
// scale from the equalized values, and send its candidate record. An
// end-of-slot descriptor sends the slot's summary record instead. The channel
// fit and the scale run on an estimate engine that equalizer_bank may share
// between beams, so the beam keeps what it needs of the engine's results.
// The beam stays in the unit's file, next to the single-beam wrapper below.
/* verilator lint_off DECLFILENAME */
module equalizer_beam
/* verilator lint_on DECLFILENAME */
  import cetara_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // the channel fields are read by the engine
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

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
  output logic [31:0] record_slot_count,

  // estimate engine
  output logic        estimate_channel,
  output logic        estimate_scale,
  input  logic        estimate_done,
  input  logic [31:0] engine_slope_start,
  input  logic [31:0] engine_slope_step,
  input  logic [31:0] engine_loop_phase,
  input  logic [31:0] engine_loop_frequency,
  input  logic [39:0] engine_hypothesis_start,
  input  logic [39:0] engine_hypothesis_step,
  input  logic [39:0] engine_drift,
  input  logic [16:0] engine_gain,
  input  logic [12:0] engine_delay_report,
  input  logic [15:0] engine_metric_report,
  input  logic [15:0] engine_frequency_report,
  input  logic [15:0] engine_snr_report,
  input  logic [15:0] engine_mantissa,
  input  logic [5:0]  engine_shift,
  output logic [9:0]  count,
  output logic [25:0] first_sum,
  output logic [39:0] square_sum,
  output logic [31:0] final_frequency
);

  typedef enum logic [2:0] {IDLE, CHANNEL, TRACK, SCALE, SEND, FINISH} state_t;

  state_t state;
  logic   scale_done;
  logic   start_channel, start_track, start_scale, start_candidate, start_summary;
  logic   estimate_done_channel, estimate_done_scale, track_done, output_idle;

  // the search settings in the bundle are the combiner's
  /* verilator lint_off UNUSEDSIGNAL */
  slot_bundle_t bundle;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bundle = descriptor.bundle;
  assign descriptor_ready = state == FINISH && !reset;
  assign record_slot_count = bundle.slot_count;

  assign start_channel = state == IDLE && descriptor_valid && !descriptor.end_of_slot;
  assign start_summary = state == IDLE && descriptor_valid && descriptor.end_of_slot;
  assign start_track = estimate_done_channel;
  assign start_scale = state == TRACK && track_done;

  // Results of the engine. The loop start is taken by the first pass in the
  // cycle of estimate_done, and the rest is kept here because the engine may
  // serve the other beam before this candidate's record has left.
  logic [31:0] slope_start, slope_step;
  logic [39:0] drift;
  logic [16:0] gain;
  logic [12:0] delay_report;
  logic [15:0] metric_report, frequency_report, snr_report, mantissa;
  logic [5:0]  shift;

  assign estimate_channel = start_channel;
  assign estimate_scale = start_scale;
  assign estimate_done_channel = state == CHANNEL && estimate_done;
  assign estimate_done_scale = state == SCALE && estimate_done;

  always_ff @(posedge clk) begin
    if (estimate_done_channel) begin
      slope_start <= engine_slope_start;
      slope_step <= engine_slope_step;
      drift <= engine_drift;
      gain <= engine_gain;
      delay_report <= engine_delay_report;
      metric_report <= engine_metric_report;
    end
    if (estimate_done_scale) begin
      frequency_report <= engine_frequency_report;
      snr_report <= engine_snr_report;
      mantissa <= engine_mantissa;
      shift <= engine_shift;
    end
  end

  // first pass results
  logic [9:0]  corrected, uncorrectable, missing;
  logic        symbol_accepted;

  // LLR products of the second pass
  logic signed [17:0] output_a0, output_b0, output_a1, output_b1;
  logic signed [35:0] aux_p0, aux_p1;

  equalizer_aux_multiplier aux (
    .clk, .a0(output_a0), .b0(output_b0), .a1(output_a1), .b1(output_b1), .p0(aux_p0), .p1(aux_p1)
  );

  // buffer between the passes
  logic        buffer_write;
  logic [9:0]  buffer_write_address, buffer_read_address;
  logic [32:0] buffer_write_data, buffer_read_data;

  equalizer_buffer buffer (
    .clk, .write_enable(buffer_write), .write_address(buffer_write_address),
    .write_data(buffer_write_data), .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  equalizer_track track (
    .clk, .reset,
    .start(start_track),
    .slope_start, .slope_step, .loop_phase(engine_loop_phase), .loop_frequency(engine_loop_frequency),
    .hypothesis_start(engine_hypothesis_start), .hypothesis_step(engine_hypothesis_step), .drift, .gain,
    .gain_phase(bundle.loop_gain_phase), .gain_frequency(bundle.loop_gain_frequency),
    .element_valid, .element_ready, .element_i($signed(element_i)), .element_q($signed(element_q)),
    .element_status,
    .symbol_accepted,
    .buffer_write, .buffer_address(buffer_write_address), .buffer_data(buffer_write_data),
    .done(track_done), .count, .first_sum, .square_sum, .final_frequency,
    .corrected, .uncorrectable, .missing
  );

  // scrambling sequence, warmed up while the first pass runs
  logic       scrambler_ready, scrambler_advance;
  logic [1:0] scrambler_bits;

  equalizer_scrambler scrambler (
    .clk, .reset, .load(start_channel),
    .seed({descriptor.pilot_sequence, bundle.slot_number[27:0]}),
    .ready(scrambler_ready), .advance(scrambler_advance), .bits(scrambler_bits)
  );

  // slot totals for the summary
  logic [15:0] slot_corrected, slot_uncorrectable, slot_missing;
  logic [9:0]  erased;

  assign erased = uncorrectable + missing;

  function automatic logic [15:0] saturating_add(input logic [15:0] total, input logic [9:0] value);
    logic [16:0] sum;
    sum = 17'(total) + 17'(value);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  equalizer_output sender (
    .clk, .reset,
    .start_candidate, .start_summary, .idle(output_idle),
    .beam(bundle.beam), .slot_number(bundle.slot_number), .candidate_sequence(descriptor.pilot_sequence),
    .flags({erased != 10'd0, bundle.flags[FLAG_LOCK_LOST], bundle.flags[FLAG_CUT_SHORT]}),
    .delay(delay_report), .offset_bin(descriptor.offset_bin),
    .drift_index(descriptor.drift_index), .frequency_offset(frequency_report),
    .snr(snr_report), .metric(metric_report), .erased,
    .slot_count(bundle.slot_count), .anchor(bundle.anchor), .slot_flags(bundle.flags[3:0]),
    .candidates(descriptor.candidates), .corrected(slot_corrected),
    .uncorrectable(slot_uncorrectable), .missing(slot_missing), .floor(descriptor.floor),
    .mantissa, .shift,
    .buffer_address(buffer_read_address), .buffer_data(buffer_read_data),
    .scrambler_advance, .scrambler_bits,
    .aux_a0(output_a0), .aux_b0(output_b0), .aux_a1(output_a1), .aux_b1(output_b1),
    .aux_p0, .aux_p1,
    .record_valid, .record_ready, .record_data, .record_first, .record_last, .record_kind
  );

  assign start_candidate = state == SCALE && scale_done && scrambler_ready;

  // candidate sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      scale_done <= 1'b0;
      slot_corrected <= '0;
      slot_uncorrectable <= '0;
      slot_missing <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_channel) state <= CHANNEL;
          else if (start_summary) state <= SEND;
        end
        CHANNEL: if (estimate_done_channel) state <= TRACK;
        TRACK: begin
          scale_done <= 1'b0;
          if (track_done) state <= SCALE;
        end
        SCALE: begin
          if (estimate_done_scale) scale_done <= 1'b1;
          if (start_candidate) state <= SEND;
        end
        SEND: if (output_idle) state <= FINISH;
        FINISH: begin
          if (descriptor.end_of_slot) begin
            slot_corrected <= '0;
            slot_uncorrectable <= '0;
            slot_missing <= '0;
          end else begin
            slot_corrected <= saturating_add(slot_corrected, corrected);
            slot_uncorrectable <= saturating_add(slot_uncorrectable, uncorrectable);
            slot_missing <= saturating_add(slot_missing, missing);
          end
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // reads of the candidate's 11 symbols, at most two ahead of the first pass
  logic [3:0] requested, accepted;
  logic       slot_closed;
  logic       reading;

  assign read_slot_count = bundle.slot_count;
  assign read_symbol = requested;
  assign read_subcarrier = {1'b0, descriptor.pilot_sequence, 6'd0} + {4'd0, descriptor.pilot_sequence, 3'd0};
  assign read_valid = !reset && reading && slot_closed && requested != 4'd11 && requested - accepted < 4'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      slot_closed <= 1'b0;
    end else if (start_channel) begin
      reading <= 1'b1;
      slot_closed <= 1'b0;
      requested <= '0;
      accepted <= '0;
    end else begin
      if (reading && $signed(closed_slot_count - bundle.slot_count) >= 0) slot_closed <= 1'b1;
      if (read_valid && read_ready) requested <= requested + 4'd1;
      if (symbol_accepted) accepted <= accepted + 4'd1;
      if (track_done) reading <= 1'b0;
    end
  end

endmodule

// One beam with an engine of its own
module equalizer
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

  equalizer_bank #(.BEAMS(1)) bank (.*);

endmodule
