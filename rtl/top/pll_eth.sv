// Ethernet PLL, upper-right GPLL fed on its dedicated input in bank 2.
// 25 MHz x 25 gives a 625 MHz VCO, and CLKOP divides it to 125 MHz.
module pll_eth (
  input  logic eth_ref_clock,
  input  logic reset,
  output logic eth_tx_clk,
  output logic locked
);

  localparam int TX_DIV = 5;

  // Unused PLL outputs are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  // Loop filter words, see pll_core
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .FEEDBK_PATH("CLKOP"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(TX_DIV),
    .CLKOP_CPHASE(TX_DIV - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED")
  ) pll (
    .CLKI(eth_ref_clock),
    .CLKFB(eth_tx_clk),
    .RST(reset),
    .STDBY(1'b0),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
