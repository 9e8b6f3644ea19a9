// Equalizers of several beams around one estimate engine. The channel fit and
// the scale of a candidate take about 700 of its 2,450 loop cycles, so one
// engine serves the beams in turn, a whole job at a time, in rotating order.
// A beam waits at most for the jobs of the other beams that came first.
module equalizer_bank
  import cetara_pkg::*;
#(
  parameter int BEAMS = 2
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [BEAMS-1:0]             descriptor_valid,
  output logic [BEAMS-1:0]             descriptor_ready,
  input  descriptor_t [BEAMS-1:0]      descriptor,

  input  logic [BEAMS-1:0][31:0]       closed_slot_count,
  output logic [BEAMS-1:0]             read_valid,
  input  logic [BEAMS-1:0]             read_ready,
  output logic [BEAMS-1:0][31:0]       read_slot_count,
  output logic [BEAMS-1:0][3:0]        read_symbol,
  output logic [BEAMS-1:0][9:0]        read_subcarrier,

  input  logic [BEAMS-1:0]             element_valid,
  output logic [BEAMS-1:0]             element_ready,
  input  logic [BEAMS-1:0][13:0]       element_i,
  input  logic [BEAMS-1:0][13:0]       element_q,
  input  logic [BEAMS-1:0][1:0]        element_status,

  output logic [BEAMS-1:0]             record_valid,
  input  logic [BEAMS-1:0]             record_ready,
  output logic [BEAMS-1:0][7:0]        record_data,
  output logic [BEAMS-1:0]             record_first,
  output logic [BEAMS-1:0]             record_last,
  output logic [BEAMS-1:0]             record_kind,
  output logic [BEAMS-1:0][31:0]       record_slot_count
);

  localparam int OWNER_BITS = BEAMS > 1 ? $clog2(BEAMS) : 1;

  // reset copies: one per beam, the engine and the arbiter
  logic [BEAMS+1:0] resets;
  logic             engine_reset, arbiter_reset;

  reset_fanout #(.COPIES(BEAMS + 2)) reset_tree (.clk, .reset_in(reset), .reset_out(resets));

  assign engine_reset = resets[BEAMS];
  assign arbiter_reset = resets[BEAMS+1];

  // The copies follow the reset input a cycle late, so the handshakes are also
  // held quiet by the input itself.
  logic [BEAMS-1:0] beam_descriptor_ready, beam_read_valid, beam_element_ready, beam_record_valid;

  assign descriptor_ready = beam_descriptor_ready & {BEAMS{!reset}};
  assign read_valid = beam_read_valid & {BEAMS{!reset}};
  assign element_ready = beam_element_ready & {BEAMS{!reset}};
  assign record_valid = beam_record_valid & {BEAMS{!reset}};

  // engine results, seen by every beam
  logic        engine_done;
  logic [31:0] slope_start, slope_step, loop_phase, loop_frequency;
  logic [39:0] hypothesis_start, hypothesis_step, drift;
  logic [16:0] gain;
  logic [12:0] delay_report;
  logic [15:0] metric_report, frequency_report, snr_report, mantissa;
  logic [5:0]  shift;

  // beams
  logic [BEAMS-1:0]       channel_request, scale_request, estimate_done;
  logic [BEAMS-1:0][9:0]  count;
  logic [BEAMS-1:0][25:0] first_sum;
  logic [BEAMS-1:0][39:0] square_sum;
  logic [BEAMS-1:0][31:0] final_frequency;
  logic [OWNER_BITS-1:0]  owner;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : beams
    assign estimate_done[beam] = engine_done && owner == OWNER_BITS'(beam);

    equalizer_beam equalize (
      .clk, .reset(resets[beam]),
      .descriptor_valid(descriptor_valid[beam]),
      .descriptor_ready(beam_descriptor_ready[beam]),
      .descriptor(descriptor[beam]),
      .closed_slot_count(closed_slot_count[beam]),
      .read_valid(beam_read_valid[beam]),
      .read_ready(read_ready[beam]),
      .read_slot_count(read_slot_count[beam]),
      .read_symbol(read_symbol[beam]),
      .read_subcarrier(read_subcarrier[beam]),
      .element_valid(element_valid[beam]),
      .element_ready(beam_element_ready[beam]),
      .element_i(element_i[beam]),
      .element_q(element_q[beam]),
      .element_status(element_status[beam]),
      .record_valid(beam_record_valid[beam]),
      .record_ready(record_ready[beam]),
      .record_data(record_data[beam]),
      .record_first(record_first[beam]),
      .record_last(record_last[beam]),
      .record_kind(record_kind[beam]),
      .record_slot_count(record_slot_count[beam]),
      .estimate_channel(channel_request[beam]),
      .estimate_scale(scale_request[beam]),
      .estimate_done(estimate_done[beam]),
      .engine_slope_start(slope_start),
      .engine_slope_step(slope_step),
      .engine_loop_phase(loop_phase),
      .engine_loop_frequency(loop_frequency),
      .engine_hypothesis_start(hypothesis_start),
      .engine_hypothesis_step(hypothesis_step),
      .engine_drift(drift),
      .engine_gain(gain),
      .engine_delay_report(delay_report),
      .engine_metric_report(metric_report),
      .engine_frequency_report(frequency_report),
      .engine_snr_report(snr_report),
      .engine_mantissa(mantissa),
      .engine_shift(shift),
      .count(count[beam]),
      .first_sum(first_sum[beam]),
      .square_sum(square_sum[beam]),
      .final_frequency(final_frequency[beam])
    );
  end

  // job arbitration
  logic [BEAMS-1:0]      channel_pending, scale_pending;
  logic                  busy, issue_channel, issue_scale;
  logic [OWNER_BITS-1:0] chosen;
  logic                  found;
  logic [BEAMS-1:0]      granted;

  assign granted = !busy && found ? BEAMS'(1) << chosen : '0;

  always_comb begin
    chosen = owner;
    found = 1'b0;
    for (int step = 1; step <= BEAMS; step++) begin
      if (!found && (channel_pending[(int'(owner) + step) % BEAMS] || scale_pending[(int'(owner) + step) % BEAMS])) begin
        chosen = OWNER_BITS'((int'(owner) + step) % BEAMS);
        found = 1'b1;
      end
    end
  end

  // The start goes out a cycle after the choice, so the operand multiplexers
  // already point at the new owner when the engine samples its inputs.
  always_ff @(posedge clk) begin
    issue_channel <= 1'b0;
    issue_scale <= 1'b0;
    if (arbiter_reset) begin
      channel_pending <= '0;
      scale_pending <= '0;
      busy <= 1'b0;
      owner <= '0;
    end else begin
      if (!busy && found) begin
        owner <= chosen;
        busy <= 1'b1;
        issue_channel <= channel_pending[chosen];
        issue_scale <= scale_pending[chosen];
      end
      if (engine_done) busy <= 1'b0;
      channel_pending <= channel_pending & ~granted | channel_request;
      scale_pending <= scale_pending & ~granted | scale_request;
    end
  end

  // operands of the owner
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t  job;
  slot_bundle_t job_bundle;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job = descriptor[owner];
  assign job_bundle = job.bundle;

  equalizer_estimate estimate (
    .clk, .reset(engine_reset),
    .start_channel(issue_channel), .start_scale(issue_scale), .done(engine_done),
    .pilot_re({job.pilot[2][1].re, job.pilot[1][1].re, job.pilot[0][1].re}),
    .pilot_im({job.pilot[2][1].im, job.pilot[1][1].im, job.pilot[0][1].im}),
    .combined_re({job.combined[2].re, job.combined[1].re, job.combined[0].re}),
    .combined_im({job.combined[2].im, job.combined[1].im, job.combined[0].im}),
    .peak_bin(job.peak_bin), .candidate_sequence(job.pilot_sequence),
    .offset_bin(job.offset_bin), .drift_index(job.drift_index),
    .metric(job.metric), .floor(job.floor),
    .offset_step(job_bundle.offset_step), .drift_step(job_bundle.drift_step),
    .llr_offset(job_bundle.llr_offset),
    .count(count[owner]), .first_sum(first_sum[owner]), .square_sum(square_sum[owner]),
    .final_frequency(final_frequency[owner]),
    .slope_start, .slope_step, .loop_phase, .loop_frequency,
    .hypothesis_start, .hypothesis_step, .drift, .gain,
    .delay_report, .metric_report, .frequency_report, .snr_report, .mantissa, .shift
  );

endmodule
