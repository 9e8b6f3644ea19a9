# Pin, I/O and clock constraints of the receiver on LFE5U-85F-8BG756

# Bank supplies (read by scripts/check_pins.py, nextpnr takes VCCIO from the I/O types)
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# LVDS inputs are written IO_TYPE=LVDS, the name in the Trellis database,
# because ecppack refuses LVDS25. Trellis sets DRIVE only on 3.3 V pins, so
# the 2.5 V outputs keep the default drive and carry only SLEWRATE.

# Reference clock and the core PLL outputs, bank 6
LOCATE COMP "ref_clock" SITE "AD1";
IOBUF PORT "ref_clock" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "ref_clock" 30.72 MHz;
FREQUENCY NET "dsp_clk" 122.88 MHz;
FREQUENCY NET "loop_clk" 76.8 MHz;
FREQUENCY NET "sram_clk" 153.6 MHz;
# sram_cap_clk (CLKOS3) is not used by the current SRAM budget, so it has no
# constraint. Add FREQUENCY NET "sram_cap_clk" 153.6 MHz if it is connected.

LOCATE COMP "slot_strobe" SITE "AB1";
IOBUF PORT "slot_strobe" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# Transceiver A, bank 6
LOCATE COMP "xcvr_a_clock_p" SITE "P5";
IOBUF PORT "xcvr_a_clock_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "xcvr_a_clock_p" 61.44 MHz;

LOCATE COMP "xcvr_a_frame_p" SITE "R6";
IOBUF PORT "xcvr_a_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[0]" SITE "R4";
IOBUF PORT "xcvr_a_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[1]" SITE "U4";
IOBUF PORT "xcvr_a_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[2]" SITE "P2";
IOBUF PORT "xcvr_a_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[3]" SITE "N1";
IOBUF PORT "xcvr_a_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[4]" SITE "R1";
IOBUF PORT "xcvr_a_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[5]" SITE "T1";
IOBUF PORT "xcvr_a_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[6]" SITE "Y7";
IOBUF PORT "xcvr_a_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[7]" SITE "Y4";
IOBUF PORT "xcvr_a_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[8]" SITE "AB5";
IOBUF PORT "xcvr_a_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[9]" SITE "AD6";
IOBUF PORT "xcvr_a_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[10]" SITE "AB3";
IOBUF PORT "xcvr_a_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_a_data_p[11]" SITE "W2";
IOBUF PORT "xcvr_a_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "xcvr_a_spi_sclk" SITE "AD3";
IOBUF PORT "xcvr_a_spi_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_a_spi_mosi" SITE "AE3";
IOBUF PORT "xcvr_a_spi_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_a_spi_cs_n" SITE "AC2";
IOBUF PORT "xcvr_a_spi_cs_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_a_spi_miso" SITE "AE2";
IOBUF PORT "xcvr_a_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "xcvr_a_reset_n" SITE "AC3";
IOBUF PORT "xcvr_a_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Transceiver B, bank 3
LOCATE COMP "xcvr_b_clock_p" SITE "P28";
IOBUF PORT "xcvr_b_clock_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "xcvr_b_clock_p" 61.44 MHz;

LOCATE COMP "xcvr_b_frame_p" SITE "R27";
IOBUF PORT "xcvr_b_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[0]" SITE "R29";
IOBUF PORT "xcvr_b_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[1]" SITE "U29";
IOBUF PORT "xcvr_b_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[2]" SITE "P31";
IOBUF PORT "xcvr_b_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[3]" SITE "N32";
IOBUF PORT "xcvr_b_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[4]" SITE "R32";
IOBUF PORT "xcvr_b_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[5]" SITE "T32";
IOBUF PORT "xcvr_b_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[6]" SITE "Y26";
IOBUF PORT "xcvr_b_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[7]" SITE "Y29";
IOBUF PORT "xcvr_b_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[8]" SITE "AB28";
IOBUF PORT "xcvr_b_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[9]" SITE "AD27";
IOBUF PORT "xcvr_b_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[10]" SITE "AB30";
IOBUF PORT "xcvr_b_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "xcvr_b_data_p[11]" SITE "W31";
IOBUF PORT "xcvr_b_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "xcvr_b_spi_sclk" SITE "AD30";
IOBUF PORT "xcvr_b_spi_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_b_spi_mosi" SITE "AE30";
IOBUF PORT "xcvr_b_spi_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_b_spi_cs_n" SITE "AC31";
IOBUF PORT "xcvr_b_spi_cs_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "xcvr_b_spi_miso" SITE "AE31";
IOBUF PORT "xcvr_b_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "xcvr_b_reset_n" SITE "AC30";
IOBUF PORT "xcvr_b_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Grid SRAM A, banks 0 and 7 (address 4:0 in bank 7)
LOCATE COMP "sram_a_clock" SITE "D17";
IOBUF PORT "sram_a_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_clock_feedback" SITE "C17";
IOBUF PORT "sram_a_clock_feedback" IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "sram_a_address[0]" SITE "C5";
IOBUF PORT "sram_a_address[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[1]" SITE "D5";
IOBUF PORT "sram_a_address[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[2]" SITE "C4";
IOBUF PORT "sram_a_address[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[3]" SITE "C3";
IOBUF PORT "sram_a_address[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[4]" SITE "D4";
IOBUF PORT "sram_a_address[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[5]" SITE "B3";
IOBUF PORT "sram_a_address[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[6]" SITE "B4";
IOBUF PORT "sram_a_address[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[7]" SITE "A2";
IOBUF PORT "sram_a_address[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[8]" SITE "A3";
IOBUF PORT "sram_a_address[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[9]" SITE "A4";
IOBUF PORT "sram_a_address[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[10]" SITE "A5";
IOBUF PORT "sram_a_address[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[11]" SITE "D7";
IOBUF PORT "sram_a_address[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[12]" SITE "C7";
IOBUF PORT "sram_a_address[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[13]" SITE "B7";
IOBUF PORT "sram_a_address[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[14]" SITE "A7";
IOBUF PORT "sram_a_address[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[15]" SITE "F8";
IOBUF PORT "sram_a_address[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[16]" SITE "E8";
IOBUF PORT "sram_a_address[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[17]" SITE "D8";
IOBUF PORT "sram_a_address[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_address[18]" SITE "C8";
IOBUF PORT "sram_a_address[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "sram_a_we_n" SITE "B8";
IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_ce_n" SITE "A8";
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_adv_ld" SITE "F9";
IOBUF PORT "sram_a_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a_oe_n" SITE "D9";
IOBUF PORT "sram_a_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "sram_a_data[0]" SITE "C9";
IOBUF PORT "sram_a_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[1]" SITE "A9";
IOBUF PORT "sram_a_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[2]" SITE "F10";
IOBUF PORT "sram_a_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[3]" SITE "E10";
IOBUF PORT "sram_a_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[4]" SITE "D10";
IOBUF PORT "sram_a_data[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[5]" SITE "C10";
IOBUF PORT "sram_a_data[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[6]" SITE "B10";
IOBUF PORT "sram_a_data[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[7]" SITE "A10";
IOBUF PORT "sram_a_data[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[8]" SITE "F11";
IOBUF PORT "sram_a_data[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[9]" SITE "E11";
IOBUF PORT "sram_a_data[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[10]" SITE "D11";
IOBUF PORT "sram_a_data[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[11]" SITE "C11";
IOBUF PORT "sram_a_data[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[12]" SITE "B11";
IOBUF PORT "sram_a_data[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[13]" SITE "A11";
IOBUF PORT "sram_a_data[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[14]" SITE "F13";
IOBUF PORT "sram_a_data[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[15]" SITE "D13";
IOBUF PORT "sram_a_data[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[16]" SITE "C13";
IOBUF PORT "sram_a_data[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[17]" SITE "A13";
IOBUF PORT "sram_a_data[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[18]" SITE "F14";
IOBUF PORT "sram_a_data[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[19]" SITE "E14";
IOBUF PORT "sram_a_data[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[20]" SITE "D14";
IOBUF PORT "sram_a_data[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[21]" SITE "C14";
IOBUF PORT "sram_a_data[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[22]" SITE "B14";
IOBUF PORT "sram_a_data[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[23]" SITE "A14";
IOBUF PORT "sram_a_data[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[24]" SITE "F15";
IOBUF PORT "sram_a_data[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[25]" SITE "D15";
IOBUF PORT "sram_a_data[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[26]" SITE "C15";
IOBUF PORT "sram_a_data[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[27]" SITE "A15";
IOBUF PORT "sram_a_data[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[28]" SITE "F16";
IOBUF PORT "sram_a_data[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[29]" SITE "E16";
IOBUF PORT "sram_a_data[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[30]" SITE "D16";
IOBUF PORT "sram_a_data[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[31]" SITE "C16";
IOBUF PORT "sram_a_data[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[32]" SITE "B16";
IOBUF PORT "sram_a_data[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[33]" SITE "A16";
IOBUF PORT "sram_a_data[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[34]" SITE "A17";
IOBUF PORT "sram_a_data[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a_data[35]" SITE "B17";
IOBUF PORT "sram_a_data[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# Grid SRAM B, banks 1 and 2 (address 12:0 in bank 2)
LOCATE COMP "sram_b_clock" SITE "F17";
IOBUF PORT "sram_b_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_clock_feedback" SITE "E17";
IOBUF PORT "sram_b_clock_feedback" IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "sram_b_address[0]" SITE "C29";
IOBUF PORT "sram_b_address[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[1]" SITE "C30";
IOBUF PORT "sram_b_address[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[2]" SITE "D29";
IOBUF PORT "sram_b_address[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[3]" SITE "E29";
IOBUF PORT "sram_b_address[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[4]" SITE "F29";
IOBUF PORT "sram_b_address[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[5]" SITE "F28";
IOBUF PORT "sram_b_address[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[6]" SITE "B32";
IOBUF PORT "sram_b_address[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[7]" SITE "C31";
IOBUF PORT "sram_b_address[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[8]" SITE "D30";
IOBUF PORT "sram_b_address[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[9]" SITE "D31";
IOBUF PORT "sram_b_address[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[10]" SITE "F30";
IOBUF PORT "sram_b_address[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[11]" SITE "E30";
IOBUF PORT "sram_b_address[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[12]" SITE "C32";
IOBUF PORT "sram_b_address[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[13]" SITE "A28";
IOBUF PORT "sram_b_address[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[14]" SITE "A29";
IOBUF PORT "sram_b_address[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[15]" SITE "A30";
IOBUF PORT "sram_b_address[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[16]" SITE "A31";
IOBUF PORT "sram_b_address[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[17]" SITE "B29";
IOBUF PORT "sram_b_address[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_address[18]" SITE "B30";
IOBUF PORT "sram_b_address[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "sram_b_we_n" SITE "A26";
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_ce_n" SITE "B26";
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_adv_ld" SITE "C26";
IOBUF PORT "sram_b_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_b_oe_n" SITE "D26";
IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "sram_b_data[0]" SITE "A18";
IOBUF PORT "sram_b_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[1]" SITE "C18";
IOBUF PORT "sram_b_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[2]" SITE "D18";
IOBUF PORT "sram_b_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[3]" SITE "F18";
IOBUF PORT "sram_b_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[4]" SITE "A19";
IOBUF PORT "sram_b_data[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[5]" SITE "B19";
IOBUF PORT "sram_b_data[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[6]" SITE "C19";
IOBUF PORT "sram_b_data[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[7]" SITE "D19";
IOBUF PORT "sram_b_data[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[8]" SITE "E19";
IOBUF PORT "sram_b_data[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[9]" SITE "F19";
IOBUF PORT "sram_b_data[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[10]" SITE "A20";
IOBUF PORT "sram_b_data[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[11]" SITE "C20";
IOBUF PORT "sram_b_data[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[12]" SITE "D20";
IOBUF PORT "sram_b_data[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[13]" SITE "F20";
IOBUF PORT "sram_b_data[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[14]" SITE "A22";
IOBUF PORT "sram_b_data[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[15]" SITE "B22";
IOBUF PORT "sram_b_data[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[16]" SITE "C22";
IOBUF PORT "sram_b_data[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[17]" SITE "D22";
IOBUF PORT "sram_b_data[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[18]" SITE "E22";
IOBUF PORT "sram_b_data[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[19]" SITE "F22";
IOBUF PORT "sram_b_data[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[20]" SITE "A23";
IOBUF PORT "sram_b_data[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[21]" SITE "B23";
IOBUF PORT "sram_b_data[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[22]" SITE "C23";
IOBUF PORT "sram_b_data[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[23]" SITE "D23";
IOBUF PORT "sram_b_data[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[24]" SITE "E23";
IOBUF PORT "sram_b_data[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[25]" SITE "F23";
IOBUF PORT "sram_b_data[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[26]" SITE "A24";
IOBUF PORT "sram_b_data[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[27]" SITE "C24";
IOBUF PORT "sram_b_data[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[28]" SITE "D24";
IOBUF PORT "sram_b_data[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[29]" SITE "F24";
IOBUF PORT "sram_b_data[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[30]" SITE "A25";
IOBUF PORT "sram_b_data[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[31]" SITE "B25";
IOBUF PORT "sram_b_data[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[32]" SITE "C25";
IOBUF PORT "sram_b_data[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[33]" SITE "D25";
IOBUF PORT "sram_b_data[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[34]" SITE "E25";
IOBUF PORT "sram_b_data[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_b_data[35]" SITE "F25";
IOBUF PORT "sram_b_data[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# Ethernet PLL and RGMII, bank 2
LOCATE COMP "eth_ref_clock" SITE "C28";
IOBUF PORT "eth_ref_clock" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "eth_ref_clock" 25 MHz;
FREQUENCY NET "eth_tx_clk" 125 MHz;

LOCATE COMP "eth_tx_clock" SITE "K27";
IOBUF PORT "eth_tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_control" SITE "K26";
IOBUF PORT "eth_tx_control" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_data[0]" SITE "K28";
IOBUF PORT "eth_tx_data[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_data[1]" SITE "L29";
IOBUF PORT "eth_tx_data[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_data[2]" SITE "H27";
IOBUF PORT "eth_tx_data[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_data[3]" SITE "H28";
IOBUF PORT "eth_tx_data[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "eth_rx_clock" SITE "N27";
IOBUF PORT "eth_rx_clock" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "eth_rx_clock" 125 MHz;
LOCATE COMP "eth_rx_control" SITE "P27";
IOBUF PORT "eth_rx_control" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth_rx_data[0]" SITE "N30";
IOBUF PORT "eth_rx_data[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth_rx_data[1]" SITE "N29";
IOBUF PORT "eth_rx_data[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth_rx_data[2]" SITE "L26";
IOBUF PORT "eth_rx_data[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth_rx_data[3]" SITE "L27";
IOBUF PORT "eth_rx_data[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "eth_mdc" SITE "L31";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "eth_mdio" SITE "L30";
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "eth_reset_n" SITE "J29";
IOBUF PORT "eth_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "eth_irq_n" SITE "K29";
IOBUF PORT "eth_irq_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Payload computer, bank 4
LOCATE COMP "payload_spi_sclk" SITE "AM28";
IOBUF PORT "payload_spi_sclk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "payload_spi_mosi" SITE "AM29";
IOBUF PORT "payload_spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "payload_spi_cs_n" SITE "AK28";
IOBUF PORT "payload_spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "payload_spi_miso" SITE "AL28";
IOBUF PORT "payload_spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "payload_irq_n" SITE "AK32";
IOBUF PORT "payload_irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "status_led[0]" SITE "AM30";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "status_led[1]" SITE "AL30";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "status_led[2]" SITE "AK31";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "status_led[3]" SITE "AJ31";
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
