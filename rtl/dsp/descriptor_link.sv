// Descriptor records from dsp_clk to loop_clk as 36-bit words through one async FIFO.
// A record is 21 words, each with 35 payload bits (LSB first) and bit 35 set on
// the first word. The sender writes a record only when the FIFO has room for all
// of it and drops it otherwise, so it never holds up the combiner. The receiver
// re-aligns on the first-word bit after a reset of either side.

// The sender and receiver live here with the link that joins them.
/* verilator lint_off DECLFILENAME */

// The FIFO takes each side's reset asynchronously, our own registers synchronously.
/* verilator lint_off SYNCASYNCNET */

module descriptor_link
  import cetara_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        dsp_clk,
  input  logic        dsp_reset,
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  descriptor_t descriptor,
  output logic        dropped,

  input  logic        loop_clk,
  input  logic        loop_reset,
  output logic        received_valid,
  input  logic        received_ready,
  output descriptor_t received
);

  // unit reset copies of both sides
  logic sender_reset, write_reset, receiver_reset, read_reset;

  reset_fanout #(.COPIES(2)) dsp_reset_tree (
    .clk(dsp_clk),
    .reset_in(dsp_reset),
    .reset_out({write_reset, sender_reset})
  );

  reset_fanout #(.COPIES(2)) loop_reset_tree (
    .clk(loop_clk),
    .reset_in(loop_reset),
    .reset_out({read_reset, receiver_reset})
  );

  logic                fifo_write_valid, fifo_write_ready;
  logic [35:0]         fifo_write_data;
  logic [DEPTH_LOG2:0] fifo_used;
  logic                fifo_read_valid, fifo_read_ready;
  logic [35:0]         fifo_read_data;
  logic                receiver_valid, receiver_ready;

  descriptor_link_tx #(.DEPTH_LOG2(DEPTH_LOG2)) sender (
    .clk(dsp_clk), .reset(sender_reset),
    .descriptor_valid, .descriptor_ready, .descriptor, .dropped,
    .word_valid(fifo_write_valid), .word_ready(fifo_write_ready),
    .word(fifo_write_data), .fifo_used
  );

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .wr_clk(dsp_clk), .wr_reset(write_reset),
    .wr_valid(fifo_write_valid), .wr_ready(fifo_write_ready),
    .wr_data(fifo_write_data), .wr_used(fifo_used),
    .rd_clk(loop_clk), .rd_reset(read_reset),
    .rd_valid(fifo_read_valid), .rd_ready(fifo_read_ready), .rd_data(fifo_read_data)
  );

  descriptor_link_rx receiver (
    .clk(loop_clk), .reset(receiver_reset),
    .word_valid(fifo_read_valid), .word_ready(fifo_read_ready), .word(fifo_read_data),
    .descriptor_valid(receiver_valid), .descriptor_ready(receiver_ready),
    .descriptor(received)
  );

  // The copies follow loop_reset a cycle late, so the port reset closes the
  // handshake in that first cycle. The record held there is lost to the reset either way.
  assign received_valid = receiver_valid && !loop_reset;
  assign receiver_ready = received_ready && !loop_reset;

endmodule


module descriptor_link_tx
  import cetara_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                descriptor_valid,
  output logic                descriptor_ready,
  input  descriptor_t         descriptor,
  output logic                dropped,

  output logic                word_valid,
  input  logic                word_ready,
  output logic [35:0]         word,
  input  logic [DEPTH_LOG2:0] fifo_used
);

  localparam int PAYLOAD = 35;
  localparam int WORDS = ($bits(descriptor_t) + PAYLOAD - 1) / PAYLOAD;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WORDS*PAYLOAD-1:0] padded;
  logic [PAYLOAD-1:0]       words [WORDS];
  assign padded = {{(WORDS * PAYLOAD - $bits(descriptor_t)){1'b0}}, descriptor};

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    assign words[k] = padded[k * PAYLOAD +: PAYLOAD];
  end

  // The word index is one-hot, so the word multiplexer is an AND-OR of
  // 21 terms (15 LUTs a bit) rather than a 21-to-1 multiplexer tree (20).
  // It picks the following word into a register, so the FIFO's memory is
  // written straight from flip-flops. The index is cleared between records,
  // which makes word 0 the following word of an idle sender.
  logic               sending;
  logic [WORDS-1:0]   slot, following;
  logic [PAYLOAD-1:0] payload;
  logic               room;

  // The room flag is registered to keep the pointer subtraction out of the
  // start decision. A word written in the cycle it is taken is counted, and
  // fifo_used lags the reader, so the flag never shows more than the real room.
  always_ff @(posedge clk) room <= fifo_used <= (DEPTH_LOG2 + 1)'(sending ? DEPTH - WORDS - 1 : DEPTH - WORDS);

  logic [PAYLOAD-1:0] following_payload;

  assign following = {slot[WORDS-2:0], !sending};

  always_comb begin
    following_payload = '0;
    for (int k = 0; k < WORDS; k++) following_payload |= words[k] & {PAYLOAD{following[k]}};
  end

  always_ff @(posedge clk) payload <= following_payload;

  assign word_valid = sending;
  assign word = {slot[0], payload};

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      slot <= '0;
      descriptor_ready <= 1'b0;
      dropped <= 1'b0;
    end else begin
      descriptor_ready <= 1'b0;
      dropped <= 1'b0;
      if (!sending) begin
        if (descriptor_valid && !descriptor_ready) begin
          if (room && word_ready) begin
            sending <= 1'b1;
            slot <= WORDS'(1);
          end else begin
            descriptor_ready <= 1'b1;
            dropped <= 1'b1;
          end
        end
      end else if (!word_ready) begin
        // the reader side was reset under us: the rest of the record is lost
        sending <= 1'b0;
        slot <= '0;
        descriptor_ready <= 1'b1;
        dropped <= 1'b1;
      end else if (slot[WORDS-1]) begin
        sending <= 1'b0;
        slot <= '0;
        descriptor_ready <= 1'b1;
      end else begin
        slot <= slot << 1;
      end
    end
  end

endmodule


module descriptor_link_rx
  import cetara_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [35:0] word,

  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output descriptor_t descriptor
);

  localparam int PAYLOAD = 35;
  localparam int WORDS = ($bits(descriptor_t) + PAYLOAD - 1) / PAYLOAD;

  // padding above the record
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORDS*PAYLOAD-1:0] assembled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]               index;
  logic                     aligned;
  logic                     holding;

  // Both sides of the port are masked during reset, because the register
  // clears only at the next edge.
  assign word_ready = !holding && !reset;
  assign descriptor_valid = holding && !reset;
  assign descriptor = descriptor_t'(assembled[$bits(descriptor_t)-1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      index <= '0;
      aligned <= 1'b0;
    end else begin
      if (holding && descriptor_ready) holding <= 1'b0;

      if (word_valid && word_ready) begin
        if (word[35]) begin
          aligned <= 1'b1;
          index <= 5'd1;
        end else if (aligned) begin
          index <= index + 1'b1;
          if (index == 5'(WORDS - 1)) begin
            holding <= 1'b1;
            aligned <= 1'b0;
            index <= '0;
          end
        end
      end
    end
  end

  // words shift in from the top, so the first one ends at the bottom
  always_ff @(posedge clk) begin
    if (word_valid && word_ready) assembled <= {word[PAYLOAD-1:0], assembled[WORDS*PAYLOAD-1:PAYLOAD]};
  end

endmodule

/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on DECLFILENAME */
