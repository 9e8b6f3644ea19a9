# Build, test and implementation entry points

PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp
export PATH := /usr/local/bin:$(PATH)

BUILD := build
PACKAGES := rtl/common/cetara_pkg.sv $(filter-out rtl/common/cetara_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/sim_models/*.sv))
TOP := cetara_top

.PHONY: test lint pytest synth pack pnr model clean-build

# CI runs this target
test: lint pytest unit top-ci synth pack mutation

unit: unit-infra unit-infra2 unit-dsp unit-sram

lint:
	$(PYTHON) scripts/lint.py --top $(TOP) $(RTL)

pytest:
	$(PYTHON) -m pytest -q model/tests tests/pins tests/flow

-include mk/*.mk
