# Unit testbench of the grid SRAM side

UNIT_SRAM_TESTS := tests/unit/test_grid_sram.py

.PHONY: unit-sram unit-sram-faults

unit-sram:
	$(PYTHON) -m pytest -q -m "not faults" $(UNIT_SRAM_TESTS)

# Planted RTL faults, one Verilator build each, outside CI
unit-sram-faults:
	$(PYTHON) -m pytest -q -m faults $(UNIT_SRAM_TESTS)
