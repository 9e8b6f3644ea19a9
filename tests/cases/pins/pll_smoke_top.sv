// Small top with both PLLs and one port of each clocked interface
module pll_smoke_top (
  input  logic       ref_clock,
  input  logic       eth_ref_clock,
  input  logic       xcvr_a_clock_p,
  input  logic       xcvr_a_data_p,
  input  logic       eth_rx_clock,
  input  logic       eth_rx_control,
  output logic       eth_tx_clock,
  output logic       eth_tx_control,
  output logic       sram_a_clock,
  output logic       sram_a_address,
  inout  wire        sram_a_data,
  output logic [3:0] status_led
);

  logic dsp_clk, loop_clk, sram_clk, sram_cap_clk, core_locked;
  logic eth_tx_clk, eth_locked;
  logic cap_a_clk, eth_rx_clk;

  pll_core core (
    .ref_clock(ref_clock),
    .reset(1'b0),
    .dsp_clk(dsp_clk),
    .loop_clk(loop_clk),
    .sram_clk(sram_clk),
    .sram_cap_clk(sram_cap_clk),
    .locked(core_locked)
  );

  pll_eth eth (
    .eth_ref_clock(eth_ref_clock),
    .reset(1'b0),
    .eth_tx_clk(eth_tx_clk),
    .locked(eth_locked)
  );

  assign cap_a_clk = xcvr_a_clock_p;
  assign eth_rx_clk = eth_rx_clock;

  // Transceiver pair through a delay line into the DDR register
  logic xcvr_delayed, xcvr_rise, xcvr_fall;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) xcvr_delay (
    .A(xcvr_a_data_p), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
    .Z(xcvr_delayed), .CFLAG()
  );
  IDDRX1F xcvr_capture (.D(xcvr_delayed), .SCLK(cap_a_clk), .RST(1'b0), .Q0(xcvr_rise), .Q1(xcvr_fall));

  // RGMII receive and transmit
  logic rx_rise, rx_fall;
  IDDRX1F rx_capture (.D(eth_rx_control), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_rise), .Q1(rx_fall));
  ODDRX1F tx_clock_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_tx_clock));
  ODDRX1F tx_control_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(rx_rise), .D1(rx_fall), .Q(eth_tx_control));

  // SRAM slice: inverted forwarded clock, address and data in I/O registers
  logic address_bit, write_bit, drive, read_bit;
  ODDRX1F sram_clock_out (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_a_clock));
  always_ff @(posedge sram_clk) begin
    address_bit <= ~address_bit;
    write_bit <= read_bit ^ address_bit;
    drive <= address_bit;
  end
  assign sram_a_address = address_bit;
  assign sram_a_data = drive ? write_bit : 1'bz;
  assign read_bit = sram_a_data;

  // Something on every clock so that nothing is trimmed
  logic [3:0] toggles;
  always_ff @(posedge dsp_clk) toggles[0] <= toggles[0] ^ core_locked;
  always_ff @(posedge loop_clk) toggles[1] <= toggles[1] ^ xcvr_rise ^ xcvr_fall;
  always_ff @(posedge sram_cap_clk) toggles[2] <= toggles[2] ^ read_bit;
  always_ff @(posedge eth_tx_clk) toggles[3] <= toggles[3] ^ eth_locked;
  assign status_led = toggles;

endmodule
