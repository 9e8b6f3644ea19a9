// RGMII DDR cells. TXC comes from eth_tx_clk90 when TXC_SHIFTED is set, or else
// from eth_tx_clk edge-aligned with the data for a PHY that delays TXC itself.
// The receive inputs pass a fixed DELAYF to balance the RXC clock-tree insertion.
module eth_rgmii #(
  parameter bit TXC_SHIFTED = 1'b0,
  parameter int RX_DELAY_TAPS = 80
) (
  input  logic       tx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       tx_clk90,      // used only with TXC_SHIFTED
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       tx_reset,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  input  logic       rx_clk,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error
);

  // transmit: low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_cell (.SCLK(tx_clk), .RST(tx_reset), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_ctl_cell (.SCLK(tx_clk), .RST(tx_reset), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl));

  if (TXC_SHIFTED) begin : g_txc_shifted
    ODDRX1F txc_cell (.SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  end else begin : g_txc_aligned
    ODDRX1F txc_cell (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  end

  // receive: RXC is delayed in the PHY, so the data are centred on its edges
  logic [3:0] rise_nibble;
  logic [3:0] fall_nibble;
  logic       rise_ctl;
  logic       fall_ctl;

  logic [4:0] raw;
  logic [4:0] delayed;

  assign raw = {rgmii_rx_ctl, rgmii_rxd};

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 5; i++) begin : g_rx_delay
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay (
      .A(raw[i]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
      .Z(delayed[i]), .CFLAG()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_cell (.D(delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_nibble[i]), .Q1(fall_nibble[i]));
  end

  IDDRX1F rx_ctl_cell (.D(delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  always_ff @(posedge rx_clk) begin
    rx_data <= {fall_nibble, rise_nibble};
    rx_valid <= rise_ctl;
    rx_error <= rise_ctl ^ fall_ctl;
  end

endmodule
