// Carries a group of slowly changing values (settings or counters) between two
// clocks. The source keeps handshaking with a held copy of its values, so the
// destination stays a few round trips behind and catches up after either side
// is reset.
module eth_snapshot #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic [WIDTH-1:0] dst_value
);

  logic [WIDTH-1:0] held;
  logic             launch;
  logic             busy;
  logic             request;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_4phase handshake (
    .req_clk(src_clk), .req_reset(src_reset), .req_start(launch), .req_done(), .req_busy(busy),
    .ack_clk(dst_clk), .ack_reset(dst_reset), .ack_request(request), .ack_ready(1'b1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The held copy changes only between handshakes, one cycle before the request rises.
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      held <= DEFAULT;
      launch <= 1'b0;
    end else begin
      launch <= 1'b0;
      if (!busy && !launch) begin
        held <= src_value;
        launch <= 1'b1;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_reset) dst_value <= DEFAULT;
    else if (request) dst_value <= held;
  end

endmodule
