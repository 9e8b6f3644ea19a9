// Four-phase request and acknowledge across two clocks. The request resets to
// asserted, so a requester that was reset always runs a fresh handshake before
// it resumes. The acknowledging side is held clear while the requester is in
// reset, and both sides clear their synchronizers on reset, so an acknowledge
// left over from an earlier handshake can never finish the new one. req_done
// pulses once the acknowledge has fallen again.
module handshake_4phase (
  input  logic req_clk,
  input  logic req_reset,
  input  logic req_start,
  output logic req_done,
  output logic req_busy,

  input  logic ack_clk,
  input  logic ack_reset,
  output logic ack_request,
  input  logic ack_ready
);

  typedef enum logic [1:0] {IDLE, WAIT_HIGH, WAIT_LOW} state_t;

  state_t state;
  logic   request;
  logic   acknowledge;
  logic   ack_side_reset, requester_in_reset;

  // the acknowledging side forgets everything while the requester is in reset
  reset_sync requester_reset_sync (.clk(ack_clk), .reset_in(req_reset), .reset_out(requester_in_reset));
  assign ack_side_reset = ack_reset | requester_in_reset;

  (* async_reg = "true" *) logic [1:0] ack_stages;
  (* async_reg = "true" *) logic [1:0] req_stages;
  logic ack_at_req, req_at_ack;

  always_ff @(posedge req_clk or posedge req_reset) begin
    if (req_reset) ack_stages <= '0;
    else ack_stages <= {ack_stages[0], acknowledge};
  end

  always_ff @(posedge ack_clk or posedge ack_side_reset) begin
    if (ack_side_reset) req_stages <= '0;
    else req_stages <= {req_stages[0], request};
  end

  assign ack_at_req = ack_stages[1];
  assign req_at_ack = req_stages[1];

  // requesting side
  always_ff @(posedge req_clk or posedge req_reset) begin
    if (req_reset) begin
      state <= WAIT_HIGH;
      request <= 1'b1;
      req_done <= 1'b0;
    end else begin
      req_done <= 1'b0;
      case (state)
        IDLE: if (req_start) begin
          request <= 1'b1;
          state <= WAIT_HIGH;
        end
        WAIT_HIGH: if (ack_at_req) begin
          request <= 1'b0;
          state <= WAIT_LOW;
        end
        default: if (!ack_at_req) begin
          req_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign req_busy = (state != IDLE);

  // acknowledging side
  always_ff @(posedge ack_clk or posedge ack_side_reset) begin
    if (ack_side_reset) acknowledge <= 1'b0;
    else if (!req_at_ack) acknowledge <= 1'b0;
    else if (ack_ready) acknowledge <= 1'b1;
  end

  assign ack_request = req_at_ack & ~acknowledge;

endmodule
