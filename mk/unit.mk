# Unit testbenches of the clock-crossing cells and the beam capture

UNIT_INFRA_TESTS := tests/unit/test_common.py tests/unit/test_capture.py

.PHONY: unit-infra unit-infra-faults

unit-infra:
	$(PYTHON) -m pytest -q -m "not faults" $(UNIT_INFRA_TESTS)

# Planted RTL faults of the capture testbench, one Verilator build each (about 20 minutes)
unit-infra-faults:
	$(PYTHON) -m pytest -q -m faults tests/unit/test_capture.py

# Unit testbenches of the register block and the framer
UNIT_INFRA2_TESTS := tests/unit/test_registers.py tests/unit/test_registers_memory.py tests/unit/test_framer.py tests/unit/test_framer_throttle.py

.PHONY: unit-infra2 unit-infra2-faults

unit: unit-infra2

unit-infra2:
	$(PYTHON) -m pytest -q -m "not faults" $(UNIT_INFRA2_TESTS)

# Planted RTL faults of both testbenches, one Verilator build each (about 25 minutes)
unit-infra2-faults:
	$(PYTHON) -m pytest -q -m faults $(UNIT_INFRA2_TESTS)
