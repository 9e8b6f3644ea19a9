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
  logic [5:0] step;          // {beam, field} during FILL and COPY, queue index during SCAN
  logic       staging_read, copy_move;

  // An SPI read of a staging register takes the read port in the cycle after its
  // strobe, and the copy waits for that cycle.
  always_ff @(posedge clk) begin
    if (reset) staging_read <= 1'b0;
    else staging_read <= reg_read && !reg_address[6];
  end

  assign copy_move = (state == COPY) && !staging_read;

  // the copied word is registered before it is written into the set memories
  logic [31:0] copy_word;
  logic        copy_write;
  logic [5:0]  copy_step;

  // staging memory, addressed {beam, field}; bits outside a field are stored as zero
  logic [31:0] staging [64];
  logic [5:0]  staging_write_address, staging_read_address;
  logic [31:0] staging_write_data, staging_word;
  logic        staging_write;

  logic [3:0] write_field;
  logic       filling;

  assign filling = (state == FILL);
  assign write_field = reg_address[3:0];
  assign staging_write = filling || (reg_write && !reg_address[6]);
  assign staging_write_address = filling ? step : reg_address[5:0];
  assign staging_write_data = filling ? field_default(step[3:0])
                                      : reg_write_data & field_mask(write_field);

  assign staging_read_address = staging_read ? reg_address[5:0] : step;

  always_ff @(posedge clk) begin
    if (staging_write) staging[staging_write_address] <= staging_write_data;
  end

  assign staging_word = staging[staging_read_address];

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

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FILL;
      initial_copy <= 1'b1;
      step <= '0;
      target <= '0;
      next_slot <= 32'd1;
      late <= 1'b0;
      same_found <= 1'b0;
      same_index <= '0;
      boundary_last <= 1'b0;
      waiting_valid <= '0;
      waiting_entry <= '0;
      waiting_slot <= '0;
      history <= '0;
      effective_now <= '0;
      committed_late <= 1'b0;
    end else begin
      committed_late <= accept && late;
      late <= ahead[31] || ahead == 32'd0;
      boundary_last <= slot_end;
      if (slot_end) next_slot <= next_slot + 32'd1;

      case (state)
        FILL: begin
          step <= step + 6'd1;
          if (step == 6'd63) state <= COPY;
        end

        IDLE: if (commit) begin
          target <= free_entry;
          step <= '0;
          state <= COPY;
        end

        COPY: if (copy_move) begin
          if (step[3:0] != 4'(FIELDS - 1)) step <= step + 6'd1;
          else if (step[5:4] != 2'd3) step <= {step[5:4] + 2'd1, 4'd0};
          else begin
            step <= '0;
            same_found <= 1'b0;
            if (initial_copy) state <= DECIDE;
            else state <= SCAN;
          end
        end

        SCAN: begin
          if (scan_hold) begin
            step <= '0;
            same_found <= 1'b0;
          end else begin
            if (scan_loaded && scan_live && scan_word == scan_effective) begin
              same_found <= 1'b1;
              same_index <= scan_loaded_index;
            end
            step <= step + 6'd1;
            if (step[2]) state <= DECIDE;
          end
        end

        default: begin
          if (initial_copy) begin
            initial_copy <= 1'b0;
            state <= IDLE;
          end else if (slot_end) begin
            step <= '0;
            same_found <= 1'b0;
            state <= SCAN;
          end else if (decide) state <= IDLE;
        end
      endcase

      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (accept && (same_found ? same_index == 2'(k) : free_slot[k])) begin
          waiting_valid[k] <= 1'b1;
          waiting_entry[k] <= target;
          waiting_slot[k] <= effective_new;
        end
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

  // Entry in force for each query, in two stages. The history is sampled with the
  // slot difference, so a boundary between the stages cannot mix old and new.
  logic [3:0][31:0] query_age;
  logic [2:0][2:0]  history_sample;
  logic [3:0][2:0]  query_entry;
  logic             turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_sample <= '0;
      turn <= 1'b0;
    end else begin
      history_sample <= history;
      turn <= ~turn;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : resolve
    logic [31:0] age;

    assign age = query_age[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        query_age[b] <= '0;
        query_entry[b] <= '0;
      end else begin
        query_age[b] <= slot_count - query_slot[b];
        if (age[31]) query_entry[b] <= history_sample[0];
        else if (age[30:2] != '0 || age[1:0] == 2'd3) query_entry[b] <= history_sample[2];
        else query_entry[b] <= history_sample[age[1:0]];
      end
    end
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
      slot_word_in <= '0;
    end else begin
      slot_write <= (state == DECIDE) && (accept || initial_copy);
      slot_word_in <= {staged_offset, initial_copy ? 32'd0 : effective_new};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_write <= 1'b0;
      copy_step <= '0;
      copy_word <= '0;
    end else begin
      copy_write <= copy_move;
      copy_step <= step;
      copy_word <= staging_word;
    end
  end

  assign copy_beam = copy_step[5:4];
  assign copy_field = copy_step[3:0];

  for (genvar s = 0; s < 2; s++) begin : side
    logic [31:0] frequency_low [16], ramp [16];
    logic [15:0] frequency_high [16], offset_step [16], drift_step [16], threshold [16];
    logic [4:0]  search [16];
    logic [7:0]  loop_gains [16], llr [16];
    logic [63:0] slot_memory [8];
    logic [3:0]  write_address, read_address;
    logic        write_side;
    logic [2:0]  entry;
    beam_params_t params_word;
    logic [63:0] slot_word;

    assign write_address = {target, copy_beam[0]};
    assign write_side = copy_write && copy_beam[1] == 1'(s);

    always_ff @(posedge clk) begin
      if (write_side) begin
        case (copy_field)
          DOPPLER_FREQUENCY_LOW: frequency_low[write_address] <= copy_word;
          DOPPLER_FREQUENCY_HIGH: frequency_high[write_address] <= copy_word[15:0];
          DOPPLER_RAMP: ramp[write_address] <= copy_word;
          OFFSET_STEP: offset_step[write_address] <= copy_word[15:0];
          DRIFT_STEP: drift_step[write_address] <= copy_word[15:0];
          THRESHOLD: threshold[write_address] <= copy_word[15:0];
          SEARCH_CONTROL: search[write_address] <= {copy_word[8], copy_word[3:0]};
          LOOP_CONTROL: loop_gains[write_address] <= {copy_word[11:8], copy_word[3:0]};
          default: llr[write_address] <= copy_word[7:0];
        endcase
      end
      if (slot_write) slot_memory[target] <= slot_word_in;
    end

    assign entry = turn ? query_entry[2 * s + 1] : query_entry[2 * s];
    assign read_address = {entry, turn};

    assign params_word.doppler_frequency = {frequency_high[read_address], frequency_low[read_address]};
    assign params_word.doppler_ramp = ramp[read_address];
    assign params_word.offset_step = offset_step[read_address];
    assign params_word.drift_step = drift_step[read_address];
    assign {params_word.enable, params_word.offset_bins} = search[read_address];
    assign params_word.threshold = threshold[read_address];
    assign {params_word.loop_gain_frequency, params_word.loop_gain_phase} = loop_gains[read_address];
    assign params_word.llr_offset = llr[read_address];
    assign slot_word = slot_memory[entry];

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

  // register reads, staging words a cycle after the others
  logic [31:0] staging_read_data, other_read_data;
  logic        staging_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_read_data <= '0;
      other_read_data <= '0;
      staging_last <= 1'b0;
    end else begin
      if (staging_read) staging_read_data <= staging_word;
      if (reg_read) begin
        staging_last <= !reg_address[6];
        case (reg_address)
          SLOT_OFFSET: other_read_data <= staged_offset;
          SET_SLOT: other_read_data <= set_slot;
          SET_STATUS: other_read_data <= {effective_now, refused, 5'd0, waiting_count};
          default: other_read_data <= '0;
        endcase
      end
    end
  end

  assign reg_read_data = staging_last ? staging_read_data : other_read_data;

endmodule
