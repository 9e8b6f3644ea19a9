// Training, pairing and lock of one transceiver's LVDS capture.
// After reset we ask for the training pattern, sweep every delay from tap 0 to
// 127 and locate each pair's eye edge, then set all pairs to one tap on the
// same side of the edges and check pattern and frame there. Lock follows once
// the pattern is off and the frame has stayed clean, and a run of frame errors
// drops it again, after which the supervisor in dsp_clk resets this domain.
module capture_training #(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 256,
  parameter int CHECK_CYCLES = 4096,
  parameter int VERIFY_CYCLES = 1024,
  parameter int FRAME_LOSS_LIMIT = 4
) (
  input  logic        clk,
  input  logic        reset,

  // pins: bit 12 is the frame pair
  input  logic [12:0] rise,
  input  logic [12:0] fall,
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,

  // training pattern requests to the transceiver SPI master
  output logic        pattern_start,
  output logic        pattern_on,
  input  logic        pattern_done,
  input  logic [11:0] held_sample_offset,
  input  logic [23:0] held_pattern,

  output logic        locked,
  output logic        frame_ok,
  output logic [11:0] sample_offset,
  output logic        sample_beam,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [15:0] frame_errors,
  output logic [6:0]  chosen_tap,
  output logic [6:0]  edge_first,
  output logic [6:0]  edge_last,
  output logic [3:0]  edge_pairs,
  output logic [7:0]  attempts
);
  localparam int PAIRS = 13;
  localparam int FRAME = 12;
  localparam int COUNT_WIDTH = 16;

  typedef enum logic [4:0] {
    PATTERN_ON, SWEEP_LOAD, SETTLE, OBSERVE, RECORD, STEP, CHOOSE, SET_LOAD, SET_MOVE,
    CHECK_SETTLE, CHECK, REQUEST_OFF, PATTERN_OFF, VERIFY, REQUEST_ON, LOCKED, LOST
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] count;
  logic [6:0]             tap, moves;
  logic                   move_phase;
  logic [3:0]             pair;
  logic [23:0]            pattern;

  // raw history for the stability test
  logic [PAIRS-1:0] rise_1, fall_1, rise_2, fall_2;
  logic             parity;

  always_ff @(posedge clk) begin
    rise_1 <= rise;
    fall_1 <= fall;
    rise_2 <= rise_1;
    fall_2 <= fall_1;
    parity <= reset ? 1'b0 : ~parity;
  end

  // sample pairing: either (rise, fall) of one cycle or (fall, next rise)
  logic             pairing;
  logic [PAIRS-1:0] first_bits, second_bits;
  logic             frame_previous, frame_good;

  always_ff @(posedge clk) begin
    first_bits <= pairing ? fall_1 : rise;
    second_bits <= pairing ? rise : fall;
    frame_previous <= first_bits[FRAME];
  end

  assign frame_good = (first_bits[FRAME] == second_bits[FRAME])
                    && (first_bits[FRAME] != frame_previous);

  // frame clean for the last 256 cycles
  logic [7:0] clean_cycles;

  always_ff @(posedge clk) begin
    if (reset || !frame_good) clean_cycles <= '0;
    else if (clean_cycles != 8'hFF) clean_cycles <= clean_cycles + 1'b1;
  end

  assign frame_ok = (clean_cycles == 8'hFF);

  assign sample_i = first_bits[11:0];
  assign sample_q = second_bits[11:0];

  // per-pair sweep results
  logic [PAIRS-1:0]      unstable, found, run_valid;
  logic [PAIRS-1:0][3:0] value, first_value, run_value;
  logic [PAIRS-1:0][6:0] low_tap, run_start;
  logic [6:0]            edge_tap;
  logic [6:0]            high_tap;

  // hi is the last tap before the final run of one stable value
  assign high_tap = run_valid[pair] ? run_start[pair] - 7'd1 : 7'd127;
  assign edge_tap = 7'((8'(low_tap[pair]) + 8'(high_tap)) >> 1);

  always_ff @(posedge clk) begin
    if (state == SETTLE) unstable <= '0;
    if (state == OBSERVE) begin
      unstable <= unstable | (rise ^ rise_2) | (fall ^ fall_2);
      if (parity)
        for (int k = 0; k < PAIRS; k++) value[k] <= {rise_1[k], fall_1[k], rise[k], fall[k]};
    end

    if (state == RECORD) begin
      for (int k = 0; k < PAIRS; k++) begin
        if (tap == 0) begin
          first_value[k] <= value[k];
          found[k] <= unstable[k];
          low_tap[k] <= '0;
          run_valid[k] <= ~unstable[k];
          run_value[k] <= value[k];
          run_start[k] <= '0;
        end else begin
          if (!found[k] && (unstable[k] || value[k] != first_value[k])) begin
            found[k] <= 1'b1;
            low_tap[k] <= tap;
          end
          if (unstable[k]) run_valid[k] <= 1'b0;
          else if (!run_valid[k] || value[k] != run_value[k]) begin
            run_valid[k] <= 1'b1;
            run_value[k] <= value[k];
            run_start[k] <= tap;
          end
        end
      end
    end
  end

  // training sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PATTERN_ON;
      count <= '0;
      tap <= '0;
      moves <= '0;
      move_phase <= 1'b0;
      pair <= '0;
      pairing <= 1'b0;
      delay_load_n <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
      pattern_start <= 1'b0;
      pattern_on <= 1'b1;
      locked <= 1'b0;
      sample_beam <= 1'b0;
      frame_errors <= '0;
      chosen_tap <= '0;
      edge_first <= '0;
      edge_last <= '0;
      edge_pairs <= '0;
      attempts <= '0;
    end else begin
      pattern_start <= 1'b0;
      delay_move <= 1'b0;
      sample_beam <= ~sample_beam;

      case (state)
        // The handshake runs by itself after reset, so the first request needs no start.
        PATTERN_ON: begin
          if (pattern_done) begin
            sample_offset <= held_sample_offset;
            pattern <= held_pattern;
            count <= '0;
            state <= SWEEP_LOAD;
          end
        end

        SWEEP_LOAD: begin
          delay_load_n <= 1'b0;
          tap <= '0;
          count <= count + 1'b1;
          if (count == 3) begin
            delay_load_n <= 1'b1;
            count <= '0;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(SETTLE_CYCLES - 1)) begin
            count <= '0;
            state <= OBSERVE;
          end
        end

        OBSERVE: begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(OBSERVE_CYCLES - 1)) begin
            count <= '0;
            state <= RECORD;
          end
        end

        RECORD: begin
          if (tap == 7'd127) begin
            pair <= '0;
            edge_pairs <= '0;
            edge_first <= 7'd127;
            edge_last <= '0;
            state <= CHOOSE;
          end else begin
            delay_move <= 1'b1;
            state <= STEP;
          end
        end

        STEP: begin
          tap <= tap + 1'b1;
          state <= SETTLE;
        end

        // earliest and latest edge over the pairs that have one
        CHOOSE: begin
          if (pair == 4'(PAIRS)) begin
            if (edge_pairs == 0) chosen_tap <= 7'd64;
            else if (8'(edge_first) + 8'(edge_last) >= 8'd127) chosen_tap <= 7'd0;
            else chosen_tap <= 7'd127;
            count <= '0;
            state <= SET_LOAD;
          end else begin
            if (found[pair]) begin
              edge_pairs <= edge_pairs + 1'b1;
              if (edge_tap < edge_first) edge_first <= edge_tap;
              if (edge_tap > edge_last) edge_last <= edge_tap;
            end
            pair <= pair + 1'b1;
          end
        end

        SET_LOAD: begin
          delay_load_n <= 1'b0;
          count <= count + 1'b1;
          if (count == 3) begin
            delay_load_n <= 1'b1;
            moves <= '0;
            move_phase <= 1'b0;
            state <= SET_MOVE;
          end
        end

        SET_MOVE: begin
          if (moves == chosen_tap) begin
            count <= '0;
            state <= CHECK_SETTLE;
          end else begin
            move_phase <= ~move_phase;
            delay_move <= ~move_phase;
            if (move_phase) moves <= moves + 1'b1;
          end
        end

        // pairing is taken from the frame before the check starts
        CHECK_SETTLE: begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(SETTLE_CYCLES - 1)) pairing <= rise[FRAME] ^ fall[FRAME];
          if (count == COUNT_WIDTH'(SETTLE_CYCLES + 3)) begin
            count <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          count <= count + 1'b1;
          // A failed check asks for the pattern again, in case a request was cut by a reset.
          if (!frame_good || {second_bits[11:0], first_bits[11:0]} != pattern) begin
            attempts <= attempts + (attempts != 8'hFF ? 8'd1 : 8'd0);
            pattern_on <= 1'b1;
            state <= REQUEST_ON;
          end else if (count == COUNT_WIDTH'(CHECK_CYCLES - 1)) begin
            pattern_on <= 1'b0;
            state <= REQUEST_OFF;
          end
        end

        // The command leads the request by a cycle, so the SPI master never sees a stale one.
        REQUEST_OFF: begin
          pattern_start <= 1'b1;
          state <= PATTERN_OFF;
        end

        PATTERN_OFF: begin
          if (pattern_done) begin
            count <= '0;
            state <= VERIFY;
          end
        end

        VERIFY: begin
          count <= count + 1'b1;
          if (!frame_good) begin
            attempts <= attempts + (attempts != 8'hFF ? 8'd1 : 8'd0);
            pattern_on <= 1'b1;
            state <= REQUEST_ON;
          end else if (count == COUNT_WIDTH'(VERIFY_CYCLES - 1)) begin
            count <= '0;
            locked <= 1'b1;
            sample_beam <= first_bits[FRAME];
            state <= LOCKED;
          end
        end

        REQUEST_ON: begin
          pattern_start <= 1'b1;
          state <= PATTERN_ON;
        end

        LOCKED: begin
          if (!frame_good) begin
            frame_errors <= frame_errors + 1'b1;
            count <= count + 1'b1;
            if (count == COUNT_WIDTH'(FRAME_LOSS_LIMIT - 1)) begin
              locked <= 1'b0;
              state <= LOST;
            end
          end else begin
            count <= '0;
          end
        end

        default: locked <= 1'b0;
      endcase
    end
  end
endmodule
