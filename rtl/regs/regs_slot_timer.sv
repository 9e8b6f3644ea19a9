// Free-running slot timer, checked by the payload's slot strobe. The timer counts
// SLOT_CYCLES dsp_clk cycles a slot whatever the strobe does, and a strobe detected
// within a cycle of the third cycle before the end of a slot is in place. A slot without one counts a
// missing strobe and a strobe elsewhere a misplaced one. Only the STROBE_CONTROL-th
// misplaced strobe in a row, each a slot after the previous, ends the slot early.
module regs_slot_timer #(
  parameter int SLOT_CYCLES = 61440   // other values only for short simulations
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        slot_strobe,
  input  logic [3:0]  strobes_needed,

  output logic [31:0] slot_count,
  output logic [15:0] slot_cycle,
  output logic        slot_start,
  output logic        slot_end,
  output logic        slot_end_near,

  output logic        strobe_fault,
  output logic        strobe_event,
  output logic [15:0] missing_count,
  output logic [15:0] misplaced_count,
  input  logic        counts_taken,
  input  logic [31:0] taken_counts      // {misplaced, missing} as read
);

  localparam logic [15:0] LAST_CYCLE = 16'(SLOT_CYCLES - 1);
  localparam logic [16:0] PERIOD = 17'(SLOT_CYCLES);

  // strobe edge
  logic strobe_sync, strobe_last, strobe_edge;

  sync_bits #(.WIDTH(1)) strobe_pad (.clk(clk), .d(slot_strobe), .q(strobe_sync));

  assign strobe_edge = strobe_sync & ~strobe_last;

  // slot_end is a flop, announced a cycle ahead by slot_end_next, which itself comes
  // from flops, so a re-alignment ends the slot two cycles after its strobe.
  logic in_window, window_close, before_last, realign_pending, slot_end_next;
  logic [16:0] since_candidate;
  logic [3:0]  candidates;
  logic        consistent, enough, single;
  logic        in_place, misplaced, realign;

  assign in_place = strobe_edge & in_window;
  assign misplaced = strobe_edge & ~in_window;
  assign realign = misplaced & (single | (consistent & enough));
  assign slot_end_next = (before_last && !slot_end) || realign_pending;

  // timer
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_cycle <= '0;
      slot_count <= '0;
      slot_start <= 1'b1;
      slot_end <= 1'b0;
      slot_end_near <= 1'b0;
      realign_pending <= 1'b0;
      in_window <= 1'b0;
      window_close <= 1'b0;
      before_last <= 1'b0;
    end else begin
      slot_start <= slot_end;
      slot_end <= slot_end_next;
      realign_pending <= realign;

      // high in the cycle of a slot end and in the cycle before it
      slot_end_near <= slot_end_next || realign
                       || (!slot_end && slot_cycle == LAST_CYCLE - 16'd2);

      if (slot_end) begin
        slot_cycle <= '0;
        slot_count <= slot_count + 32'd1;
      end else begin
        slot_cycle <= slot_cycle + 16'd1;
      end

      // the window is the fourth to second last cycles of a slot, judged in the
      // first cycle of the next
      in_window <= !slot_end && (slot_cycle == LAST_CYCLE - 16'd4 || slot_cycle == LAST_CYCLE - 16'd3
                                 || slot_cycle == LAST_CYCLE - 16'd2);
      window_close <= slot_end;
      before_last <= !slot_end && slot_cycle == LAST_CYCLE - 16'd2;
    end
  end

  // strobe check
  logic seen;
  logic missing;

  assign missing = window_close && !seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_last <= 1'b1;
      seen <= 1'b0;
      strobe_fault <= 1'b1;
      strobe_event <= 1'b0;
    end else begin
      strobe_last <= strobe_sync;
      strobe_event <= missing | misplaced;

      // The re-aligning strobe counts for the slot that it ends, not for one that
      // may end between its detection and its boundary.
      if (in_place || realign_pending) seen <= 1'b1;
      else if (window_close) seen <= 1'b0;

      if (missing || misplaced) strobe_fault <= 1'b1;
      else if (window_close) strobe_fault <= 1'b0;
    end
  end

  // Candidate phase for re-alignment. An in-place strobe ends any candidacy, so a
  // stray periodic pulse cannot pull the timer away from a strobe that still arrives
  // where it should.
  logic [3:0] needed;

  assign needed = (strobes_needed == 4'd0) ? 4'd1 : strobes_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_candidate <= '0;
      candidates <= '0;
      consistent <= 1'b0;
      enough <= 1'b0;
      single <= 1'b0;
    end else begin
      single <= (needed == 4'd1);
      if (in_place || realign) begin
        candidates <= '0;
        consistent <= 1'b0;
      end else if (misplaced) begin
        candidates <= consistent ? candidates + 4'd1 : 4'd1;
        enough <= (consistent ? candidates + 4'd2 : 4'd2) >= needed;
        since_candidate <= 17'd1;
        consistent <= 1'b0;
      end else if (candidates != 4'd0) begin
        // a following strobe is consistent one slot later, give or take a cycle
        if (since_candidate > PERIOD + 17'd1) candidates <= '0;
        since_candidate <= since_candidate + 17'd1;
        consistent <= since_candidate >= PERIOD - 17'd2 && since_candidate <= PERIOD;
      end
    end
  end

  // counters
  regs_read_counter #(.WIDTH(16)) missing_counter (
    .clk(clk), .reset(reset), .count_event(missing),
    .taken(counts_taken), .taken_count(taken_counts[15:0]), .count(missing_count)
  );

  regs_read_counter #(.WIDTH(16)) misplaced_counter (
    .clk(clk), .reset(reset), .count_event(misplaced),
    .taken(counts_taken), .taken_count(taken_counts[31:16]), .count(misplaced_count)
  );

endmodule
