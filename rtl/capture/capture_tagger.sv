// Slot tagging and FIFO writes of one transceiver.
// A change of the synchronized slot count arms a delay of the programmed
// sample offset, after which the next beam-0 sample and the beam-1 sample
// after it start the slot. Their tags carry the sample index, the low bits of
// the slot count and a break bit that marks the first slot after lock or after
// lost words.
module capture_tagger (
  input  logic        clk,
  input  logic        reset,

  input  logic        locked,
  input  logic [11:0] sample_offset,
  input  logic        sample_beam,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [7:0]  slot_count,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [25:0] sample_data,
  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [40:0] tag_data,

  output logic        overflow
);
  // sample index: cap_clk cycles since reset, halved
  logic        parity;
  logic [31:0] sample_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
      sample_index <= '0;
    end else begin
      parity <= ~parity;
      if (parity) sample_index <= sample_index + 1'b1;
    end
  end

  // boundary detection and offset delay
  logic [7:0]  count_seen, tag_count;
  logic [12:0] delay;
  logic        pending, boundary, second_first, writing, lost_words;
  logic [31:0] tag_anchor;

  assign boundary = pending && delay == 0 && !sample_beam;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_seen <= '0;
      pending <= 1'b0;
      second_first <= 1'b0;
      writing <= 1'b0;
      lost_words <= 1'b1;
      overflow <= 1'b0;
    end else if (!locked) begin
      count_seen <= slot_count;
      pending <= 1'b0;
      second_first <= 1'b0;
      writing <= 1'b0;
      lost_words <= 1'b1;
    end else begin
      second_first <= 1'b0;

      if (slot_count != count_seen) begin
        count_seen <= slot_count;
        pending <= 1'b1;
      end

      if (boundary && slot_count == count_seen) begin
        pending <= 1'b0;
        if (sample_ready && tag_ready) begin
          writing <= 1'b1;
          second_first <= 1'b1;
        end else begin
          writing <= 1'b0;
          lost_words <= 1'b1;
          overflow <= 1'b1;
        end
      end else if (writing && !sample_ready) begin
        writing <= 1'b0;
        lost_words <= 1'b1;
        overflow <= 1'b1;
      end else if (second_first) begin
        if (tag_ready) lost_words <= 1'b0;
        else begin
          writing <= 1'b0;
          lost_words <= 1'b1;
          overflow <= 1'b1;
        end
      end
    end
  end

  // Slot tag and offset delay, set with pending and only read while it is set
  always_ff @(posedge clk) begin
    if (slot_count != count_seen) begin
      tag_count <= slot_count;
      delay <= {sample_offset, 1'b0};
    end else if (pending && delay != 0) begin
      delay <= delay - 1'b1;
    end

    if (boundary && slot_count == count_seen) tag_anchor <= sample_index;
  end

  // FIFO words
  logic first;
  logic tag_write;

  assign first = (boundary && slot_count == count_seen) || second_first;
  assign tag_write = locked && first && sample_ready && tag_ready;

  assign sample_valid = locked && (first ? tag_ready : writing);
  assign sample_data = {sample_beam, first, sample_i, sample_q};
  assign tag_valid = tag_write;
  assign tag_data = {lost_words, first && !second_first ? sample_index : tag_anchor, tag_count};
endmodule
