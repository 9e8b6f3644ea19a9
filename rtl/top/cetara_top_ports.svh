// Top-level ports of the receiver, placed by constr/cetara.lpf

  // Reference and slot timing
  input  logic        ref_clock,
  input  logic        slot_strobe,

  // Transceiver A, left side. LVDS ports are the true leg of each pair.
  input  logic        xcvr_a_clock_p,
  input  logic        xcvr_a_frame_p,
  input  logic [11:0] xcvr_a_data_p,
  output logic        xcvr_a_spi_sclk,
  output logic        xcvr_a_spi_mosi,
  input  logic        xcvr_a_spi_miso,
  output logic        xcvr_a_spi_cs_n,
  output logic        xcvr_a_reset_n,

  // Transceiver B, right side
  input  logic        xcvr_b_clock_p,
  input  logic        xcvr_b_frame_p,
  input  logic [11:0] xcvr_b_data_p,
  output logic        xcvr_b_spi_sclk,
  output logic        xcvr_b_spi_mosi,
  input  logic        xcvr_b_spi_miso,
  output logic        xcvr_b_spi_cs_n,
  output logic        xcvr_b_reset_n,

  // Grid SRAM A
  output logic        sram_a_clock,
  input  logic        sram_a_clock_feedback,
  output logic [18:0] sram_a_address,
  inout  wire  [35:0] sram_a_data,
  output logic        sram_a_we_n,
  output logic        sram_a_ce_n,
  output logic        sram_a_adv_ld,
  output logic        sram_a_oe_n,

  // Grid SRAM B
  output logic        sram_b_clock,
  input  logic        sram_b_clock_feedback,
  output logic [18:0] sram_b_address,
  inout  wire  [35:0] sram_b_data,
  output logic        sram_b_we_n,
  output logic        sram_b_ce_n,
  output logic        sram_b_adv_ld,
  output logic        sram_b_oe_n,

  // Ethernet PHY, RGMII and management
  input  logic        eth_ref_clock,
  output logic        eth_tx_clock,
  output logic        eth_tx_control,
  output logic [3:0]  eth_tx_data,
  input  logic        eth_rx_clock,
  input  logic        eth_rx_control,
  input  logic [3:0]  eth_rx_data,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,
  input  logic        eth_irq_n,

  // Payload computer
  input  logic        payload_spi_sclk,
  input  logic        payload_spi_mosi,
  output logic        payload_spi_miso,
  input  logic        payload_spi_cs_n,
  output logic        payload_irq_n,
  output logic [3:0]  status_led
