// Clock monitor and lock supervisor of one transceiver, in dsp_clk.
// The transceiver clock is counted over windows of 1,024 dsp cycles. The
// capture domain is held in reset while it is down, released once its clock
// is good, and left alone while it trains. When a locked capture loses its
// clock or its frame, it is taken down again and retrains.
module capture_supervisor #(
  parameter int WINDOW_CYCLES = 1024,
  parameter logic [11:0] COUNT_LOW = 12'd500,
  parameter logic [11:0] COUNT_HIGH = 12'd524,
  parameter int HOLD_CYCLES = 16
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        hold,
  input  logic [11:0] clock_count,
  input  logic        capture_locked,

  output logic        capture_reset,
  output logic        capture_up,
  output logic        training,
  output logic        clock_ok,
  output logic [11:0] window_count,
  output logic        lock_lost,
  output logic [15:0] lock_losses,
  input  logic        lock_losses_clear
);
  // Frequency monitor. The range test reads the registered window count a cycle
  // after the window ends, because the subtraction and both comparisons do not
  // fit in one dsp_clk cycle together.
  logic [10:0] window;
  logic [11:0] count_previous, delta;
  logic        good_window;
  logic        window_end, window_checked;

  assign delta = clock_count - count_previous;
  assign window_end = (window == 11'(WINDOW_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
      count_previous <= '0;
      window_count <= '0;
      window_checked <= 1'b0;
      good_window <= 1'b0;
      clock_ok <= 1'b0;
    end else begin
      window <= window_end ? '0 : window + 1'b1;
      window_checked <= window_end;
      if (window_end) begin
        count_previous <= clock_count;
        window_count <= delta;
      end
      if (window_checked) begin
        good_window <= (window_count >= COUNT_LOW) && (window_count <= COUNT_HIGH);
        clock_ok <= (window_count >= COUNT_LOW) && (window_count <= COUNT_HIGH) && good_window;
      end
    end
  end

  // lock supervision
  typedef enum logic [1:0] {DOWN, TRAINING, UP} state_t;

  state_t     state;
  logic [4:0] hold_timer;

  // capture_reset drives an asynchronous reset input, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DOWN;
      hold_timer <= '0;
      lock_lost <= 1'b0;
      capture_reset <= 1'b1;
    end else begin
      lock_lost <= 1'b0;
      case (state)
        DOWN: begin
          if (hold || !clock_ok) hold_timer <= '0;
          else if (hold_timer != 5'(HOLD_CYCLES)) hold_timer <= hold_timer + 1'b1;
          else begin
            capture_reset <= 1'b0;
            state <= TRAINING;
          end
        end

        TRAINING: begin
          if (hold) begin
            capture_reset <= 1'b1;
            state <= DOWN;
          end else if (capture_locked) state <= UP;
        end

        default: begin
          if (hold || !clock_ok || !capture_locked) begin
            lock_lost <= !hold;
            hold_timer <= '0;
            capture_reset <= 1'b1;
            state <= DOWN;
          end
        end
      endcase
    end
  end

  assign capture_up = (state == UP);
  assign training = (state == TRAINING);

  // lock losses, saturating, cleared by a read
  always_ff @(posedge clk) begin
    if (reset) lock_losses <= '0;
    else if (lock_losses_clear) lock_losses <= {15'd0, lock_lost};
    else if (lock_lost && lock_losses != 16'hFFFF) lock_losses <= lock_losses + 1'b1;
  end
endmodule
