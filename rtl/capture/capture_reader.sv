// Reads one transceiver's sample FIFO and feeds the two beam mixers.
// Samples pass straight through at up to one a cycle, but a slot's first sample
// waits at the FIFO head while we look up both beams' parameter sets, decide
// each NCO load (with the advance of a resumed ramp) and latch both bundles.
// The beam-1 first sample then follows without a stall, and nothing is
// forwarded while the capture is down.
module capture_reader
  import cetara_pkg::*;
#(
  parameter logic [1:0] BEAM_BASE = 2'd0,
  parameter int LOOKUP_CYCLES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   capture_up,
  input  logic                   strobe_fault,

  input  logic                   sample_valid,
  output logic                   sample_ready,
  input  logic [25:0]            sample_data,
  input  logic                   tag_valid,
  output logic                   tag_ready,
  input  logic [64:0]            tag_data,

  output logic [1:0][31:0]       query_slot,
  input  beam_params_t [1:0]     query_params,
  input  logic [1:0][31:0]       query_slot_offset,
  input  logic [1:0][31:0]       query_effective_slot,

  output logic [1:0]             mix_valid,
  output logic [1:0]             mix_first,
  output logic [1:0]             mix_abort,
  output logic [1:0]             mix_load,
  output logic signed [47:0]     mix_frequency,
  output logic signed [31:0]     mix_ramp,
  output logic signed [11:0]     mix_i,
  output logic signed [11:0]     mix_q,
  output slot_bundle_t [1:0]     bundle
);
  typedef enum logic [3:0] {
    STREAM, WAIT_TAG, LOOKUP, DECIDE, TRIPLE, MULTIPLY, SCALE, ADVANCE, ISSUE
  } state_t;

  state_t state;
  logic   word_beam, word_first;
  logic   discard;

  assign word_beam = sample_data[25];
  assign word_first = sample_data[24];
  assign discard = ~capture_up;

  // per-beam slot state
  logic [1:0]       in_slot, gap, have_previous;
  logic [1:0][31:0] previous_slot;

  // first-sample work, both beams side by side
  logic               beam;
  logic [3:0]         count;
  logic [31:0]        tag_anchor, tag_count;
  logic               tag_break;
  logic [1:0]         prepared, load, resumed, due, resume_now;
  logic [31:0]        elapsed [2];
  logic [31:0]        multiplier [2];
  logic signed [37:0] single [2], double [2], triple [2];
  logic signed [37:0] product [2];
  logic signed [47:0] frequency [2];
  logic [31:0]        query;
  logic               issue;

  // registered while the lookup runs, since tag and history are already stable then
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      resume_now[b] <= gap[b] | tag_break | ~have_previous[b]
                     | (tag_count != previous_slot[b] + 32'd1);
  end

  // The answers stay valid while the query is unchanged, so they are read where needed.
  assign query_slot = {2{query}};

  assign issue = (state == ISSUE) && capture_up && sample_valid && tag_valid;
  assign sample_ready = (state == STREAM && sample_valid && (discard || !word_first)) || issue;
  assign tag_ready = (state == STREAM && discard) || issue;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STREAM;
      in_slot <= '0;
      gap <= '1;
      have_previous <= '0;
      previous_slot <= '0;
      prepared <= '0;
      query <= '0;
      mix_valid <= '0;
      mix_first <= '0;
      mix_abort <= '0;
      mix_load <= '0;
      beam <= 1'b0;
      count <= '0;
    end else begin
      mix_valid <= '0;
      mix_first <= '0;
      mix_load <= '0;
      mix_abort <= '0;
      count <= count + 1'b1;

      // capture lost: both slots end here
      if (discard) begin
        mix_abort <= in_slot;
        in_slot <= '0;
        gap <= '1;
        prepared <= '0;
      end

      case (state)
        STREAM: begin
          if (sample_valid && !discard) begin
            if (word_first) begin
              beam <= word_beam;
              state <= WAIT_TAG;
            end else if (in_slot[word_beam]) begin
              mix_valid[word_beam] <= 1'b1;
            end
          end
        end

        // a beam prepared with the other beam's tag of this slot goes straight out
        WAIT_TAG: begin
          count <= '0;
          if (discard) state <= STREAM;
          else if (tag_valid) begin
            if (prepared[beam] && tag_data[31:0] == tag_count) state <= ISSUE;
            else begin
              query <= tag_data[31:0];
              prepared <= '0;
              state <= LOOKUP;
            end
          end
        end

        // The register block answers within LOOKUP_CYCLES of a query change.
        LOOKUP: begin
          if (discard) state <= STREAM;
          else if (count == 4'(LOOKUP_CYCLES)) state <= DECIDE;
        end

        DECIDE: begin
          count <= '0;
          if (resumed != 0) state <= TRIPLE;
          else state <= SCALE;
        end

        TRIPLE: begin
          count <= '0;
          state <= MULTIPLY;
        end

        // 16 steps of two multiplier bits
        MULTIPLY: begin
          if (discard) state <= STREAM;
          else if (count == 4'd15) state <= SCALE;
        end

        SCALE: state <= ADVANCE;

        ADVANCE: begin
          prepared <= '1;
          state <= ISSUE;
        end

        ISSUE: begin
          if (!issue) begin
            prepared <= '0;
            state <= STREAM;
          end else begin
            mix_valid[beam] <= 1'b1;
            mix_first[beam] <= 1'b1;
            mix_load[beam] <= load[beam];
            prepared[beam] <= 1'b0;
            in_slot[beam] <= 1'b1;
            gap[beam] <= 1'b0;
            have_previous[beam] <= 1'b1;
            previous_slot[beam] <= tag_count;
            state <= STREAM;
          end
        end

        default: state <= STREAM;
      endcase
    end
  end

  // tag
  always_ff @(posedge clk) begin
    if (state == WAIT_TAG && tag_valid) begin
      tag_anchor <= tag_data[63:32];
      tag_count <= tag_data[31:0];
      tag_break <= tag_data[64];
    end
  end

  // load decision and ramp x slots, modulo 2**38
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (state == LOOKUP) begin
        resumed[b] <= resume_now[b];
        due[b] <= query_effective_slot[b] == tag_count;
        elapsed[b] <= tag_count - query_effective_slot[b];
        single[b] <= 38'(query_params[b].doppler_ramp);
        product[b] <= '0;
      end

      if (state == DECIDE) begin
        load[b] <= resumed[b] | due[b];
        multiplier[b] <= resumed[b] ? elapsed[b] : 32'd0;
      end

      if (state == TRIPLE) begin
        double[b] <= single[b] <<< 1;
        triple[b] <= (single[b] <<< 1) + single[b];
      end

      if (state == MULTIPLY) begin
        case (multiplier[b] & 32'd3)
          32'd1: product[b] <= product[b] + single[b];
          32'd2: product[b] <= product[b] + double[b];
          32'd3: product[b] <= product[b] + triple[b];
          default: ;
        endcase
        single[b] <= single[b] <<< 2;
        double[b] <= double[b] <<< 2;
        triple[b] <= triple[b] <<< 2;
        multiplier[b] <= multiplier[b] >> 2;
      end

      // x 15360 = x 15 x 1024
      if (state == SCALE) product[b] <= (product[b] <<< 4) - product[b];
      if (state == ADVANCE) frequency[b] <= query_params[b].doppler_frequency + {product[b], 10'd0};
    end
  end

  // datapath to the mixers
  always_ff @(posedge clk) begin
    mix_i <= sample_data[23:12];
    mix_q <= sample_data[11:0];
    mix_frequency <= frequency[beam];
    mix_ramp <= query_params[beam].doppler_ramp;
  end

  // slot bundles of both beams, written when their sets have been looked up
  for (genvar b = 0; b < 2; b++) begin : slot_bundle
    logic [7:0] flags;

    assign flags = (8'(resumed[b]) << FLAG_RESUMED) | (8'(strobe_fault) << FLAG_STROBE_FAULT);

    always_ff @(posedge clk) begin
      if (state == DECIDE)
        bundle[b] <= {BEAM_BASE + 2'(b), tag_count, tag_count + query_slot_offset[b], tag_anchor,
                      flags, query_params[b].enable, query_params[b].offset_step,
                      query_params[b].drift_step, query_params[b].offset_bins,
                      query_params[b].threshold, query_params[b].loop_gain_phase,
                      query_params[b].loop_gain_frequency, query_params[b].llr_offset};
    end
  end
endmodule
