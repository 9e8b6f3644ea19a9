# Out-of-context place and route of the FFT core and the demodulator, outside CI

FFT_BUILD := $(BUILD)/fft
FFT_SEED ?= 1
FFT_FREQUENCY ?= 165
FFT_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
FFT_RTL := rtl/dsp/fft_cosine_rom.sv rtl/dsp/fft_block_ram.sv rtl/dsp/fft_delay.sv rtl/dsp/fft_multiplier.sv \
	rtl/dsp/fft_butterfly.sv rtl/dsp/fft_twiddle.sv rtl/dsp/fft1024.sv
DEMOD_RTL := rtl/common/cetara_pkg.sv rtl/common/reset_fanout.sv $(FFT_RTL) rtl/dsp/ofdm_demod_buffer.sv rtl/dsp/ofdm_demod.sv

.PHONY: fft-ooc demod-ooc

# DP16KD is declared to read_slang by its simulation model, which is a blackbox
fft-ooc demod-ooc: %-ooc:
	mkdir -p $(FFT_BUILD)
	yosys -q -l $(FFT_BUILD)/$*.synth.log -p "read_slang -v $(FFT_CELLS) -v tb/sim_models/DP16KD.sv \
	  $(if $(filter fft,$*),$(FFT_RTL) --top fft1024,$(DEMOD_RTL) --top ofdm_demod); \
	  synth_ecp5 -top $(if $(filter fft,$*),fft1024,ofdm_demod) -json $(FFT_BUILD)/$*.json; \
	  tee -q -o $(FFT_BUILD)/$*.stat stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(FFT_FREQUENCY) \
	  --seed $(FFT_SEED) --quiet --json $(FFT_BUILD)/$*.json -l $(FFT_BUILD)/$*.pnr.log
	grep -A8 "Device utilisation" $(FFT_BUILD)/$*.pnr.log | grep -E "DP16KD|MULT18X18D"
	grep -E "TRELLIS_COMB:|TRELLIS_FF:" $(FFT_BUILD)/$*.pnr.log
	grep "Max frequency" $(FFT_BUILD)/$*.pnr.log | tail -1
