# Performance runs of the bit-exact model, outside CI (make -k perf runs all three)

PERF_PYTHON ?= python3
PERF_PROCESSES ?= 8
PERF_BUILD ?= build/perf
PERF_ENV = PYTHONPATH=model PERF_PROCESSES=$(PERF_PROCESSES)

.PHONY: perf perf-detection perf-false-alarm perf-evm

perf: perf-detection perf-false-alarm perf-evm

# The log keeps the script's exit status: a missed bar fails the target after the record is written
perf-detection perf-false-alarm perf-evm: perf-%:
	mkdir -p $(PERF_BUILD)
	$(PERF_ENV) $(PERF_PYTHON) scripts/perf_$(subst -,_,$*).py > $(PERF_BUILD)/$*.log 2>&1; \
	  status=$$?; cat $(PERF_BUILD)/$*.log; exit $$status
