# Whole-design synthesis, pack, place and route, and their reports

FLOW_BUILD := $(BUILD)/flow
FLOW_LPF := constr/cetara.lpf
FLOW_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8

.PHONY: synth pack pnr pnr-seeds flow-report crossings flow-report-test

# Synthesis
# -nowidelut: the units came out with fewer LUT positions and no slower
# without PFUMX/L6MUX21; -cmp2softlogic keeps comparisons with a constant out
# of the carry chains and their feed cells (Implementation flow, Synthesis)
SYNTH_OPTIONS ?= -nowidelut -cmp2softlogic

# Each registered reset copy (reset_fanout) is kept, because opt_merge would
# otherwise fold the copies back into one die-wide net
KEEP_RESET_COPIES := setattr -set keep 1 w:*reset_copy* %ci1:+\$$dff[Q] c:* %i

# A synchronous reset that is a logic function (reset or clear, say) goes into
# the flip-flop's data logic, and only a reset straight from a register keeps
# the LSR pin. The eight flip-flops of a logic tile share one LSR net, and with
# several hundred small LSR nets the placer could not legalise the receiver
# (runs/pnr-5).
FOLD_GATED_RESETS := opt_clean; select -set synchronous t:\$$_SDFF*; \
	select -set direct t:\$$_DFF* t:\$$_SDFF* %u %co1:+[Q] w:* %i %co1:+[R] @synchronous %i; \
	dfflegalize -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_DFFE_??_ 01 -cell \$$_DFFE_?P??_ r \
	@synchronous @direct %d

# The reset_copy flops before synthesis and those kept after it, which the report compares
RESET_COPY_LISTS = --reset-copies $(FLOW_BUILD)/reset_copies.txt $(FLOW_BUILD)/reset_copies_kept.txt

synth: $(FLOW_BUILD)/cetara.json

$(FLOW_BUILD)/cetara.json: $(RTL) $(wildcard rtl/*/*.svh) tb/sim_models/DP16KD.sv mk/flow.mk
	mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/synth.log -p "read_slang -v $(FLOW_CELLS) -v tb/sim_models/DP16KD.sv -Irtl/top \
	  $(RTL) --top $(TOP); \
	  proc; $(KEEP_RESET_COPIES); \
	  tee -q -o $(FLOW_BUILD)/reset_copies.txt select -list w:*reset_copy*; \
	  synth_ecp5 $(SYNTH_OPTIONS) -top $(TOP) -run :map_ffs; $(FOLD_GATED_RESETS); \
	  synth_ecp5 $(SYNTH_OPTIONS) -top $(TOP) -run map_ffs: -json $(FLOW_BUILD)/cetara.tmp.json; \
	  tee -q -o $(FLOW_BUILD)/cetara.stat stat; \
	  tee -q -o $(FLOW_BUILD)/reset_copies_kept.txt select -list t:TRELLIS_FF c:*reset_copy* %i a:keep %i"
	mv $(FLOW_BUILD)/cetara.tmp.json $@

# Pack with the pin constraints; nextpnr stops on any port without a LOCATE
pack: $(FLOW_BUILD)/cetara.json
	$(NEXTPNR) --lpf $(FLOW_LPF) --json $< --pack-only --write $(FLOW_BUILD)/packed.json \
	  -q -l $(FLOW_BUILD)/pack.log
	$(PYTHON) scripts/flow_report.py --stage pack --top $(TOP) --stat $(FLOW_BUILD)/cetara.stat \
	  --log $(FLOW_BUILD)/pack.log --netlist $(FLOW_BUILD)/packed.json $(RESET_COPY_LISTS) \
	  --summary $(FLOW_BUILD)/pack.txt

# Place and route
# SEED is the committed seed. The exit status of nextpnr is kept, so a missed
# clock fails the target after the report, the netlist and the picture are written.
# The default HeAP placer is kept: at 89% of the LUTs the static placer had
# not finished legalising after an hour (runs/pnr-placer/record.md). HeAP's
# limit of cells^2/8 attempts per cell overflows to 10,000 for this design,
# which stopped two runs, so the limit is switched off. router1 stays: router2
# let the overuse grow again after ten iterations (runs/pnr-2/record.md), or
# stopped falling with its alternative weights (runs/pnr-9/record.md).
# HeAP's parallel refinement is off, because its threads share one random
# generator and the same seed gave a different placement in every run; with
# the single-threaded refinement two runs of a seed place every cell alike.
SEED ?= 1
PNR_SEEDS := 1 2 3 4
PNR_OPTIONS ?= --threads 3 --placer-heap-cell-placement-timeout 0

define place_and_route
	mkdir -p $(1)
	$(NEXTPNR) --lpf $(FLOW_LPF) --json $(FLOW_BUILD)/cetara.json --seed $(2) $(PNR_OPTIONS) \
	  --textcfg $(1)/cetara.config --report $(1)/report.json --detailed-timing-report --write $(1)/routed.json \
	  -q -l $(1)/pnr.log; \
	  status=$$?; \
	  $(PYTHON) scripts/placement_png.py $(1)/routed.json $(1)/placement.png --title "cetara_top seed $(2)" \
	    || status=1; \
	  if [ $$status -eq 0 ]; then ecppack --compress $(1)/cetara.config $(1)/cetara.bit || status=1; fi; \
	  exit $$status
endef

pnr: $(FLOW_BUILD)/cetara.json
	$(call place_and_route,$(FLOW_BUILD),$(SEED))

pnr-seed-%: $(FLOW_BUILD)/cetara.json
	$(call place_and_route,$(FLOW_BUILD)/seed$*,$*)

# Seeds run side by side, one core each; the release rule needs the committed
# seed and one other to pass, and all four are reported.
pnr-seeds: $(FLOW_BUILD)/cetara.json
	-$(MAKE) -k -j$(words $(PNR_SEEDS)) $(addprefix pnr-seed-,$(PNR_SEEDS))
	passed=0; committed=1; \
	for seed in $(PNR_SEEDS); do \
	  if $(PYTHON) scripts/flow_report.py --stage pnr --top $(TOP) --stat $(FLOW_BUILD)/cetara.stat \
	    --log $(FLOW_BUILD)/seed$$seed/pnr.log --report $(FLOW_BUILD)/seed$$seed/report.json \
	    --summary $(FLOW_BUILD)/seed$$seed/summary.txt --json $(FLOW_BUILD)/seed$$seed/summary.json > /dev/null; then \
	    echo "seed $$seed: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "seed $$seed: FAIL"; grep '^FAIL' $(FLOW_BUILD)/seed$$seed/summary.txt; \
	    if [ $$seed -eq $(SEED) ]; then committed=0; fi; \
	  fi; \
	done; \
	$(PYTHON) scripts/flow_report.py --stage pnr --build $(FLOW_BUILD) --collect-seeds $(PNR_SEEDS) \
	  --summary $(FLOW_BUILD)/seeds.txt; \
	[ $$committed -eq 1 ] && [ $$passed -ge 2 ]

# Reports of the committed seed
flow-report:
	$(PYTHON) scripts/flow_report.py --stage pnr --top $(TOP) --stat $(FLOW_BUILD)/cetara.stat \
	  --log $(FLOW_BUILD)/pnr.log --report $(FLOW_BUILD)/report.json --netlist $(FLOW_BUILD)/routed.json \
	  $(RESET_COPY_LISTS) --summary $(FLOW_BUILD)/summary.txt

# Routed crossings of the committed seed against constr/crossings.csv
crossings:
	$(PYTHON) scripts/crossings.py $(FLOW_BUILD)/report.json --netlist $(FLOW_BUILD)/routed.json

flow-report-test:
	$(PYTHON) -m pytest -q tests/flow
