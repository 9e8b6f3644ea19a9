// Slot time base for the deadline check, from the dsp slot timer into eth_tx_clk
module eth_slot_time (
  input  logic        dsp_clk,
  input  logic        dsp_reset,
  input  logic [31:0] slot_count,
  input  logic [15:0] slot_cycle,

  input  logic        eth_clk,
  input  logic        eth_reset,
  output logic [33:0] quarter,
  output logic [13:0] elapsed
);

  // slot count, quarter of the slot and dsp cycles into the quarter
  logic [33:0] dsp_quarter;
  logic [13:0] dsp_offset;

  // Written every cycle, and only sampled by the crossing once the held copy is
  // out of reset, so no reset is needed.
  always_ff @(posedge dsp_clk) begin
    if (slot_cycle >= 16'd46080) begin
      dsp_quarter <= {slot_count, 2'd3};
      dsp_offset <= 14'(slot_cycle - 16'd46080);
    end else if (slot_cycle >= 16'd30720) begin
      dsp_quarter <= {slot_count, 2'd2};
      dsp_offset <= 14'(slot_cycle - 16'd30720);
    end else if (slot_cycle >= 16'd15360) begin
      dsp_quarter <= {slot_count, 2'd1};
      dsp_offset <= 14'(slot_cycle - 16'd15360);
    end else begin
      dsp_quarter <= {slot_count, 2'd0};
      dsp_offset <= 14'(slot_cycle);
    end
  end

  // The copy in eth_clk is refreshed every handshake round trip (about 16 cycles) and
  // is a few cycles old when it arrives. The deadline margin covers its age.
  logic [47:0] seen;

  eth_snapshot #(.WIDTH(48)) crossing (
    .src_clk(dsp_clk), .src_reset(dsp_reset), .src_value({dsp_quarter, dsp_offset}),
    .dst_clk(eth_clk), .dst_reset(eth_reset), .dst_value(seen)
  );

  // Offset into eth_clk cycles, 15,625 / 15,360 = 1 + 565 / 32,768 rounded down, so
  // the estimate is never ahead of the timer and at most one cycle behind. The
  // shifts and adds take two stages to stay clear of the 125 MHz period.
  logic [13:0] offset;
  logic [47:0] previous;
  logic [2:1]  fresh;
  logic [33:0] quarter_1;
  logic [33:0] quarter_2;
  logic [13:0] offset_1;
  logic [13:0] offset_2;
  logic [23:0] high_1;
  logic [23:0] low_1;
  logic [13:0] scaled_2;

  assign offset = seen[13:0];

  // conversion stages, written every cycle
  always_ff @(posedge eth_clk) begin
    quarter_1 <= seen[47:14];
    offset_1 <= offset;
    high_1 <= (24'(offset) << 9) + (24'(offset) << 5);
    low_1 <= (24'(offset) << 4) + (24'(offset) << 2) + 24'(offset);

    quarter_2 <= quarter_1;
    offset_2 <= offset_1 + 14'd2;
    scaled_2 <= 14'((high_1 + low_1) >> 15);
  end

  // Each new snapshot reloads the cycles into the quarter, so the estimate also holds
  // right after a reset of either side, in mid-quarter. The load comes three cycles
  // after the snapshot, which the added 2 makes up for.
  always_ff @(posedge eth_clk) begin
    if (eth_reset) begin
      previous <= '0;
      fresh <= '0;
      quarter <= '0;
      elapsed <= '0;
    end else begin
      previous <= seen;
      fresh <= {fresh[1], seen != previous};

      if (fresh[2]) begin
        quarter <= quarter_2;
        elapsed <= offset_2 + scaled_2;
      end else if (elapsed != '1) elapsed <= elapsed + 14'd1;
    end
  end

endmodule
