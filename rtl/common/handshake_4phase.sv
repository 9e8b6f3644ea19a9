// Four-phase request and acknowledge across two clocks. The request resets to
// asserted, so a requester that was reset always runs a fresh handshake before
// it resumes, whatever state the acknowledging side was left in. req_done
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
  logic   ack_at_req;
  logic   req_at_ack;

  sync_bits #(.WIDTH(1)) ack_sync (.clk(req_clk), .d(acknowledge), .q(ack_at_req));
  sync_bits #(.WIDTH(1)) req_sync (.clk(ack_clk), .d(request), .q(req_at_ack));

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
  always_ff @(posedge ack_clk or posedge ack_reset) begin
    if (ack_reset) acknowledge <= 1'b0;
    else if (!req_at_ack) acknowledge <= 1'b0;
    else if (ack_ready) acknowledge <= 1'b1;
  end

  assign ack_request = req_at_ack & ~acknowledge;

endmodule
