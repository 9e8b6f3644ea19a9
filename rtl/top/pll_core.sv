// Core PLL, lower-left GPLL fed on its dedicated input in bank 6.
//
// The VCO runs at 614.4 MHz (30.72 MHz x 20) with CLKOP as feedback, and the
// four outputs divide it down to the dsp, loop and SRAM clocks. CLKOS3 is the
// SRAM read-capture fallback, shifted by CAPTURE_SHIFT eighths of a VCO period
// (203.5 ps each) against sram_clk.
module pll_core #(
  parameter int CAPTURE_SHIFT = 28
) (
  input  logic ref_clock,
  input  logic reset,
  output logic dsp_clk,
  output logic loop_clk,
  output logic sram_clk,
  output logic sram_cap_clk,
  output logic locked
);

  // Dividers
  localparam int DSP_DIV = 5;
  localparam int LOOP_DIV = 8;
  localparam int SRAM_DIV = 4;

  // A zero phase offset is DIV - 1 on every output, so only differences count
  localparam int CAPTURE_CPHASE = SRAM_DIV - 1 + CAPTURE_SHIFT / 8;
  localparam int CAPTURE_FPHASE = CAPTURE_SHIFT % 8;

  // Unused PLL outputs are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  // nextpnr writes zero into the loop filter words unless they are given, and
  // the PLL then never locks. These are the values Trellis uses for the ECP5.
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
    .CLKFB_DIV(4),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(DSP_DIV),
    .CLKOP_CPHASE(DSP_DIV - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(LOOP_DIV),
    .CLKOS_CPHASE(LOOP_DIV - 1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(SRAM_DIV),
    .CLKOS2_CPHASE(SRAM_DIV - 1),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(SRAM_DIV),
    .CLKOS3_CPHASE(CAPTURE_CPHASE),
    .CLKOS3_FPHASE(CAPTURE_FPHASE)
  ) pll (
    .CLKI(ref_clock),
    .CLKFB(dsp_clk),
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
    .CLKOP(dsp_clk),
    .CLKOS(loop_clk),
    .CLKOS2(sram_clk),
    .CLKOS3(sram_cap_clk),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
