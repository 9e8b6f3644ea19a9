// Staging registers, the committed parameter-set queue and the four beam lookups.
// A commit copies the staging memory field by field into a free entry of the set
// memories and only then decides the set's effective slot, so no entry is written
// while a lookup can reach it. At each slot boundary the set due at the new slot
// becomes the set in force, and the sets of the two slots before stay reachable.
module regs_parameter_sets
  import cetara_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // register port, word offsets 0x00 to 0x43 from 0x080
  input  logic                reg_write,
  input  logic                reg_read,
  input  logic [6:0]          reg_address,
  input  logic [31:0]         reg_write_data,
  output logic [31:0]         reg_read_data,
  input  logic                reg_clear,         // a read elsewhere, which zeroes reg_read_data
  input  logic                reg_taken,
  input  logic [7:0]          reg_taken_count,   // count field (15:8) of the word taken

  // slot timer
  input  logic [31:0]         slot_count,
  input  logic                slot_end,
  input  logic                slot_end_near,     // slot_end now or in the next cycle
  output logic                committed_late,

  // lookups, one per beam
  input  logic [3:0][31:0]    query_slot,
  output beam_params_t [3:0]  query_params,
  output logic [3:0][31:0]    query_slot_offset,
  output logic [3:0][31:0]    query_effective_slot
);

  localparam int ENTRIES = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int FIELDS = 9;

  localparam logic [3:0] DOPPLER_FREQUENCY_LOW = 4'h0;
  localparam logic [3:0] DOPPLER_FREQUENCY_HIGH = 4'h1;
  localparam logic [3:0] DOPPLER_RAMP = 4'h2;
  localparam logic [3:0] OFFSET_STEP = 4'h3;
  localparam logic [3:0] DRIFT_STEP = 4'h4;
  localparam logic [3:0] THRESHOLD = 4'h5;
  localparam logic [3:0] SEARCH_CONTROL = 4'h6;
  localparam logic [3:0] LOOP_CONTROL = 4'h7;
  localparam logic [3:0] LLR_CONTROL = 4'h8;

  localparam logic [6:0] SLOT_OFFSET = 7'h40;
  localparam logic [6:0] SET_SLOT = 7'h41;
  localparam logic [6:0] SET_COMMIT = 7'h42;
  localparam logic [6:0] SET_STATUS = 7'h43;

  function automatic logic [31:0] field_mask(logic [3:0] field);
    case (field)
      DOPPLER_FREQUENCY_LOW, DOPPLER_RAMP: return 32'hFFFF_FFFF;
      DOPPLER_FREQUENCY_HIGH, OFFSET_STEP, DRIFT_STEP, THRESHOLD: return 32'h0000_FFFF;
      SEARCH_CONTROL: return 32'h0000_010F;
      LOOP_CONTROL: return 32'h0000_0F0F;
      LLR_CONTROL: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_default(logic [3:0] field);
    case (field)
      OFFSET_STEP: return 32'd500;
      DRIFT_STEP: return 32'd100;
      THRESHOLD: return 32'd4352;
      SEARCH_CONTROL: return 32'h0000_0107;
      LOOP_CONTROL: return 32'h0000_0603;
      default: return 32'h0;
    endcase
  endfunction

  // sequencer states
  typedef enum logic [2:0] {FILL, IDLE, COPY, SCAN, DECIDE} state_t;

  state_t     state;
  logic       initial_copy;
  logic [5:0] step, next_step;   // {beam, field} during FILL and COPY, queue index during SCAN
  logic [5:0] copy_address;
  logic       staging_read, copy_move;

  // The copy waits in the cycle after the strobe of an SPI staging read, as it did
  // when both shared a read port, so that a commit keeps its timing.
  always_ff @(posedge clk) begin
    if (reset) staging_read <= 1'b0;
    else staging_read <= reg_read && !reg_address[6];
  end

  assign copy_move = (state == COPY) && !staging_read;

  // the copied word arrives a cycle after its step
  logic [31:0] copy_word;
  logic        copy_write;
  logic [5:0]  copy_step;

  // Staging memory in block RAM, addressed {beam, field}; bits outside a field are
  // stored as zero. Register reads use a second copy (shadow) that a write can never
  // meet, since the SPI slave does one access at a time.
  logic [5:0]  staging_write_address;
  logic [31:0] staging_write_data, shadow_word;
  logic        staging_write;

  logic [3:0] write_field;
  logic       filling;

  assign filling = (state == FILL);
  assign write_field = reg_address[3:0];
  assign staging_write = filling || (reg_write && !reg_address[6]);
  assign staging_write_address = filling ? step : reg_address[5:0];
  assign staging_write_data = filling ? field_default(step[3:0])
                                      : reg_write_data & field_mask(write_field);

  // The copy reads the memory a cycle ahead through its output register, so the
  // word is the one the step addressed a cycle before. A register write in the
  // cycle of that read is not in the memory output and is forwarded instead, over
  // two stages, so that no logic follows the memory output.
  logic [31:0] forward_data, forward_word, staging_held;
  logic        forward_hit, forward_last;

  regs_block_ram staging (
    .clk(clk), .write_enable(staging_write), .write_address(staging_write_address),
    .write_data(staging_write_data), .read_enable(1'b1), .read_address(copy_address),
    .read_data(staging_held)
  );

  always_ff @(posedge clk) begin
    forward_hit <= staging_write && staging_write_address == copy_address;
    forward_data <= staging_write_data;
    forward_last <= forward_hit;
    forward_word <= forward_data;
  end

  // The shadow word stands in the second cycle after the read strobe, in the
  // output register of its block RAM.
  regs_block_ram shadow (
    .clk(clk), .write_enable(staging_write), .write_address(staging_write_address),
    .write_data(staging_write_data), .read_enable(reg_read), .read_address(reg_address[5:0]),
    .read_data(shadow_word)
  );

  // slot offset and set slot
  logic [31:0] staged_offset, set_slot;
  logic        commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
      staged_offset <= '0;
      set_slot <= '0;
    end else begin
      commit <= reg_write && reg_address == SET_COMMIT && reg_write_data[0];
      if (reg_write && reg_address == SLOT_OFFSET) staged_offset <= reg_write_data;
      if (reg_write && reg_address == SET_SLOT) set_slot <= reg_write_data;
    end
  end

  // queue state
  logic [QUEUE_DEPTH-1:0]       waiting_valid;
  logic [QUEUE_DEPTH-1:0][2:0]  waiting_entry;
  logic [QUEUE_DEPTH-1:0][31:0] waiting_slot;
  logic [2:0][2:0]              history;    // entries in force at slots n, n-1, n-2
  logic [15:0]                  effective_now;
  logic [7:0]                   refused;
  logic [2:0]                   waiting_count;

  always_comb begin
    waiting_count = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) waiting_count = waiting_count + 3'(waiting_valid[k]);
  end

  // free entry: neither waiting nor in the history
  logic [2:0]         target, free_entry;
  logic [ENTRIES-1:0] in_use;

  for (genvar e = 0; e < ENTRIES; e++) begin : usage
    logic [QUEUE_DEPTH-1:0] held;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : waiting
      assign held[k] = waiting_valid[k] && waiting_entry[k] == 3'(e);
    end

    assign in_use[e] = |held || history[0] == 3'(e) || history[1] == 3'(e)
                     || history[2] == 3'(e);
  end

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) if (!in_use[e]) free_entry = 3'(e);
  end

  // Sets due at the next slot, registered. The flags are a cycle old, which is safe
  // because boundaries are at least two cycles apart and no decision is taken in the
  // cycle before a boundary.
  logic [31:0]            next_slot;
  logic [QUEUE_DEPTH-1:0] due, free_slot;
  logic                   any_due;
  logic [2:0]             due_entry;
  logic [15:0]            due_slot;
  logic [QUEUE_DEPTH-1:0][2:0]  due_entries;
  logic [QUEUE_DEPTH-1:0][15:0] due_slots;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : match
    assign due_entries[k] = due[k] ? waiting_entry[k] : 3'd0;
    assign due_slots[k] = due[k] ? waiting_slot[k][15:0] : 16'd0;
    if (k == 0) begin : first
      assign free_slot[k] = !waiting_valid[k];
    end else begin : later
      assign free_slot[k] = !waiting_valid[k] && &waiting_valid[k-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) due <= '0;
    else for (int k = 0; k < QUEUE_DEPTH; k++) due[k] <= waiting_valid[k] && waiting_slot[k] == next_slot;
  end

  assign due_entry = due_entries[0] | due_entries[1] | due_entries[2] | due_entries[3];
  assign due_slot = due_slots[0] | due_slots[1] | due_slots[2] | due_slots[3];
  assign any_due = |due;

  // effective slot of the commit; the late flag is registered, because selecting
  // set_slot by a flag derived from its own difference expands into a large mux
  logic [31:0] ahead, effective_new;
  logic        late;

  assign ahead = set_slot - slot_count;
  assign effective_new = late ? next_slot : set_slot;

  // The scan looks for a waiting set with the same effective slot, one per cycle,
  // reading in one cycle and comparing in the next. A slot boundary changes both the
  // queue and the effective slot, so it restarts the scan, which waits a cycle for
  // the late flag. The decision falls neither on a boundary nor in the cycle before.
  logic [31:0] scan_word, scan_effective;
  logic [1:0]  scan_index, scan_loaded_index, same_index;
  logic        scan_live, scan_loaded, scan_hold;
  logic        same_found, decide, refuse, accept, boundary_last;

  assign scan_index = step[1:0];
  assign scan_hold = slot_end || boundary_last;

  always_ff @(posedge clk) begin
    scan_word <= waiting_slot[scan_index];
    scan_live <= waiting_valid[scan_index];
    scan_loaded_index <= scan_index;
    scan_effective <= effective_new;
  end

  always_ff @(posedge clk) begin
    if (reset) scan_loaded <= 1'b0;
    else scan_loaded <= (state == SCAN) && !scan_hold && step[2] == 1'b0;
  end
  assign decide = (state == DECIDE) && !initial_copy && !slot_end_near;
  assign refuse = decide && !same_found && &waiting_valid;
  assign accept = decide && !refuse;

  regs_read_counter #(.WIDTH(8)) refused_counter (
    .clk(clk), .reset(reset), .count_event(refuse),
    .taken(reg_taken && reg_address == SET_STATUS), .taken_count(reg_taken_count), .count(refused)
  );

  // The step is worked out a cycle ahead, because it addresses the staging memory
  // for the copy. That address only matters for a copy cycle, which follows a
  // copy cycle, the commit in IDLE or the last FILL cycle, so it is zero outside
  // COPY and skips the other states' terms.
  logic [5:0] copy_next;

  always_comb begin
    if (step[3:0] != 4'(FIELDS - 1)) copy_next = step + 6'd1;
    else if (step[5:4] != 2'd3) copy_next = {step[5:4] + 2'd1, 4'd0};
    else copy_next = '0;
  end

  assign copy_address = (state != COPY) ? 6'd0 : staging_read ? step : copy_next;

  always_comb begin
    next_step = step;
    if (reset) next_step = '0;
    else begin
      case (state)
        FILL: next_step = step + 6'd1;
        IDLE: if (commit) next_step = '0;
        COPY: if (copy_move) next_step = copy_next;
        SCAN: next_step = scan_hold ? 6'd0 : step + 6'd1;
        default: if (!initial_copy && slot_end) next_step = '0;
      endcase
    end
  end

  always_ff @(posedge clk) step <= next_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FILL;
      initial_copy <= 1'b1;
      target <= '0;
      next_slot <= 32'd1;
      same_found <= 1'b0;
      boundary_last <= 1'b0;
      waiting_valid <= '0;
      history <= '0;
      effective_now <= '0;
      committed_late <= 1'b0;
    end else begin
      committed_late <= accept && late;
      boundary_last <= slot_end;
      if (slot_end) next_slot <= next_slot + 32'd1;

      case (state)
        FILL: if (step == 6'd63) state <= COPY;

        IDLE: if (commit) begin
          target <= free_entry;
          state <= COPY;
        end

        COPY: if (copy_move) begin
          if (step[3:0] == 4'(FIELDS - 1) && step[5:4] == 2'd3) begin
            same_found <= 1'b0;
            if (initial_copy) state <= DECIDE;
            else state <= SCAN;
          end
        end

        SCAN: begin
          if (scan_hold) same_found <= 1'b0;
          else begin
            if (scan_loaded && scan_live && scan_word == scan_effective) begin
              same_found <= 1'b1;
              same_index <= scan_loaded_index;
            end
            if (step[2]) state <= DECIDE;
          end
        end

        default: begin
          if (initial_copy) begin
            initial_copy <= 1'b0;
            state <= IDLE;
          end else if (slot_end) begin
            same_found <= 1'b0;
            state <= SCAN;
          end else if (decide) state <= IDLE;
        end
      endcase

      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (accept && (same_found ? same_index == 2'(k) : free_slot[k])) waiting_valid[k] <= 1'b1;
        if (slot_end && due[k]) waiting_valid[k] <= 1'b0;
      end

      // slot boundary
      if (slot_end) begin
        history[2] <= history[1];
        history[1] <= history[0];
        if (any_due) begin
          history[0] <= due_entry;
          effective_now <= due_slot;
        end
      end

    end
  end

  // The late flag, the waiting entries and their slots are not reset. The flag is
  // written every cycle, and an entry is read only while its waiting_valid is set.
  always_ff @(posedge clk) begin
    late <= ahead[31] || ahead == 32'd0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (accept && (same_found ? same_index == 2'(k) : free_slot[k])) begin
        waiting_entry[k] <= target;
        waiting_slot[k] <= effective_new;
      end
    end
  end

  // Entry in force for each query, in two stages. The history is sampled with the
  // slot difference, so a boundary between the stages cannot mix old and new. The
  // second stage is the address register of the set memories, so the entry and the
  // turn are taken here as the values they will hold in the next cycle.
  logic [3:0][31:0] query_age;
  logic [2:0][2:0]  history_sample;
  logic [3:0][2:0]  query_entry;
  logic             turn, next_turn;

  assign next_turn = !reset && !turn;

  always_ff @(posedge clk) begin
    if (reset) history_sample <= '0;
    else history_sample <= history;
    turn <= next_turn;
  end

  // An age of three slots or more is flagged with the difference, to keep the
  // wide test out of the path into the memory address.
  for (genvar b = 0; b < 4; b++) begin : resolve
    // bits 30:2 of the age are read through old_age
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] age;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] difference;
    logic        old_age;

    assign age = query_age[b];
    assign difference = slot_count - query_slot[b];

    // The age is not reset, because every history entry is zero until the first
    // slot boundary, whatever the age selects.
    always_ff @(posedge clk) begin
      query_age[b] <= difference;
      old_age <= difference[30:2] != '0 || difference[1:0] == 2'd3;
    end

    assign query_entry[b] = reset ? 3'd0
                          : age[31] ? history_sample[0]
                          : old_age ? history_sample[2]
                          : history_sample[age[1:0]];
  end

  // Set memories, one group per side: a memory per field by {entry, beam}, and the
  // slot offset and effective slot by entry. Each memory has one read port, which
  // the side's two beams use on alternate cycles.
  logic [1:0] copy_beam;
  logic [3:0] copy_field;

  // the slot word of an accepted set is written a cycle later, still before any
  // boundary can promote it
  logic        slot_write;
  logic [63:0] slot_word_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= 1'b0;
      copy_write <= 1'b0;
    end else begin
      slot_write <= (state == DECIDE) && (accept || initial_copy);
      copy_write <= copy_move;
    end
  end

  always_ff @(posedge clk) begin
    slot_word_in <= {staged_offset, initial_copy ? 32'd0 : effective_new};
    copy_step <= step;
  end

  assign copy_word = forward_last ? forward_word : staging_held;
  assign copy_beam = copy_step[5:4];
  assign copy_field = copy_step[3:0];

  // A beam's fields are gathered and written as one row in the cycle after its last
  // field, since a block RAM row has a single write enable. The row is unreachable
  // until then.
  beam_params_t row;
  logic         row_write;
  logic [1:0]   row_beam;

  always_ff @(posedge clk) begin
    if (copy_write) begin
      case (copy_field)
        DOPPLER_FREQUENCY_LOW: row.doppler_frequency[31:0] <= copy_word;
        DOPPLER_FREQUENCY_HIGH: row.doppler_frequency[47:32] <= copy_word[15:0];
        DOPPLER_RAMP: row.doppler_ramp <= copy_word;
        OFFSET_STEP: row.offset_step <= copy_word[15:0];
        DRIFT_STEP: row.drift_step <= copy_word[15:0];
        THRESHOLD: row.threshold <= copy_word[15:0];
        SEARCH_CONTROL: {row.enable, row.offset_bins} <= {copy_word[8], copy_word[3:0]};
        LOOP_CONTROL: {row.loop_gain_frequency, row.loop_gain_phase} <= {copy_word[11:8], copy_word[3:0]};
        default: row.llr_offset <= copy_word[7:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) row_write <= 1'b0;
    else row_write <= copy_write && copy_field == LLR_CONTROL;
    row_beam <= copy_beam;
  end

  for (genvar s = 0; s < 2; s++) begin : side
    // Block RAM without collision logic: an entry is written only while no lookup
    // can reach it, except in the refill after a reset.
    (* ram_style = "block", no_rw_check *) beam_params_t params_memory [16];
    (* ram_style = "block", no_rw_check *) logic [63:0] slot_memory [8];
    logic [3:0]   write_address, read_address;
    logic         write_side;
    logic [2:0]   entry;
    beam_params_t params_word;
    logic [63:0]  slot_word;

    assign write_address = {target, row_beam[0]};
    assign write_side = row_write && row_beam[1] == 1'(s);

    always_ff @(posedge clk) begin
      if (write_side) params_memory[write_address] <= row;
      if (slot_write) slot_memory[target] <= slot_word_in;
    end

    assign entry = next_turn ? query_entry[2 * s + 1] : query_entry[2 * s];
    assign read_address = {entry, next_turn};

    always_ff @(posedge clk) begin
      params_word <= params_memory[read_address];
      slot_word <= slot_memory[entry];
    end

    always_ff @(posedge clk) begin
      if (turn) begin
        query_params[2 * s + 1] <= params_word;
        {query_slot_offset[2 * s + 1], query_effective_slot[2 * s + 1]} <= slot_word;
      end else begin
        query_params[2 * s] <= params_word;
        {query_slot_offset[2 * s], query_effective_slot[2 * s]} <= slot_word;
      end
    end
  end

  // Register reads, staging words a cycle after the others. Each word is zero
  // unless it belongs to the last read, so the two are ORed.
  logic [31:0] staging_read_data, other_read_data;

  // The staging word is shown for the one cycle in which the SPI slave takes it.
  // The other word is loaded by every read of any source, so neither is reset.
  logic staging_shown;

  always_ff @(posedge clk) staging_shown <= staging_read;

  assign staging_read_data = staging_shown ? shadow_word : '0;

  always_ff @(posedge clk) begin
    if (reg_clear) other_read_data <= '0;
    if (reg_read) begin
      case (reg_address)
        SLOT_OFFSET: other_read_data <= staged_offset;
        SET_SLOT: other_read_data <= set_slot;
        SET_STATUS: other_read_data <= {effective_now, refused, 5'd0, waiting_count};
        default: other_read_data <= '0;
      endcase
    end
  end

  assign reg_read_data = staging_read_data | other_read_data;

endmodule
