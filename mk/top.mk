# Top-level testbench: device model checks, the CI scenarios and the full-length run

TOP_PYTHON ?= python3
TOP_JOBS ?= 4
TOP_FULL_JOBS ?= 2
TOP_BUILD ?= build/top

.PHONY: top-models top-build top-ci top-full

top-models:
	$(TOP_PYTHON) -m pytest -q tests/top/test_top.py -k models

top-build:
	$(TOP_PYTHON) scripts/run_top.py --build-only

top-ci:
	TOP_JOBS=$(TOP_JOBS) $(TOP_PYTHON) -m pytest -q tests/top/test_top.py tests/top/test_scenario_checks.py

# The log keeps the script's exit status, so a miss fails the target after the record is written
top-full:
	mkdir -p $(TOP_BUILD)
	$(TOP_PYTHON) scripts/run_top.py --suite full --jobs $(TOP_FULL_JOBS) > $(TOP_BUILD)/full.log 2>&1; \
	  status=$$?; cat $(TOP_BUILD)/full.log; exit $$status
