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
  input  logic [31:0]            slot_count,

  input  logic                   sample_valid,
  output logic                   sample_ready,
  input  logic [25:0]            sample_data,
  input  logic                   tag_valid,
  output logic                   tag_ready,
  input  logic [40:0]            tag_data,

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
  localparam int ADVANCE_CYCLES = 6;

  typedef enum logic [2:0] {STREAM, WAIT_TAG, LOOKUP, DECIDE, ADVANCE, ISSUE} state_t;

  state_t state;
  logic   word_beam, word_first;
  logic   discard;

  assign word_beam = sample_data[25];
  assign word_first = sample_data[24];
  assign discard = ~capture_up;

  // per-beam slot state
  logic [1:0]       in_slot, gap, have_previous;
  logic [1:0][31:0] expected_slot;

  // first-sample work
  logic        beam;
  logic [3:0]  count;
  logic [31:0] tag_anchor, tag_count;
  logic        tag_break;
  logic [1:0]  prepared, load, resumed, resume_now;
  logic [1:0][47:0] frequency;
  logic [31:0] query;
  logic        issue;

  // The tag holds the low byte of the slot count, and the latest count with that
  // low byte is the tag's slot. The slot and its comparison with the last tag
  // are registered off the FIFO head, so a tag is only taken once the head has
  // been valid for two cycles.
  logic [31:0] tag_slot;
  logic        tag_seen, tag_settled, tag_repeat;

  always_ff @(posedge clk) begin
    tag_slot <= slot_count - 32'(8'(slot_count[7:0] - tag_data[7:0]));
    tag_repeat <= tag_slot == tag_count;
    tag_seen <= tag_valid & ~tag_ready;
    tag_settled <= tag_seen & tag_valid & ~tag_ready;
  end

  // registered while the lookup runs, since tag and history are already stable then
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      resume_now[b] <= gap[b] | tag_break | ~have_previous[b] | (tag_count != expected_slot[b]);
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
      prepared <= '0;
      query <= '0;
      mix_valid <= '0;
      mix_first <= '0;
      mix_abort <= '0;
      mix_load <= '0;
    end else begin
      mix_valid <= '0;
      mix_first <= '0;
      mix_load <= '0;
      mix_abort <= '0;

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
              state <= WAIT_TAG;
            end else if (in_slot[word_beam]) begin
              mix_valid[word_beam] <= 1'b1;
            end
          end
        end

        // a beam prepared with the other beam's tag of this slot goes straight out
        WAIT_TAG: begin
          if (discard) state <= STREAM;
          else if (tag_valid && tag_settled) begin
            if (prepared[beam] && tag_repeat) state <= ISSUE;
            else begin
              query <= tag_slot;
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

        DECIDE: state <= ADVANCE;

        // both beams through the advance pipeline, beam 1 a cycle behind
        ADVANCE: begin
          if (discard) state <= STREAM;
          else if (count == 4'(ADVANCE_CYCLES)) begin
            prepared <= '1;
            state <= ISSUE;
          end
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
            state <= STREAM;
          end
        end

        default: state <= STREAM;
      endcase
    end
  end

  // Step counter, first-sample beam and expected slot. They are written before
  // they are read, and the expected slot only counts once have_previous is set.
  always_ff @(posedge clk) begin
    if (state == WAIT_TAG || state == DECIDE) count <= '0;
    else count <= count + 1'b1;

    if (state == STREAM && sample_valid && !discard && word_first) beam <= word_beam;

    if (issue) expected_slot[beam] <= tag_count + 32'd1;
  end

  // tag
  always_ff @(posedge clk) begin
    if (state == WAIT_TAG && tag_valid && tag_settled) begin
      tag_anchor <= tag_data[39:8];
      tag_count <= tag_slot;
      tag_break <= tag_data[40];
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) resumed <= resume_now;
  end

  // Resume advance F + ramp x 15360 x k, modulo 2**48, with k the slots since the set's
  // effective slot and 0 unless resumed. The ramp is taken unsigned and its sign put back
  // as -k x 2**32, so ramp x k modulo 2**38 needs three 18-bit products and a 2-bit one.
  logic        engine_beam, final_beam;
  logic [1:0][31:0] beam_elapsed;
  logic [1:0]  beam_effective;
  logic [31:0] elapsed, steps_next, ramp_next;
  logic [35:0] product_low;
  logic [19:0] product_cross_a, product_cross_b, high_terms;
  logic [1:0]  ramp_top, steps_top;
  logic        ramp_sign;
  logic [5:0]  steps_low;

  // a cross product counts only modulo 2**20 here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] full_cross_a, full_cross_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] upper_a, upper_b;
  logic [17:0] lower_a;
  logic [37:0] ramp_steps, scaled;

  assign engine_beam = count[0];
  assign final_beam = (count == 4'(ADVANCE_CYCLES));
  assign elapsed = beam_elapsed[engine_beam];

  // The tag and the answers are stable from DECIDE on, so the slots since each
  // beam's effective slot are registered a cycle ahead of the advance.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      beam_elapsed[b] <= tag_count - query_effective_slot[b];
      beam_effective[b] <= tag_count == query_effective_slot[b];
    end
  end
  assign ramp_next = query_params[engine_beam].doppler_ramp;
  assign steps_next = resumed[engine_beam] ? elapsed : 32'd0;

  // products, each registered at the inputs and output of its MULT18X18D
  capture_multiplier #(.SIGNED(1'b0)) multiplier_low (
    .clk, .a(ramp_next[17:0]), .b(steps_next[17:0]), .product(product_low)
  );

  capture_multiplier #(.SIGNED(1'b0)) multiplier_cross_a (
    .clk, .a({4'd0, ramp_next[31:18]}), .b(steps_next[17:0]), .product(full_cross_a)
  );

  capture_multiplier #(.SIGNED(1'b0)) multiplier_cross_b (
    .clk, .a(ramp_next[17:0]), .b({4'd0, steps_next[31:18]}), .product(full_cross_b)
  );

  assign product_cross_a = full_cross_a[19:0];
  assign product_cross_b = full_cross_b[19:0];

  always_ff @(posedge clk) begin
    // operands of the 2-bit product
    ramp_top <= ramp_next[19:18];
    ramp_sign <= ramp_next[31];
    steps_top <= steps_next[19:18];
    steps_low <= steps_next[5:0];
    if (state == ADVANCE && count < 4'd2)
      load[engine_beam] <= resumed[engine_beam] | beam_effective[engine_beam];

    high_terms <= {{ramp_top[1] & steps_top[0] ^ ramp_top[0] & steps_top[1], ramp_top[0] & steps_top[0], 4'd0}
                   - (ramp_sign ? steps_low : 6'd0), 14'd0};

    // ramp x k modulo 2**38
    upper_a <= 20'(product_low[35:18]) + product_cross_a;
    upper_b <= product_cross_b + high_terms;
    lower_a <= product_low[17:0];
    ramp_steps <= {upper_a + upper_b, lower_a};

    // x 15360 = x 15 x 1024
    scaled <= (ramp_steps << 4) - ramp_steps;
    if (state == ADVANCE && count >= 4'(ADVANCE_CYCLES - 1))
      frequency[final_beam] <= {query_params[final_beam].doppler_frequency[47:10] + scaled,
                                query_params[final_beam].doppler_frequency[9:0]};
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
