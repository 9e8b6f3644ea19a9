// Grid SRAM controller of one side. Coded words and close marks from the dsp
// domain and read requests of the two beams from the loop domain cross in
// asynchronous FIFOs to a sequencer in sram_clk, which runs the bus in write
// and read bursts with an idle cycle at each change of direction, keeps the
// written bits of the last 32 slots and pushes each read word into its beam's
// return FIFO. The loop side decodes the words and answers every request with
// exactly 72 elements, in order, also across a reset of either domain.
module grid_sram_ctrl
  import cetara_pkg::*;
#(
  parameter int READ_LATENCY = 6,          // op register to the push of its data
  parameter int TURN_READ_WRITE = 1,       // idle cycles after a read before a write
  parameter int TURN_WRITE_READ = 1,       // idle cycles after a write before a read
  parameter int WRITE_BURST_MAX = 512,
  parameter int WRITE_FIFO_DEPTH_LOG2 = 9,
  parameter int REQUEST_FIFO_DEPTH_LOG2 = 2,
  parameter int RETURN_FIFO_DEPTH_LOG2 = 8
) (
  // The common cells reset asynchronously and this unit synchronously, from
  // the same synchronized resets.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             dsp_clk,
  input  logic             dsp_reset,
  input  logic             sram_clk,
  input  logic             sram_reset,
  input  logic             loop_clk,
  input  logic             loop_reset,
  /* verilator lint_on SYNCASYNCNET */

  // demodulator side
  input  logic             write_valid,
  output logic             write_ready,
  input  logic             write_beam,
  // slot counts are compared modulo 2**16, so only their low bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       write_symbol,
  input  logic [9:0]       write_subcarrier,
  input  logic [13:0]      write_i,
  input  logic [13:0]      write_q,
  input  logic             close_valid,
  output logic             close_ready,
  input  logic             close_beam,
  input  logic [31:0]      close_slot,
  input  logic [10:0]      close_written,

  // bus side, towards grid_sram_io
  output logic             bus_select,
  output logic             bus_write,
  output logic [18:0]      bus_address,
  output logic [35:0]      bus_write_data,
  output logic             bus_drive,
  output logic             bus_output_disable,
  input  logic [35:0]      bus_read_data,

  // equalizer side, one requester per beam
  input  logic [1:0]       request_valid,
  output logic [1:0]       request_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][31:0] request_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][3:0]  request_symbol,
  input  logic [1:0][9:0]  request_subcarrier,
  output logic [1:0]       return_valid,
  input  logic [1:0]       return_ready,
  output logic [1:0][13:0] return_i,
  output logic [1:0][13:0] return_q,
  output logic [1:0][1:0]  return_status,
  output logic [1:0][31:0] closed_slot_count
);

  localparam int ELEMENTS = 72;
  localparam int SYMBOLS = 11;
  localparam int RETURN_DEPTH = 1 << RETURN_FIFO_DEPTH_LOG2;
  localparam int WRITE_WIDTH = 71;
  localparam int REQUEST_WIDTH = 32;
  localparam int RETURN_WIDTH = 38;
  localparam int OWED_LIMIT = 2047 - ELEMENTS;

  // codeword of the lap bit alone
  localparam logic [35:0] LAP_CODEWORD = 36'h950000000;

  // ---------------------------------------------------------------------------
  // reset copies, one per group of state

  logic       write_reset;
  logic [2:0] loop_copies;
  logic [3:0] sram_copies;
  // the common cells take the copies as asynchronous resets
  /* verilator lint_off SYNCASYNCNET */
  logic       loop_fifo_reset;
  logic [1:0] beam_reset;
  logic       sram_fifo_reset, sequencer_reset, engine_reset, publish_reset;
  /* verilator lint_on SYNCASYNCNET */

  reset_fanout #(.COPIES(1)) dsp_reset_fanout (.clk(dsp_clk), .reset_in(dsp_reset), .reset_out(write_reset));
  reset_fanout #(.COPIES(3)) loop_reset_fanout (.clk(loop_clk), .reset_in(loop_reset), .reset_out(loop_copies));
  reset_fanout #(.COPIES(4)) sram_reset_fanout (.clk(sram_clk), .reset_in(sram_reset), .reset_out(sram_copies));

  assign {beam_reset, loop_fifo_reset} = loop_copies;
  assign {publish_reset, engine_reset, sequencer_reset, sram_fifo_reset} = sram_copies;

  // ---------------------------------------------------------------------------
  // dsp domain: encode and merge into the write FIFO

  logic [35:0]            write_code;
  logic                   write_fifo_valid, write_fifo_ready;
  logic [WRITE_WIDTH-1:0] write_fifo_data;
  logic [12:0]            write_index;

  secded_encode encoder (
    .data({write_slot[5], write_q, write_i}),
    .word(write_code)
  );

  assign write_index = {write_symbol, 9'd0} + {3'd0, write_symbol, 6'd0} + {3'd0, write_subcarrier};

  // A close mark goes ahead of its own beam's elements, so it is never
  // overtaken by the next slot. It waits for an element of the other beam,
  // because the demodulator cannot hold an element and would drop it.
  logic close_now;

  assign close_now = close_valid & ~(write_valid & (write_beam != close_beam));

  always_comb begin
    write_fifo_data = '0;
    write_fifo_data[WRITE_WIDTH-1] = close_now;
    if (close_now) begin
      write_fifo_data[69] = close_beam;
      write_fifo_data[68:53] = close_slot[15:0];
      write_fifo_data[52:37] = close_slot[31:16];
      write_fifo_data[36:26] = close_written;
    end else begin
      write_fifo_data[69] = write_beam;
      write_fifo_data[68:53] = write_slot[15:0];
      write_fifo_data[52:49] = write_symbol;
      write_fifo_data[48:36] = write_index;
      write_fifo_data[35:0] = write_code;
    end
  end

  // an element outside the grid is taken and discarded, so that its index
  // cannot wrap onto another element
  assign write_fifo_valid = close_now
                            | (write_valid & (write_symbol < 4'(SYMBOLS)) & (write_subcarrier < 10'd576));
  assign close_ready = write_fifo_ready & close_now;
  assign write_ready = write_fifo_ready & ~close_now;

  logic                   write_head_fifo_valid, write_head_fifo_ready;
  logic [WRITE_WIDTH-1:0] write_head_fifo_data;

  async_fifo #(.WIDTH(WRITE_WIDTH), .DEPTH_LOG2(WRITE_FIFO_DEPTH_LOG2), .OUTPUT_REGISTER(1'b1)) write_fifo (
    .wr_clk(dsp_clk), .wr_reset(write_reset),
    .wr_valid(write_fifo_valid), .wr_ready(write_fifo_ready), .wr_data(write_fifo_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used(),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk(sram_clk), .rd_reset(sram_fifo_reset),
    .rd_valid(write_head_fifo_valid), .rd_ready(write_head_fifo_ready),
    .rd_data(write_head_fifo_data)
  );

  // ---------------------------------------------------------------------------
  // loop domain: requests

  logic [1:0]                     request_fifo_ready;
  logic [1:0]                     request_head_valid, request_head_ready;
  logic [REQUEST_WIDTH-1:0]       request_head_data [2];
  logic [1:0]                     return_fifo_ready;
  logic [RETURN_FIFO_DEPTH_LOG2:0] return_fifo_used [2];
  logic [1:0]                     return_push;
  logic [RETURN_WIDTH-1:0]        return_push_data;
  logic [1:0]                     return_head_valid, return_head_ready;
  logic [RETURN_WIDTH-1:0]        return_head_data [2];
  logic [1:0]                     generation_seen;
  logic [1:0]                     request_accept;

  for (genvar b = 0; b < 2; b++) begin : g_fifo
    async_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH_LOG2(REQUEST_FIFO_DEPTH_LOG2)) request_fifo (
      .wr_clk(loop_clk), .wr_reset(loop_fifo_reset),
      .wr_valid(request_accept[b]), .wr_ready(request_fifo_ready[b]),
      .wr_data({generation_seen, request_slot[b][15:0], request_symbol[b], request_subcarrier[b]}),
      /* verilator lint_off PINCONNECTEMPTY */
      .wr_used(),
      /* verilator lint_on PINCONNECTEMPTY */
      .rd_clk(sram_clk), .rd_reset(sram_fifo_reset),
      .rd_valid(request_head_valid[b]), .rd_ready(request_head_ready[b]),
      .rd_data(request_head_data[b])
    );

    async_fifo #(.WIDTH(RETURN_WIDTH), .DEPTH_LOG2(RETURN_FIFO_DEPTH_LOG2)) return_fifo (
      .wr_clk(sram_clk), .wr_reset(sram_fifo_reset),
      .wr_valid(return_push[b]), .wr_ready(return_fifo_ready[b]), .wr_data(return_push_data),
      .wr_used(return_fifo_used[b]),
      .rd_clk(loop_clk), .rd_reset(loop_fifo_reset),
      .rd_valid(return_head_valid[b]), .rd_ready(return_head_ready[b]),
      .rd_data(return_head_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // crossings of the flush, the generation and the closed slots

  logic       flush_start_request, flush_busy;
  logic       ack_request, ack_ready;
  logic [1:0] generation;
  logic       need_flush, need_seen;
  logic [1:0][31:0] published;
  logic [1:0] published_valid, published_seen;
  logic [31:0] closed_seen [2];

  handshake_4phase flush_handshake (
    .req_clk(loop_clk), .req_reset(loop_fifo_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .req_start(flush_start_request), .req_done(), .req_busy(flush_busy),
    /* verilator lint_on PINCONNECTEMPTY */
    .ack_clk(sram_clk), .ack_reset(sram_fifo_reset),
    .ack_request(ack_request), .ack_ready(ack_ready)
  );

  gray_sync #(.WIDTH(2)) generation_sync (
    .src_clk(sram_clk), .src_reset(sram_fifo_reset), .src_count(generation),
    .dst_clk(loop_clk), .dst_reset(loop_fifo_reset), .dst_count(generation_seen)
  );

  sync_bits #(.WIDTH(1)) need_sync (.clk(loop_clk), .d(need_flush), .q(need_seen));

  // The published count is never reset, so an sram reset does not make it
  // jump. It moves by one at a time while its valid level is high.
  for (genvar b = 0; b < 2; b++) begin : g_closed
    gray_sync #(.WIDTH(32)) closed_sync (
      .src_clk(sram_clk), .src_reset(1'b0), .src_count(published[b]),
      .dst_clk(loop_clk), .dst_reset(beam_reset[b]), .dst_count(closed_seen[b])
    );

    always_ff @(posedge loop_clk) begin
      if (beam_reset[b]) closed_slot_count[b] <= '0;
      else if (published_seen[b]) closed_slot_count[b] <= closed_seen[b];
    end
  end

  sync_bits #(.WIDTH(2)) published_sync (.clk(loop_clk), .d(published_valid), .q(published_seen));

  // ---------------------------------------------------------------------------
  // sram domain: write head queue

  // Two registers sit between the FIFO's block RAM and the sequencer. The
  // FIFO is read whenever a register is free, so the sequencer's pop never
  // reaches the block RAM's enable in the same cycle.
  logic [1:0][WRITE_WIDTH-1:0] queue;
  logic [1:0]  queue_full;
  logic        queue_in, queue_out;
  logic [WRITE_WIDTH-1:0] head_entry;

  logic        head_valid, head_pop, head_load;
  logic        head_close, head_beam;
  logic [15:0] head_slot;
  logic [31:0] head_close_slot;
  logic [3:0]  head_symbol;
  logic [12:0] head_index;
  logic [35:0] head_code;
  logic [10:0] head_written;

  assign write_head_fifo_ready = ~queue_full[queue_in];

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      queue_full <= '0;
      queue_in <= 1'b0;
      queue_out <= 1'b0;
    end else begin
      if (write_head_fifo_valid && write_head_fifo_ready) begin
        queue_full[queue_in] <= 1'b1;
        queue_in <= ~queue_in;
      end
      if (head_load && queue_full[queue_out]) begin
        queue_full[queue_out] <= 1'b0;
        queue_out <= ~queue_out;
      end
    end
  end

  always_ff @(posedge sram_clk) begin
    if (write_head_fifo_valid && write_head_fifo_ready) queue[queue_in] <= write_head_fifo_data;
  end

  // The head register is loaded from the queue whenever it is empty or
  // popped. Its 71 enables take their own copy of the valid bit and of the
  // load, so that the queue's control is not slowed by their fanout.
  (* keep *) logic head_valid_copy;
  logic        head_take;

  assign head_load = ~head_valid | head_pop;

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      head_valid <= 1'b0;
      head_valid_copy <= 1'b0;
    end else begin
      if (head_load) head_valid <= queue_full[queue_out];
      if (head_take) head_valid_copy <= queue_full[queue_out];
    end
  end

  always_ff @(posedge sram_clk) begin
    if (head_take) head_entry <= queue[queue_out];
  end

  assign head_close = head_entry[70];
  assign head_beam = head_entry[69];
  assign head_slot = head_entry[68:53];
  assign head_close_slot = {head_entry[52:37], head_entry[68:53]};
  assign head_symbol = head_entry[52:49];
  assign head_index = head_entry[48:36];
  assign head_code = head_entry[35:0];
  assign head_written = head_entry[36:26];

  // ---------------------------------------------------------------------------
  // sram domain: state

  // The per-beam registers are packed arrays. Unpacked, synthesis takes them
  // for small memories and adds write-port priority logic across the beams.
  typedef enum logic [1:0] {MODE_IDLE, MODE_WRITE, MODE_READ} mode_t;

  mode_t       mode;
  logic [2:0]  since_read, since_write, since_write_next;
  logic        read_turned;
  logic [9:0]  burst_writes;
  logic        burst_full;
  logic        last_was_read, last_beam;

  logic        burst_beam, burst_loading, burst_missing, burst_lap;
  logic [1:0]  burst_generation;
  logic [18:0] burst_address;
  logic [6:0]  burst_count;
  logic [10:0] burst_subcarrier;
  logic        burst_skip;             // no bus cycle for the rest of the burst

  logic [1:0]  last_closed_valid;
  logic [1:0][31:0] last_closed;
  logic [1:0]  tag_valid;
  // the slot of a beam's current writes, low six bits, enough to tell it from
  // the slots around it
  logic [1:0][5:0] tag;
  logic [1:0][3:0] run_symbol;
  logic [1:0][9:0] run_count;
  logic [1:0]  run_full, run_stopped;
  logic [1:0][10:0] run_done;
  logic [1:0][8:0] pending;

  logic        flushing;

  // written bits, one row of 11 symbols per slot and beam
  logic [10:0] written_rows [64];
  logic        clearing;
  logic [5:0]  clear_address;
  logic        engine_busy, engine_beam;
  logic        engine_plan, engine_place, engine_explicit, engine_previous_valid;
  logic [31:0] engine_close_slot, engine_previous;
  logic [10:0] engine_written, engine_complete_kept;
  logic        engine_tag_ok;
  logic [15:0] engine_gap, engine_span;
  logic [5:0]  engine_distance;
  logic        engine_high_zero, engine_low_range, engine_low_one;
  (* keep *) logic span_high_zero, gap_high_zero;
  logic [4:0]  engine_index;
  logic        engine_first;
  logic [5:0]  engine_steps;
  logic        engine_last;
  logic [10:0] engine_mask;
  logic [31:0] engine_target;
  logic [1:0][31:0] swept;
  typedef enum logic [1:0] {PUBLISH_RUN, PUBLISH_DROP, PUBLISH_JUMP, PUBLISH_SETTLE} publish_t;
  publish_t [1:0] publish_state;
  logic [1:0]  publish_step, tracking, jump_needed, engine_finish;
  logic [1:0][3:0] publish_timer;
  logic [1:0][6:0] steps_added;
  logic [1:0][6:0] steps_done;
  logic        engine_normal;

  // read eligibility, registered per beam
  logic [1:0]  eligible;
  logic [1:0]  eligible_missing, eligible_lap;
  logic [1:0][18:0] eligible_address;
  logic [1:0][9:0] eligible_subcarrier;

  // read pipeline
  logic [READ_LATENCY:1] stage_valid, stage_beam, stage_missing, stage_lap;
  logic [READ_LATENCY:0][1:0] stage_generation;

  // write data delay
  logic [35:0] op_data, delayed_data;
  logic        delayed_valid;

  // sequencer decisions
  logic        op_select, op_write, op_read;
  logic [18:0] op_address;
  logic        issue, issue_missing;
  logic [1:0]  pop_request;
  logic        engine_start, count_write;
  logic        read_ok, pick, start_read, start_write, deciding;
  logic        read_gate;
  mode_t       mode_next;

  // ---------------------------------------------------------------------------
  // sram domain: head decisions

  logic        flush_start;
  logic        busy_any;
  logic [15:0] head_gap;
  logic [10:0] close_mask;

  assign flush_start = ack_request & ~flushing;
  assign busy_any = engine_busy | engine_plan | engine_place | clearing;

  logic [31:0] head_last_closed;

  assign head_last_closed = last_closed[head_beam];
  assign head_gap = head_slot - head_last_closed[15:0];

  // The usual write belongs to the slot after the last closed one, which an
  // equality test finds, registered a cycle ahead: for the queue's next entry
  // when the head loads, else for the head itself. Any other write waits
  // until the head has been still for three cycles, long enough for the
  // registered subtraction that tells a stale write from an implied close.
  // Close marks, stale writes and implied closes are decided a cycle before
  // they act, so only the plain write is decided in the cycle it issues.
  logic [1:0][15:0] next_expected;
  logic        next_beam;
  logic [1:0][1:0] entry_low, entry_high;
  logic [1:0]  loaded_low, loaded_high, still_low, still_high, head_matches;
  logic        head_follows_again, head_loaded;
  logic        queue_plain, head_plain_again, head_plain;
  logic [1:0]  head_still, closed_still;
  logic [15:0] gap_slow;
  logic        known_slow, head_stale, head_implied;
  logic        known_later, gap_upper_zero, gap_lower_zero, gap_odd, gap_negative;

  // Both queue entries are compared with both beams' expected slots every
  // cycle, in halves, and the select comes a cycle later. An empty entry
  // takes the comparison of the FIFO's output, which is the word it holds
  // next cycle if it is written now, and unused otherwise.
  // Each pair of bits is compared apart, so that a half is a two-level tree
  // and not a chain.
  (* keep *) logic [1:0] arriving_low, arriving_high;
  (* keep *) logic [1:0][1:0] queued_low, queued_high;
  (* keep *) logic [1:0][7:0] arriving_pairs;
  (* keep *) logic [1:0][1:0][7:0] queued_pairs;

  // whole entries are selected first, which Icarus needs for a variable index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WRITE_WIDTH-1:0] next_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             next_low, next_high;

  assign next_entry = queue[queue_out];
  assign next_low = entry_low[queue_out];
  assign next_high = entry_high[queue_out];
  assign next_beam = next_entry[69];

  for (genvar b = 0; b < 2; b++) begin : g_expected
    for (genvar k = 0; k < 8; k++) begin : g_pair
      assign arriving_pairs[b][k] = write_head_fifo_data[53 + 2*k +: 2] == next_expected[b][2*k +: 2];
      for (genvar e = 0; e < 2; e++) begin : g_entry
        assign queued_pairs[e][b][k] = queue[e][53 + 2*k +: 2] == next_expected[b][2*k +: 2];
      end
    end

    assign arriving_low[b] = &arriving_pairs[b][3:0];
    assign arriving_high[b] = &arriving_pairs[b][7:4];
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign queued_low[e][b] = &queued_pairs[e][b][3:0];
      assign queued_high[e][b] = &queued_pairs[e][b][7:4];
    end
  end

  always_ff @(posedge sram_clk) begin
    for (int e = 0; e < 2; e++) begin
      entry_low[e] <= queue_full[e] ? queued_low[e] : arriving_low;
      entry_high[e] <= queue_full[e] ? queued_high[e] : arriving_high;
    end
  end

  // The head's own flags come from its queue entry in the cycle after it
  // loads, else from its own comparison a cycle earlier.
  always_comb begin
    for (int b = 0; b < 2; b++)
      head_matches[b] = head_loaded ? loaded_low[b] & loaded_high[b] : still_low[b] & still_high[b];
  end

  always_ff @(posedge sram_clk) begin
    loaded_low <= entry_low[queue_out];
    loaded_high <= entry_high[queue_out];
    for (int b = 0; b < 2; b++) begin
      logic [15:0] expected;

      expected = next_expected[b];
      still_low[b] <= head_slot[7:0] == expected[7:0];
      still_high[b] <= head_slot[15:8] == expected[15:8];
    end
  end

  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] closed;
      /* verilator lint_on UNUSEDSIGNAL */

      closed = last_closed[b];
      next_expected[b] <= closed[15:0] + 16'd1;
    end
    head_follows_again <= ~last_closed_valid[head_beam] | head_matches[head_beam];
    queue_plain <= ~next_entry[70]
                   & (~last_closed_valid[next_beam] | (next_low[next_beam] & next_high[next_beam]));
    head_plain_again <= ~head_close & (~last_closed_valid[head_beam] | head_matches[head_beam]);
    head_loaded <= head_load;
    gap_slow <= head_gap;
    known_slow <= last_closed_valid[head_beam];
    known_later <= known_slow;
    gap_upper_zero <= gap_slow[15:8] == 8'd0;
    gap_lower_zero <= gap_slow[7:1] == 7'd0;
    gap_odd <= gap_slow[0];
    gap_negative <= gap_slow[15];
    head_stale <= known_later & ((gap_upper_zero & gap_lower_zero & ~gap_odd) | gap_negative);
    head_implied <= known_later & ~gap_negative & ~(gap_upper_zero & gap_lower_zero);
    if (sequencer_reset || head_loaded || engine_place) head_still <= '0;
    else if (head_still != 2'd3) head_still <= head_still + 2'd1;
    if (sequencer_reset || engine_place) closed_still <= '0;
    else if (closed_still != 2'd3) closed_still <= closed_still + 2'd1;
  end

  // a plain write is an element that follows the last closed slot
  assign head_plain = head_loaded ? queue_plain : head_plain_again;

  // the write being counted
  logic        count_pending, count_beam;
  logic [5:0]  count_slot;
  logic [3:0]  count_symbol;
  logic [3:0]  count_run_symbol;
  logic [10:0] count_run_done, count_complete;
  logic        count_same_slot, count_new_run;

  // The slot and symbol tests are made at issue, against copies of each
  // beam's tag and run symbol that a write sets when it issues. After a
  // counted write the tag and the run symbol are always that write's, so the
  // copies need no forwarding from the write still being counted.
  logic [1:0][5:0] issued_tag;
  logic [1:0][3:0] issued_symbol;
  logic [1:0]      issued_tag_valid;
  (* keep *) logic [1:0] slot_same, symbol_same;
  logic            same_slot_next, same_symbol_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_same[b] = issued_tag_valid[b] && issued_tag[b] == head_slot[5:0];
      symbol_same[b] = issued_symbol[b] == head_symbol;
    end
  end

  assign same_slot_next = slot_same[head_beam];
  assign same_symbol_next = symbol_same[head_beam];

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      issued_tag_valid <= '0;
    end else begin
      if (engine_plan) issued_tag_valid[engine_beam] <= 1'b0;
      if (count_write) issued_tag_valid[head_beam] <= 1'b1;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (count_write) begin
      issued_tag[head_beam] <= head_slot[5:0];
      issued_symbol[head_beam] <= head_symbol;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) count_pending <= 1'b0;
    else count_pending <= count_write;
    if (count_write) begin
      count_beam <= head_beam;
      count_slot <= head_slot[5:0];
      count_symbol <= head_symbol;
      count_same_slot <= same_slot_next;
      count_new_run <= ~same_slot_next | ~same_symbol_next;
    end
  end

  assign count_run_symbol = run_symbol[count_beam];
  assign count_run_done = run_done[count_beam];

  always_comb begin
    for (int d = 0; d < SYMBOLS; d++)
      count_complete[d] = count_run_done[d] | (count_run_symbol == 4'(d) && run_full[count_beam]);
  end

  // a symbol is complete when one run of the beam's writes held all of it
  logic [5:0]  engine_tag;
  logic [3:0]  engine_run_symbol;
  logic [10:0] engine_run_done, engine_complete;

  assign engine_tag = tag[engine_beam];
  assign engine_run_symbol = run_symbol[engine_beam];
  assign engine_run_done = run_done[engine_beam];

  always_comb begin
    for (int d = 0; d < SYMBOLS; d++)
      engine_complete[d] = engine_run_done[d] | (engine_run_symbol == 4'(d) && run_full[engine_beam]);
  end

  // only a close mark's own slot gets written symbols, an implied close none
  assign close_mask = engine_tag_ok ? (engine_complete_kept & engine_written) : 11'd0;

  // ---------------------------------------------------------------------------
  // sram domain: request heads

  logic [1:0]       request_stale;
  logic [1:0][RETURN_FIFO_DEPTH_LOG2:0] return_used;
  logic [1:0]       eligible_next, missing_next;
  logic [1:0][18:0] address_next;
  logic [1:0]  lap_next;
  logic [1:0][9:0] first_next;
  logic [1:0][10:0] head_row, head_symbol_bit;
  logic [1:0]  head_listed, head_closed, head_too_old, return_room;

  // The head's row of written bits, its age and the return FIFO's room are
  // registered first, and the decision is made from them a cycle later.
  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] closed;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [15:0] slot;
      logic [15:5] age;
      logic [RETURN_FIFO_DEPTH_LOG2+1:0] committed;

      // the age's low bits are not needed
      closed = last_closed[b];
      slot = request_head_data[b][29:14];
      age = 11'((closed[15:0] - slot) >> 5);
      head_listed[b] <= request_head_valid[b] && !request_stale[b];
      head_closed[b] <= last_closed_valid[b] & ~age[15];
      head_too_old[b] <= |age[14:5];
      head_row[b] <= written_rows[{slot[4:0], 1'(b)}];
      head_symbol_bit[b] <= 11'(1) << request_head_data[b][13:10];  // zero past the last symbol

      // The level is two cycles old and the pending count counts issues two
      // cycles late, so four places are kept spare for what is not yet counted.
      committed = {1'b0, return_used[b]} + (RETURN_FIFO_DEPTH_LOG2+2)'(pending[b]);
      return_room[b] <= committed <= (RETURN_FIFO_DEPTH_LOG2+2)'(RETURN_DEPTH - ELEMENTS - 4);
    end
  end

  always_comb begin : request_heads
    for (int b = 0; b < 2; b++) begin : per_beam
      logic [5:0]  slot;
      logic [3:0]  symbol;
      logic [9:0]  first;
      logic        written_bit;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [REQUEST_WIDTH-1:0] entry;
      /* verilator lint_on UNUSEDSIGNAL */

      entry = request_head_data[b];
      slot = entry[19:14];
      symbol = entry[13:10];
      first = entry[9:0];
      lap_next[b] = slot[5];
      first_next[b] = first;
      request_stale[b] = request_head_valid[b] && entry[31:30] != generation;

      written_bit = |(head_row[b] & head_symbol_bit[b]);
      missing_next[b] = head_too_old[b] | ~written_bit;
      address_next[b] = {slot[4:0], 1'(b), ({symbol, 9'd0} + {3'd0, symbol, 6'd0} + {3'd0, first})};

      eligible_next[b] = head_listed[b] && head_closed[b] && return_room[b] && return_fifo_ready[b];
    end
  end

  // ---------------------------------------------------------------------------
  // sram domain: sequencer

  // Decisions of the slow cases, acted on in the next cycle. Nothing they
  // depend on can change in between, because no plain write can issue while
  // the head is a close mark or does not follow.
  logic slow_close, slow_drop, slow_implied, slow_pop, slow_base, slow_engine_free;
  logic close_next, drop_next, implied_next, head_waited;
  logic write_blocked, write_ok, plain_write, blocked_next, turned_next;
  (* keep *) logic write_open;
  logic [2:0] since_read_next;

  assign slow_base = mode == MODE_WRITE && head_valid && !burst_full && !write_blocked
                     && !slow_close && !slow_drop && !slow_implied;
  assign slow_engine_free = !busy_any && !count_pending;
  assign head_waited = !head_close && !head_loaded && head_still == 2'd3 && !head_follows_again;
  assign close_next = slow_base && head_close && slow_engine_free;
  assign drop_next = slow_base && head_waited && head_stale;
  assign implied_next = slow_base && head_waited && head_implied && slow_engine_free;
  assign since_read_next = op_read ? 3'd0 : (since_read == 3'd7 ? 3'd7 : since_read + 3'd1);
  assign since_write_next = op_write ? 3'd0 : (since_write == 3'd7 ? 3'd7 : since_write + 3'd1);

  // The flags are not yet those of the new last_closed until four cycles
  // after it changes, because the head's flags lag it by three registers.
  assign blocked_next = engine_start || engine_plan || engine_place || closed_still != 2'd3;
  assign turned_next = since_read_next >= 3'(TURN_READ_WRITE);

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      slow_close <= 1'b0;
      slow_drop <= 1'b0;
      slow_implied <= 1'b0;
      slow_pop <= 1'b0;
      write_blocked <= 1'b1;
      write_ok <= 1'b0;
    end else begin
      slow_close <= close_next;
      slow_drop <= drop_next;
      slow_implied <= implied_next;
      slow_pop <= close_next || drop_next;
      write_blocked <= blocked_next;
      write_ok <= !blocked_next && turned_next;
    end
  end

  // the plain write, decided in the cycle it issues
  assign write_open = mode == MODE_WRITE && !burst_full && write_ok;
  assign plain_write = write_open && head_valid && head_plain;
  assign head_take = ~head_valid_copy | slow_pop | (write_open & head_valid_copy & head_plain);

  always_comb begin
    op_select = 1'b0;
    op_write = 1'b0;
    op_read = 1'b0;
    op_address = burst_address;
    issue = 1'b0;
    issue_missing = 1'b0;
    head_pop = 1'b0;
    engine_start = 1'b0;
    count_write = 1'b0;
    pop_request = request_stale;
    mode_next = mode;
    read_ok = |eligible & read_gate;
    pick = eligible[~last_beam] ? ~last_beam : last_beam;

    // A write burst comes next if a write waits and the last burst was a
    // read, or if no read can start.
    deciding = mode == MODE_IDLE || (mode == MODE_WRITE && (!head_valid || burst_full));
    start_write = deciding && head_valid && (last_was_read || !read_ok);
    start_read = deciding && read_ok && !(head_valid && last_was_read);

    case (mode)
      MODE_READ: begin
        // a read issued in the cycle the flush starts is killed with the rest
        if (flushing) begin
          mode_next = MODE_IDLE;
        end else if (burst_loading) begin
          // the burst registers load from the picked beam's eligibility
        end else if (burst_missing || read_turned) begin
          issue = 1'b1;
          issue_missing = burst_skip;
          op_select = ~issue_missing;
          op_read = ~issue_missing;
          if (burst_count == 7'(ELEMENTS - 1)) mode_next = MODE_IDLE;
        end
      end

      // A write cycle that finds the head empty or the burst full is itself
      // the decision cycle of the next burst (last_was_read is low here). A
      // slow case and a plain write never meet, because a plain head makes
      // none of the slow decisions.
      MODE_WRITE: begin
        if (!head_valid || burst_full) begin
          if (start_write) mode_next = MODE_WRITE;
          else if (start_read) mode_next = MODE_READ;
          else mode_next = MODE_IDLE;
        end
        engine_start = slow_close | slow_implied;
        head_pop = slow_pop | plain_write;
        if (plain_write) begin
          op_select = 1'b1;
          op_write = 1'b1;
          op_address = {head_slot[4:0], head_beam, head_index};
          count_write = 1'b1;
        end
      end

      default: begin
        if (start_write) mode_next = MODE_WRITE;
        else if (start_read) mode_next = MODE_READ;
      end
    endcase
  end

  // the picked request leaves its FIFO a cycle later, while the loading
  // cycle uses its registered eligibility
  logic [1:0] picked;

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) picked <= '0;
    else picked <= {start_read & pick, start_read & ~pick};
  end

  assign request_head_ready = pop_request | picked;

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      mode <= MODE_IDLE;
      since_read <= 3'd7;
      since_write <= 3'd7;
      read_turned <= 1'b1;
      burst_writes <= '0;
      burst_full <= 1'b0;
      last_was_read <= 1'b0;
      last_beam <= 1'b1;
      burst_loading <= 1'b0;
    end else begin
      mode <= mode_next;
      since_read <= since_read_next;
      since_write <= since_write_next;
      read_turned <= since_write_next >= 3'(TURN_WRITE_READ);

      if (start_write) begin
        burst_writes <= '0;
        burst_full <= 1'b0;
        last_was_read <= 1'b0;
      end else if (count_write) begin
        burst_writes <= burst_writes + 10'd1;
        if (burst_writes == 10'(WRITE_BURST_MAX - 1)) burst_full <= 1'b1;
      end

      burst_loading <= start_read;
      if (start_read) begin
        last_was_read <= 1'b1;
        last_beam <= pick;
      end
    end
  end

  // The burst registers have no reset. A read burst loads them before its
  // first issue, and the read pipeline carries them only beside a valid bit.
  always_ff @(posedge sram_clk) begin
    if (start_read) begin
      burst_beam <= pick;
      burst_generation <= generation;
    end

    // loading and issue happen only in a read burst, never with start_read
    if (burst_loading) begin
      burst_missing <= eligible_missing[burst_beam];
      burst_lap <= eligible_lap[burst_beam];
      burst_address <= eligible_address[burst_beam];
      burst_count <= '0;
      burst_subcarrier <= {1'b0, eligible_subcarrier[burst_beam]};
      burst_skip <= eligible_missing[burst_beam] || eligible_subcarrier[burst_beam] >= 10'(SUBCARRIERS);
    end else if (issue) begin
      burst_address[12:0] <= burst_address[12:0] + 13'd1;
      burst_count <= burst_count + 7'd1;
      burst_subcarrier <= burst_subcarrier + 11'd1;
      if (burst_subcarrier == 11'(SUBCARRIERS - 1)) burst_skip <= 1'b1;
    end
  end

  // Eligibility of each request head, two cycles behind, and held low for two
  // cycles after a pop, a close start, a close or a flush. The close start
  // matters because a close mark that empties the queue is followed at once
  // by a decision cycle.
  logic [1:0] head_change, head_changed;

  always_comb begin
    for (int b = 0; b < 2; b++)
      head_change[b] = pop_request[b] | picked[b] | engine_start | busy_any | flush_start;
  end

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      eligible <= '0;
      head_changed <= '1;
    end else begin
      eligible <= eligible_next & ~head_change & ~head_changed;
      head_changed <= head_change;
    end
  end

  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) return_used[b] <= return_fifo_used[b];
    eligible_missing <= missing_next;
    for (int b = 0; b < 2; b++) begin
      eligible_address[b] <= address_next[b];
      eligible_lap[b] <= lap_next[b];
      eligible_subcarrier[b] <= first_next[b];
    end
  end

  // ---------------------------------------------------------------------------
  // sram domain: closes, counts and written bits

  always_ff @(posedge sram_clk) begin
    if (engine_reset) begin
      last_closed_valid <= '0;
      tag_valid <= '0;
      engine_busy <= 1'b0;
      engine_plan <= 1'b0;
      engine_place <= 1'b0;
      clearing <= 1'b1;
      clear_address <= '0;
    end else begin
      // a close is planned over two cycles, then the sweep writes one row of
      // written bits per cycle, the target's row first
      if (engine_start) engine_plan <= 1'b1;

      if (engine_plan) begin
        tag_valid[engine_beam] <= 1'b0;
        engine_plan <= 1'b0;
        engine_place <= 1'b1;
      end

      if (engine_place) begin
        engine_place <= 1'b0;
        engine_busy <= 1'b1;
        last_closed_valid[engine_beam] <= 1'b1;
      end

      if (engine_busy && engine_last) engine_busy <= 1'b0;

      if (count_pending) tag_valid[count_beam] <= 1'b1;

      if (clearing) begin
        clear_address <= clear_address + 6'd1;
        if (clear_address == 6'd63) clearing <= 1'b0;
      end
    end
  end

  // a distance of 1 to 32 is tested in parts, combined when the close is placed
  assign span_high_zero = engine_span[15:6] == 10'd0;
  assign gap_high_zero = engine_gap[15:6] == 10'd0;

  // The close plan, the sweep position, the last closed slots and the run
  // counters have no reset. Each is written before the valid bits above let
  // it be used, and a run starts afresh at the first counted write of a beam.
  always_ff @(posedge sram_clk) begin
    if (engine_start) begin
      engine_beam <= head_beam;
      engine_explicit <= head_close;
      engine_close_slot <= head_close_slot;
      // the gap, and the gap less one in one adder
      engine_span <= head_gap;
      engine_gap <= head_slot + ~head_last_closed[15:0];
      engine_previous <= head_last_closed;
      engine_previous_valid <= last_closed_valid[head_beam];
      engine_written <= head_written;
    end

    // the mask is taken from the run counters, which no write moves while
    // the close is planned
    if (engine_plan) begin
      engine_tag_ok <= engine_explicit && tag_valid[engine_beam] && engine_tag == engine_close_slot[5:0];
      engine_complete_kept <= engine_complete;
      if (engine_explicit) begin
        engine_target <= engine_close_slot;
        engine_distance <= engine_span[5:0];
        engine_high_zero <= span_high_zero;
        engine_low_range <= engine_span[5:0] != 6'd0 && engine_span[5:0] <= 6'd32;
        engine_low_one <= engine_span[5:0] == 6'd1;
      end else begin
        engine_target <= engine_previous + {16'd0, engine_gap};
        engine_distance <= engine_gap[5:0];
        engine_high_zero <= gap_high_zero;
        engine_low_range <= engine_gap[5:0] != 6'd0 && engine_gap[5:0] <= 6'd32;
        engine_low_one <= engine_gap[5:0] == 6'd1;
      end
    end

    // the sweep runs down from the target's row, which gets the mask
    if (engine_place) begin
      engine_mask <= close_mask;
      engine_first <= 1'b1;
      engine_normal <= engine_previous_valid && engine_high_zero && engine_low_range;
      engine_steps <= engine_previous_valid && engine_high_zero && engine_low_range
                      ? engine_distance : 6'd32;
      engine_last <= engine_previous_valid && engine_high_zero && engine_low_one;
      engine_index <= engine_target[4:0];
      last_closed[engine_beam] <= engine_target;
    end

    if (engine_busy) begin
      engine_first <= 1'b0;
      engine_index <= engine_index - 5'd1;
      engine_steps <= engine_steps - 6'd1;
      engine_last <= engine_steps == 6'd2;
      if (engine_last) swept[engine_beam] <= engine_target;
    end

    // a write is counted in the cycle after it is issued
    if (count_pending) begin
      tag[count_beam] <= count_slot;
      if (count_new_run) run_symbol[count_beam] <= count_symbol;
      if (!count_same_slot)
        run_done[count_beam] <= '0;
      else if (count_new_run)
        run_done[count_beam] <= count_complete;
    end

    // the run counts stop at 1023, and their flags are set a cycle ahead
    for (int b = 0; b < 2; b++) begin
      if (count_pending && count_beam == 1'(b)) begin
        if (count_new_run) begin
          run_count[b] <= 10'd1;
          run_full[b] <= 1'b0;
          run_stopped[b] <= 1'b0;
        end else if (!run_stopped[b]) begin
          run_count[b] <= run_count[b] + 10'd1;
          run_full[b] <= run_count[b] == 10'(SUBCARRIERS - 1);
          run_stopped[b] <= run_count[b] == 10'd1022;
        end
      end
    end
  end

  always_ff @(posedge sram_clk) begin
    if (publish_reset) begin
      published_valid <= '0;
      tracking <= '0;
      jump_needed <= '0;
      for (int b = 0; b < 2; b++) begin
        publish_timer[b] <= '0;
        publish_state[b] <= PUBLISH_DROP;
        steps_added[b] <= '0;
        steps_done[b] <= '0;
      end
    end else begin
      // The count steps by one while valid, once for every slot a normal
      // close moved on. Any other change first drops valid for eight cycles,
      // longer than the loop side needs to see it, then jumps and settles for
      // eight more before valid rises again.
      for (int b = 0; b < 2; b++) begin
        if (publish_step[b]) steps_done[b] <= steps_done[b] + 7'd1;

        case (publish_state[b])
          PUBLISH_RUN: begin
            if (jump_needed[b]) begin
              publish_state[b] <= PUBLISH_DROP;
              published_valid[b] <= 1'b0;
              tracking[b] <= 1'b0;
              publish_timer[b] <= 4'd8;
            end
          end
          PUBLISH_DROP: begin
            if (publish_timer[b] != 4'd0) publish_timer[b] <= publish_timer[b] - 4'd1;
            else if (jump_needed[b]) publish_state[b] <= PUBLISH_JUMP;
          end
          PUBLISH_JUMP: begin
            publish_state[b] <= PUBLISH_SETTLE;
            jump_needed[b] <= 1'b0;
            tracking[b] <= 1'b1;
            steps_added[b] <= steps_done[b];
            publish_timer[b] <= 4'd8;
          end
          default: begin
            if (publish_timer[b] != 4'd0) begin
              publish_timer[b] <= publish_timer[b] - 4'd1;
            end else begin
              publish_state[b] <= PUBLISH_RUN;
              published_valid[b] <= 1'b1;
            end
          end
        endcase

        // A close adds the slots it moved on, at most 32, and they are
        // stepped off long before the next close adds more. This comes after
        // the state machine, so that a close seen in the jump cycle asks for
        // another jump.
        if (engine_finish[b]) begin
          if (tracking[b] && engine_normal) steps_added[b] <= steps_added[b] + {1'b0, engine_distance};
          else jump_needed[b] <= 1'b1;
        end
      end
    end
  end

  // The publisher reacts to a finished sweep a cycle later. Its step is
  // decided a cycle ahead from registers, at most every other cycle, so the
  // decision never sees a count that a step is just changing.
  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) begin
      engine_finish[b] <= !engine_reset && engine_busy && engine_last && engine_beam == 1'(b);
      publish_step[b] <= !publish_reset && publish_state[b] == PUBLISH_RUN && !jump_needed[b]
                         && !engine_finish[b] && !publish_step[b] && steps_added[b] != steps_done[b];
    end
  end

  // the published count itself has no reset
  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (publish_state[b] == PUBLISH_JUMP)
        published[b] <= swept[b];
      else if (publish_step[b])
        published[b] <= published[b] + 32'd1;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (clearing) written_rows[clear_address] <= '0;
    else if (engine_busy) written_rows[{engine_index, engine_beam}] <= engine_first ? engine_mask : '0;
  end

  // ---------------------------------------------------------------------------
  // sram domain: flush

  always_ff @(posedge sram_clk) begin
    if (sram_fifo_reset) begin
      flushing <= 1'b0;
      generation <= '0;
      need_flush <= 1'b1;
    end else begin
      flushing <= ack_request;
      if (flush_start) generation <= generation + 2'd1;
      if (ack_ready && ack_request) need_flush <= 1'b0;
    end
  end

  // every read in flight is killed when the flush starts, so the
  // acknowledge can follow at once
  assign ack_ready = flushing;

  // The read gate is registered, so a read burst can start in the cycle the
  // flush starts. It is then left at once, before its first issue, and its
  // request carries the old generation, which the loop side gives up anyway.
  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) read_gate <= 1'b0;
    else read_gate <= ~ack_request & ~need_flush;
  end

  // ---------------------------------------------------------------------------
  // sram domain: bus registers, read pipeline and pushes

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset) begin
      bus_select <= 1'b0;
      bus_write <= 1'b0;
      delayed_valid <= 1'b0;
      bus_drive <= 1'b0;
      bus_output_disable <= 1'b0;
    end else begin
      bus_select <= op_select;
      bus_write <= op_write;
      delayed_valid <= bus_write;
      bus_drive <= delayed_valid;
      bus_output_disable <= bus_write | delayed_valid;
    end
  end

  always_ff @(posedge sram_clk) begin
    bus_address <= op_address;
    op_data <= head_code;
    delayed_data <= op_data;
    bus_write_data <= delayed_data;
  end

  always_ff @(posedge sram_clk) begin
    if (sequencer_reset || flush_start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_LATENCY-1:1], issue};
    end
  end

  always_ff @(posedge sram_clk) begin
    stage_beam <= {stage_beam[READ_LATENCY-1:1], burst_beam};
    stage_missing <= {stage_missing[READ_LATENCY-1:1], issue_missing};
    stage_lap <= {stage_lap[READ_LATENCY-1:1], burst_lap};
    stage_generation[1] <= burst_generation;
    for (int i = 2; i <= READ_LATENCY; i++) stage_generation[i] <= stage_generation[i-1];
  end

  // the expected lap is added to the word, so the lap compare happens after
  // the decoder and a single error in the lap bit is still corrected
  always_comb begin : push
    logic [35:0] word;
    word = stage_missing[READ_LATENCY] ? LAP_CODEWORD
         : (bus_read_data ^ (stage_lap[READ_LATENCY] ? LAP_CODEWORD : 36'd0));
    return_push_data = {stage_generation[READ_LATENCY], word};
    for (int b = 0; b < 2; b++)
      return_push[b] = stage_valid[READ_LATENCY] && stage_beam[READ_LATENCY] == 1'(b);
  end

  // An issue is counted a cycle late, and a push comes at least six cycles
  // after its issue, so the count never goes below zero.
  logic [1:0] issued;

  always_ff @(posedge sram_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (sequencer_reset || flush_start) begin
        issued[b] <= 1'b0;
        pending[b] <= '0;
      end else begin
        issued[b] <= issue && burst_beam == 1'(b);
        pending[b] <= pending[b] + 9'(issued[b]) - 9'(return_push[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // loop domain: requests, abandons and returns

  logic [1:0]  generation_previous;
  logic        generation_change, abandon;
  logic [1:0][10:0] owed;
  logic [1:0][10:0] missing_owed;

  assign generation_change = generation_seen != generation_previous;
  assign flush_start_request = need_seen & ~flush_busy;
  assign abandon = generation_change | flush_start_request;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_ready[b] = ~loop_fifo_reset & ~flush_busy & ~need_seen & request_fifo_ready[b]
                         & ({1'b0, owed[b]} + {1'b0, missing_owed[b]} <= 12'(OWED_LIMIT));
      request_accept[b] = request_valid[b] & request_ready[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_return
    logic [28:0] data;
    logic        corrected, uncorrectable;
    logic        load, take_missing, take_real, drop;
    logic        word_valid, word_consume;
    logic [RETURN_WIDTH-1:0] word;
    logic        out_valid;
    logic [13:0] out_i, out_q;
    logic [1:0]  out_status;

    // the FIFO's block RAM output is slow, so the word is registered first
    assign return_head_ready[b] = ~word_valid | word_consume;

    always_ff @(posedge loop_clk) begin
      if (beam_reset[b]) word_valid <= 1'b0;
      else if (return_head_ready[b]) word_valid <= return_head_valid[b];
    end

    always_ff @(posedge loop_clk) begin
      if (return_head_ready[b]) word <= return_head_data[b];
    end

    secded_decode decoder (
      .word(word[35:0]),
      .data(data),
      .corrected(corrected),
      .uncorrectable(uncorrectable)
    );

    assign load = ~out_valid | return_ready[b];
    assign take_missing = load & (missing_owed[b] != 11'd0);
    assign drop = word_valid & (flush_busy | word[37:36] != generation_seen | owed[b] == 11'd0);
    assign take_real = load & ~take_missing & word_valid & ~drop & ~abandon;
    assign word_consume = drop | take_real;

    always_ff @(posedge loop_clk) begin
      if (beam_reset[b]) begin
        out_valid <= 1'b0;
        owed[b] <= '0;
        missing_owed[b] <= '0;
      end else begin
        if (take_missing || take_real) out_valid <= 1'b1;
        else if (load) out_valid <= 1'b0;

        owed[b] <= (abandon ? 11'd0 : owed[b]) + (request_accept[b] ? 11'(ELEMENTS) : 11'd0)
                   - 11'(take_real);
        missing_owed[b] <= missing_owed[b] + (abandon ? owed[b] : 11'd0) - 11'(take_missing);
      end
    end

    // the returned element has no reset, out_valid marks it
    always_ff @(posedge loop_clk) begin
      if (take_missing) begin
        out_status <= ELEMENT_MISSING;
        out_i <= '0;
        out_q <= '0;
      end else if (take_real) begin
        if (uncorrectable) begin
          out_status <= ELEMENT_UNCORRECTABLE;
          out_i <= '0;
          out_q <= '0;
        end else if (data[28]) begin
          out_status <= ELEMENT_MISSING;
          out_i <= '0;
          out_q <= '0;
        end else begin
          out_status <= corrected ? ELEMENT_CORRECTED : ELEMENT_OK;
          out_i <= data[13:0];
          out_q <= data[27:14];
        end
      end
    end

    assign return_valid[b] = out_valid;
    assign return_i[b] = out_i;
    assign return_q[b] = out_q;
    assign return_status[b] = out_status;
  end

  always_ff @(posedge loop_clk) begin
    if (loop_fifo_reset) generation_previous <= '0;
    else generation_previous <= generation_seen;
  end

endmodule
