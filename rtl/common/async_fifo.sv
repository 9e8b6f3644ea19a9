// Asynchronous FIFO with Gray pointers and first-word fall-through output.
// A reset on either side resets both pointers, and neither side transfers until
// both sides are out of reset and each has seen the other released, so a reset
// of one domain alone flushes the FIFO without a half-written word.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_reset,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_used,

  input  logic                  rd_clk,
  input  logic                  rd_reset,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // reset of each side, widened by the other
  logic wr_peer_reset, rd_peer_reset;
  logic wr_side_reset, rd_side_reset;

  reset_sync wr_peer_sync (.clk(wr_clk), .reset_in(rd_reset), .reset_out(wr_peer_reset));
  reset_sync rd_peer_sync (.clk(rd_clk), .reset_in(wr_reset), .reset_out(rd_peer_reset));

  assign wr_side_reset = wr_reset | wr_peer_reset;
  assign rd_side_reset = rd_reset | rd_peer_reset;

  // each side's release seen by the other
  logic wr_running, rd_running;
  logic wr_sees_rd, rd_sees_wr;

  always_ff @(posedge wr_clk or posedge wr_side_reset) begin
    if (wr_side_reset) wr_running <= 1'b0;
    else wr_running <= 1'b1;
  end

  always_ff @(posedge rd_clk or posedge rd_side_reset) begin
    if (rd_side_reset) rd_running <= 1'b0;
    else rd_running <= 1'b1;
  end

  logic wr_sees_rd_raw, rd_sees_wr_raw;
  sync_bits #(.WIDTH(1)) wr_sees_sync (.clk(wr_clk), .d(rd_running), .q(wr_sees_rd_raw));
  sync_bits #(.WIDTH(1)) rd_sees_sync (.clk(rd_clk), .d(wr_running), .q(rd_sees_wr_raw));
  assign wr_sees_rd = wr_sees_rd_raw & wr_running;
  assign rd_sees_wr = rd_sees_wr_raw & rd_running;

  // storage
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [DEPTH_LOG2:0] wr_binary, wr_gray, rd_gray_at_wr, rd_binary_at_wr;
  logic [DEPTH_LOG2:0] rd_gray;
  logic                full;

  assign full = wr_used[DEPTH_LOG2];
  assign wr_ready = wr_sees_rd & ~full;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_side_reset) begin
    if (wr_side_reset) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
    end
  end

  logic [DEPTH_LOG2:0] rd_gray_at_wr_raw;
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr_raw));
  assign rd_gray_at_wr = wr_sees_rd ? rd_gray_at_wr_raw : '0;

  // The decoded read pointer is registered once more. It then lags, which only
  // makes wr_used show fewer free words than there are.
  always_ff @(posedge wr_clk or posedge wr_side_reset) begin
    if (wr_side_reset) rd_binary_at_wr <= '0;
    else for (int i = 0; i <= DEPTH_LOG2; i++) rd_binary_at_wr[i] <= ^(rd_gray_at_wr >> i);
  end

  assign wr_used = wr_binary - rd_binary_at_wr;

  // read side: fetched pointer runs one word ahead of the output register
  logic [DEPTH_LOG2:0] rd_binary, wr_gray_at_rd_raw, wr_gray_at_rd;
  logic                empty, fetch, out_valid;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd_raw));
  assign wr_gray_at_rd = rd_sees_wr ? wr_gray_at_rd_raw : '0;

  assign empty = (rd_gray == wr_gray_at_rd);
  assign fetch = rd_sees_wr & ~empty & (~out_valid | rd_ready);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_side_reset) begin
    if (rd_side_reset) begin
      rd_binary <= '0;
      rd_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
        out_valid <= 1'b1;
      end else if (rd_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign rd_valid = out_valid & rd_sees_wr;

endmodule
