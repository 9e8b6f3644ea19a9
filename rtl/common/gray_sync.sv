// Count crossing through Gray code; the source must change by at most one per clock
module gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] decoded;

  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset) src_gray <= '0;
    else src_gray <= src_count ^ (src_count >> 1);
  end

  sync_bits #(.WIDTH(WIDTH)) sync (.clk(dst_clk), .d(src_gray), .q(dst_gray));

  // each bit as its own reduction, so synthesis builds shallow trees, not a chain
  always_comb begin
    for (int i = 0; i < WIDTH; i++) decoded[i] = ^(dst_gray >> i);
  end

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) dst_count <= '0;
    else dst_count <= decoded;
  end

endmodule
