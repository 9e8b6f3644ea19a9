// Frame arbiter, deadline check and transmit MAC in eth_tx_clk. When the MAC
// is free, the arbiter takes the head record of the next beam after the last
// one served, round-robin, and sends it only if the last byte of its gap will
// leave before the slot's deadline (slot end plus 2 ms), otherwise drops it.
// The MAC then emits preamble, addresses, EtherType, payload, padding, FCS and
// gap as one byte a clock, and fills in the dropped-frames field of a summary.
module eth_transmit
  import eth_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // settings
  input  logic                   usable,
  input  logic [47:0]            destination,
  input  logic [47:0]            source,
  input  logic [15:0]            gap,

  // time base: quarter slots and cycles into the quarter
  input  logic [33:0]            quarter,
  input  logic [13:0]            elapsed,

  // records
  input  logic [BEAMS-1:0]       head_valid,
  input  logic [BEAMS-1:0]       head_kind,
  input  logic [BEAMS-1:0][31:0] head_slot,
  input  logic [BEAMS-1:0][10:0] head_start,
  input  logic [BEAMS-1:0][10:0] head_length,
  output logic [BEAMS-1:0]       head_pop,
  output logic [10:0]            read_address,
  input  logic [BEAMS-1:0][7:0]  read_data,

  // to the RGMII cells
  output logic [7:0]             tx_data,
  output logic                   tx_enable,

  output logic [31:0]            sent_frames,
  output logic [31:0]            dropped_candidates,
  output logic [31:0]            dropped_summaries
);

  // The margin covers the lag of the time base (4 to 24 cycles) and clock offset.
  localparam int DECISION_CYCLES = 5;
  localparam int OUTPUT_CYCLES = 3;
  localparam int PIPELINE_CYCLES = DECISION_CYCLES + OUTPUT_CYCLES;
  localparam int TIME_MARGIN = 32;
  localparam int FRAME_OVERHEAD = 8 + 14 + 4 + 12;
  localparam int DEADLINE_SLOTS = 5;      // slot end plus 2 ms, from the slot start
  localparam int RANGE_QUARTERS = 32;

  typedef enum logic [2:0] {IDLE, TIMING, RANGE, COMPARE, DECIDE, BUSY} state_t;

  state_t      state;
  logic [1:0]  beam;
  logic [1:0]  last_served;
  logic        kind;
  logic [31:0] slot;
  logic [10:0] start;
  logic [10:0] length;
  logic [33:0] sample_quarter;
  logic [13:0] sample_elapsed;
  logic [33:0] quarters_left;
  logic [16:0] overhead;
  logic [16:0] base;
  logic [10:0] padded;
  logic [16:0] needed;
  logic [18:0] remaining;
  logic        late;
  logic        far;
  logic        send;
  logic        saturated;
  logic        engine_done;
  logic        payload_done;

  // Round-robin choice, one-hot so that the head fields pass an AND-OR of two
  // levels instead of a multiplexer behind the encoded beam number.
  logic [BEAMS-1:0] pick;
  logic [1:0]       choice;
  logic             picked_kind;
  logic [31:0]      picked_slot;
  logic [10:0]      picked_start;
  logic [10:0]      picked_length;

  always_comb begin
    pick = '0;
    for (int step = BEAMS; step >= 1; step--) begin
      if (head_valid[2'(last_served + 2'(step))]) begin
        pick = '0;
        pick[2'(last_served + 2'(step))] = 1'b1;
      end
    end
  end

  always_comb begin
    choice = '0;
    picked_kind = 1'b0;
    picked_slot = '0;
    picked_start = '0;
    picked_length = '0;
    for (int b = 0; b < BEAMS; b++) begin
      choice = choice | (pick[b] ? 2'(b) : 2'd0);
      picked_kind = picked_kind | (pick[b] & head_kind[b]);
      picked_slot = picked_slot | ({32{pick[b]}} & head_slot[b]);
      picked_start = picked_start | ({11{pick[b]}} & head_start[b]);
      picked_length = picked_length | ({11{pick[b]}} & head_length[b]);
    end
  end

  // quarters to cycles, 15,625 = 2**14 - 2**9 - 2**8 + 2**3 + 1, without a multiplier
  logic [18:0] quarters;
  logic [18:0] cycles_left;

  assign quarters = 19'(quarters_left[5:0]);
  assign cycles_left = (quarters << 14) - (quarters << 9) - (quarters << 8) + (quarters << 3) + quarters;

  // arbiter
  logic [BEAMS-1:0][15:0] beam_dropped;
  logic [15:0]            summary_dropped;

  // The record fields and the deadline arithmetic are not reset. Each is written
  // in the state before the one that reads it, and IDLE reads none of them. The
  // drop count cannot move between COMPARE and DECIDE, so its saturation is
  // tested a cycle early.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        beam <= choice;
        kind <= picked_kind;
        slot <= picked_slot;
        start <= picked_start;
        length <= picked_length;
        sample_quarter <= quarter;
        sample_elapsed <= elapsed;
      end

      TIMING: begin
        quarters_left <= {slot + 32'(DEADLINE_SLOTS), 2'b00} - sample_quarter;
        padded <= (length < 11'(MIN_PAYLOAD_BYTES)) ? 11'(MIN_PAYLOAD_BYTES) : length;
        base <= overhead + 17'(sample_elapsed);
      end

      RANGE: begin
        late <= quarters_left == '0 || quarters_left[33];
        far <= !quarters_left[33] && quarters_left > 34'(RANGE_QUARTERS);
        remaining <= cycles_left;
        needed <= base + 17'(padded);
      end

      COMPARE: begin
        send <= usable && !late && !far && ({2'b0, needed} <= remaining);
        saturated <= beam_dropped[beam] == 16'hFFFF;
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      last_served <= 2'(BEAMS - 1);
      beam_dropped <= '0;
      summary_dropped <= '0;
      sent_frames <= '0;
      dropped_candidates <= '0;
      dropped_summaries <= '0;
    end else begin
      case (state)
        IDLE: if (|head_valid) state <= TIMING;
        TIMING: state <= RANGE;
        RANGE: state <= COMPARE;
        COMPARE: state <= DECIDE;

        DECIDE: begin
          last_served <= beam;
          if (send) begin
            sent_frames <= sent_frames + 32'd1;
            if (kind) begin
              summary_dropped <= beam_dropped[beam];
              beam_dropped[beam] <= '0;
            end
            state <= BUSY;
          end else begin
            if (kind) dropped_summaries <= dropped_summaries + 32'd1;
            else begin
              dropped_candidates <= dropped_candidates + 32'd1;
              if (!saturated) beam_dropped[beam] <= beam_dropped[beam] + 16'd1;
            end
            state <= IDLE;
          end
        end

        default: if (engine_done) state <= IDLE;
      endcase
    end
  end

  // time on the wire other than the payload, plus pipeline and margin
  always_ff @(posedge clk) overhead <= 17'(PIPELINE_CYCLES + TIME_MARGIN + FRAME_OVERHEAD) + 17'(gap);

  // A sent record leaves its buffer at the first FCS byte, once its payload has been read,
  // so the beam's next record can fill during the gap. With a long TX_GAP it would
  // otherwise complete only after the arbiter had passed the beam by.
  always_comb begin
    head_pop = '0;
    if ((state == DECIDE && !send) || (state == BUSY && payload_done)) head_pop[beam] = 1'b1;
  end

  // frame engine
  typedef enum logic [2:0] {PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} segment_t;

  segment_t     segment;
  logic         active;
  logic [10:0]  position;
  logic [10:0]  payload_last;
  logic [10:0]  pad_last;
  logic [1:0]   fcs_count;
  logic [16:0]  gap_left;
  logic         finishing;
  logic         field_high;
  logic         field_low;
  logic [111:0] header;
  logic [3:0]   header_index;
  logic [7:0]   header_byte;
  logic [7:0]   payload_byte;

  assign header_index = 4'(position[4:0] - 5'd8);
  assign header_byte = header[8 * (4'd13 - header_index) +: 8];
  assign engine_done = finishing;
  assign payload_done = segment == FCS && fcs_count == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      segment <= GAP;
      active <= 1'b0;
      position <= '0;
      fcs_count <= '0;
      finishing <= 1'b0;
      field_high <= 1'b0;
      field_low <= 1'b0;
    end else if (state == DECIDE && send) begin
      segment <= PREAMBLE;
      active <= 1'b1;
      position <= '0;
      fcs_count <= '0;
    end else if (active) begin
      position <= position + 11'd1;
      finishing <= segment == GAP && gap_left == 17'd1;
      field_high <= kind && position == 11'd37;
      field_low <= field_high;

      case (segment)
        PREAMBLE: if (position[2:0] == 3'd7) segment <= HEADER;
        HEADER: if (position[4:0] == 5'd21) segment <= PAYLOAD;
        PAYLOAD: if (position == payload_last) begin
          if (payload_last == pad_last) segment <= FCS;
          else segment <= PAD;
        end
        PAD: if (position == pad_last) segment <= FCS;
        FCS: begin
          fcs_count <= fcs_count + 2'd1;
          if (fcs_count == 2'd3) segment <= GAP;
        end
        default: if (finishing) active <= 1'b0;
      endcase
    end
  end

  // Frame limits, header and read address are loaded at the start of each frame
  // and need no reset.
  always_ff @(posedge clk) begin
    if (state == DECIDE && send) begin
      payload_last <= 11'd21 + length;
      pad_last <= 11'd21 + padded;
      gap_left <= 17'd11 + 17'(gap);
      header <= {destination, source, ETHERTYPE};
      read_address <= start;
    end else if (active) begin
      if (segment == GAP) gap_left <= gap_left - 17'd1;
      if (segment != PREAMBLE && (segment != HEADER || position[4:0] >= 5'd19))
        read_address <= read_address + 11'd1;
    end
  end

  always_ff @(posedge clk) payload_byte <= read_data[beam];

  // stage A: the byte of each position
  logic [7:0]  a_byte;
  logic        a_enable;
  logic        a_crc;
  logic        a_crc_first;
  logic        a_fcs;
  logic [1:0]  a_fcs_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_enable <= 1'b0;
      a_crc <= 1'b0;
      a_fcs <= 1'b0;
    end else begin
      a_enable <= active && segment != GAP;
      a_crc <= active && (segment == HEADER || segment == PAYLOAD || segment == PAD);
      a_fcs <= active && segment == FCS;
    end
  end

  always_ff @(posedge clk) begin
    a_crc_first <= segment == HEADER && position[4:0] == 5'd8;
    a_fcs_index <= fcs_count;
    case (segment)
      PREAMBLE: a_byte <= (position[2:0] == 3'd7) ? 8'hD5 : 8'h55;
      HEADER: a_byte <= header_byte;
      PAYLOAD: a_byte <= field_high ? summary_dropped[15:8] : field_low ? summary_dropped[7:0] : payload_byte;
      default: a_byte <= 8'h00;
    endcase
  end

  // stage B: FCS insertion
  logic [31:0] crc;
  logic [31:0] fcs;

  assign fcs = ~crc;

  // The CRC restarts from all ones at the first header byte of every frame.
  always_ff @(posedge clk) if (a_crc) crc <= crc32_next(a_crc_first ? 32'hFFFF_FFFF : crc, a_byte);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_data <= '0;
      tx_enable <= 1'b0;
    end else begin
      tx_enable <= a_enable;
      if (!a_enable) tx_data <= 8'h00;
      else if (a_fcs) tx_data <= fcs[8 * a_fcs_index +: 8];
      else tx_data <= a_byte;
    end
  end

endmodule
