# Out-of-context place and route of each large unit, a third above its clock, outside CI

OOC_BUILD := $(BUILD)/ooc
OOC_SEED ?= 1
OOC_JOBS ?= 6
OOC_UNITS := fft1024 ofdm_demod pilot_transform combiner descriptor_link equalizer equalizer_bank doppler_mixer \
	capture_reader capture_side capture_registers grid_sram_ctrl eth_unit regs_unit

# Clock nets of each unit top and their targets in MHz (dsp 163.84, loop 102.4,
# sram 204.8, Ethernet 166.67, capture 81.92)
OOC_CLOCKS_fft1024 := clk:163.84
OOC_CLOCKS_ofdm_demod := clk:163.84
OOC_CLOCKS_pilot_transform := clk:163.84
OOC_CLOCKS_combiner := clk:163.84
OOC_CLOCKS_descriptor_link := dsp_clk:163.84 loop_clk:102.4
OOC_CLOCKS_equalizer := clk:102.4
OOC_CLOCKS_equalizer_bank := clk:102.4
OOC_CLOCKS_doppler_mixer := clk:163.84
OOC_CLOCKS_capture_reader := clk:163.84
OOC_CLOCKS_capture_side := cap_clk:81.92 dsp_clk:163.84
OOC_CLOCKS_capture_registers := clk:163.84
OOC_CLOCKS_grid_sram_ctrl := dsp_clk:163.84 loop_clk:102.4 sram_clk:204.8
OOC_CLOCKS_eth_unit := dsp_clk:163.84 loop_clk:102.4 eth_tx_clk:166.67 eth_rx_clk:166.67
OOC_CLOCKS_regs_unit := dsp_clk:163.84

.PHONY: ooc $(addprefix ooc-,$(OOC_UNITS))

ooc:
	-$(MAKE) -k -j$(OOC_JOBS) $(addprefix ooc-,$(OOC_UNITS))
	$(PYTHON) scripts/flow_report.py --stage ooc --build $(OOC_BUILD) --collect $(OOC_UNITS) \
	  --summary $(OOC_BUILD)/summary.txt

# The summary is written even when nextpnr misses a clock, so the table shows every unit
$(addprefix ooc-,$(OOC_UNITS)): ooc-%:
	rm -rf $(OOC_BUILD)/$*
	mkdir -p $(OOC_BUILD)/$*
	yosys -q -l $(OOC_BUILD)/$*/synth.log -p "read_slang -v $(FLOW_CELLS) -v tb/sim_models/DP16KD.sv -Irtl/top \
	  $(RTL) --top $*; \
	  hierarchy -top $*; techmap -autoproc -map scripts/ooc_io_map.v; proc; tribuf -formal; \
	  $(KEEP_RESET_COPIES); \
	  synth_ecp5 $(SYNTH_OPTIONS) -top $* -run :map_ffs; $(FOLD_GATED_RESETS); \
	  synth_ecp5 $(SYNTH_OPTIONS) -top $* -run map_ffs: -json $(OOC_BUILD)/$*/$*.json; \
	  tee -q -o $(OOC_BUILD)/$*/$*.stat stat"
	OOC_CLOCKS="$(OOC_CLOCKS_$*)" $(NEXTPNR) --out-of-context --pre-pack scripts/ooc_clocks.py \
	  --seed $(OOC_SEED) --json $(OOC_BUILD)/$*/$*.json --report $(OOC_BUILD)/$*/report.json \
	  -q -l $(OOC_BUILD)/$*/pnr.log; \
	  status=$$?; \
	  $(PYTHON) scripts/flow_report.py --stage ooc --top $* --stat $(OOC_BUILD)/$*/$*.stat \
	    --log $(OOC_BUILD)/$*/pnr.log --report $(OOC_BUILD)/$*/report.json \
	    $(addprefix --clock ,$(OOC_CLOCKS_$*)) --summary $(OOC_BUILD)/$*/summary.txt \
	    --json $(OOC_BUILD)/$*/summary.json > /dev/null || status=1; \
	  exit $$status
