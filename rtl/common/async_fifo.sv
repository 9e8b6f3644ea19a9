// Asynchronous FIFO with Gray pointers and first-word fall-through output.
// A reset on either side resets both pointers, and neither side transfers until
// both sides are out of reset and each has seen the other released, so a reset
// of one domain alone flushes the FIFO without a half-written word.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  // block RAM with its output register, for DEPTH_LOG2 up to 10
  parameter bit OUTPUT_REGISTER = 1'b0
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

  // storage, unused with the output register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] memory [DEPTH];
  /* verilator lint_on UNUSEDSIGNAL */

  // write side
  logic [DEPTH_LOG2:0] wr_binary, wr_gray, rd_gray_at_wr, rd_binary_at_wr;
  logic [DEPTH_LOG2:0] rd_gray;
  logic                full;

  assign full = wr_used[DEPTH_LOG2];
  assign wr_ready = wr_sees_rd & ~full;

  always_ff @(posedge wr_clk) begin
    if (!OUTPUT_REGISTER && wr_valid && wr_ready) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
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

  // read side: fetched pointer runs ahead of the output register
  logic [DEPTH_LOG2:0] rd_binary, wr_gray_at_rd_raw;
  logic                fetch, out_valid, advance;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd_raw));

  assign advance = ~out_valid | rd_ready;

  always_ff @(posedge rd_clk or posedge rd_side_reset) begin
    if (rd_side_reset) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
    end
  end

  if (!OUTPUT_REGISTER) begin : g_read_register
    logic [DEPTH_LOG2:0] wr_gray_at_rd;
    logic                empty;

    assign wr_gray_at_rd = rd_sees_wr ? wr_gray_at_rd_raw : '0;
    assign empty = (rd_gray == wr_gray_at_rd);
    assign fetch = rd_sees_wr & ~empty & advance;

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk or posedge rd_side_reset) begin
      if (rd_side_reset) out_valid <= 1'b0;
      else if (fetch) out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end
  end else begin : g_output_register
    // The word is read into the block RAM's latch first and reaches the
    // output register a cycle later, so a fetch may run one word ahead.
    localparam int BLOCKS = (WIDTH + 17) / 18;

    logic                  held_valid, fetched, empty_after_fetch, empty_if_held, drained;
    logic [DEPTH_LOG2:0]   rd_binary_next, rd_gray_ahead;
    logic [BLOCKS*18-1:0]  write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BLOCKS*18-1:0]  read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0]           write_port, read_port;

    // Emptiness is registered for both outcomes of the fetch, against the
    // write pointer a cycle older, so the block RAM's enable has short logic.
    // A word written just now is then seen one cycle later. rd_gray_ahead
    // is the Gray code of rd_binary + 1. The raw synchronized pointer is
    // enough here, because fetch also needs rd_sees_wr.
    assign rd_binary_next = rd_binary + (DEPTH_LOG2+1)'(2);
    assign drained = fetched ? empty_after_fetch : empty_if_held;
    assign fetch = rd_sees_wr & ~drained & (~held_valid | advance);

    always_ff @(posedge rd_clk or posedge rd_side_reset) begin
      if (rd_side_reset) begin
        fetched <= 1'b0;
        empty_after_fetch <= 1'b1;
        empty_if_held <= 1'b1;
        rd_gray_ahead <= (DEPTH_LOG2+1)'(1);
      end else begin
        fetched <= fetch;
        empty_after_fetch <= rd_gray_ahead == wr_gray_at_rd_raw;
        empty_if_held <= rd_gray == wr_gray_at_rd_raw;
        if (fetch) rd_gray_ahead <= rd_binary_next ^ (rd_binary_next >> 1);
      end
    end
    assign write_word = (BLOCKS*18)'(wr_data);
    assign write_port = {10'(wr_binary[DEPTH_LOG2-1:0]), 4'b0011};
    assign read_port = {10'(rd_binary[DEPTH_LOG2-1:0]), 4'b0000};
    assign rd_data = read_word[WIDTH-1:0];

    always_ff @(posedge rd_clk or posedge rd_side_reset) begin
      if (rd_side_reset) begin
        held_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (fetch) held_valid <= 1'b1;
        else if (advance) held_valid <= 1'b0;
        if (advance) out_valid <= held_valid;
      end
    end

    // 1,024 x 18 on both ports, written on A and read on B
    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
      logic [17:0] din, dout;

      assign din = write_word[18*k +: 18];
      assign read_word[18*k +: 18] = dout;

      /* verilator lint_off PINCONNECTEMPTY */
      DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .GSR("DISABLED")
      ) ebr (
        .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b0), .WEA(wr_valid & wr_ready), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .CLKB(rd_clk), .CEB(fetch), .OCEB(advance), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADA13(write_port[13]), .ADA12(write_port[12]), .ADA11(write_port[11]), .ADA10(write_port[10]),
        .ADA9(write_port[9]), .ADA8(write_port[8]), .ADA7(write_port[7]), .ADA6(write_port[6]),
        .ADA5(write_port[5]), .ADA4(write_port[4]), .ADA3(write_port[3]), .ADA2(write_port[2]),
        .ADA1(write_port[1]), .ADA0(write_port[0]),
        .ADB13(read_port[13]), .ADB12(read_port[12]), .ADB11(read_port[11]), .ADB10(read_port[10]),
        .ADB9(read_port[9]), .ADB8(read_port[8]), .ADB7(read_port[7]), .ADB6(read_port[6]),
        .ADB5(read_port[5]), .ADB4(read_port[4]), .ADB3(read_port[3]), .ADB2(read_port[2]),
        .ADB1(read_port[1]), .ADB0(read_port[0]),
        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]), .DIA12(din[12]),
        .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]), .DIA7(din[7]), .DIA6(din[6]),
        .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]), .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(),
        .DOA11(), .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(),
        .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]), .DOB12(dout[12]),
        .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]),
        .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  assign rd_valid = out_valid & rd_sees_wr;

endmodule
