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

  // slot count and quarter of the slot
  logic [33:0] dsp_quarter;

  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) dsp_quarter <= '0;
    else if (slot_cycle >= 16'd46080) dsp_quarter <= {slot_count, 2'd3};
    else if (slot_cycle >= 16'd30720) dsp_quarter <= {slot_count, 2'd2};
    else if (slot_cycle >= 16'd15360) dsp_quarter <= {slot_count, 2'd1};
    else dsp_quarter <= {slot_count, 2'd0};
  end

  // The copy in eth_clk is refreshed every handshake round trip (about 16 cycles),
  // so it lags the timer by 4 to 24 eth_clk cycles. The deadline margin covers this.
  logic [33:0] seen;

  eth_snapshot #(.WIDTH(34)) crossing (
    .src_clk(dsp_clk), .src_reset(dsp_reset), .src_value(dsp_quarter),
    .dst_clk(eth_clk), .dst_reset(eth_reset), .dst_value(seen)
  );

  // cycles since the quarter was seen to change
  always_ff @(posedge eth_clk) begin
    if (eth_reset) begin
      quarter <= '0;
      elapsed <= '0;
    end else begin
      quarter <= seen;
      if (seen != quarter) elapsed <= '0;
      else if (elapsed != '1) elapsed <= elapsed + 14'd1;
    end
  end

endmodule
