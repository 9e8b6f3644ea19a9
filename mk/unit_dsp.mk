# Unit testbenches of the FFT core, demodulator, pilot transform, combiner and equalizer

UNIT_DSP_PYTHON ?= python3
UNIT_DSP_TESTS := tests/unit/test_fft.py tests/unit/test_demodulator.py tests/unit/test_pilot_transform.py \
	tests/unit/test_combiner.py tests/unit/test_equalizer.py tests/unit/test_equalizer_bank.py \
	tests/unit/test_equalizer_roms.py

.PHONY: unit unit-dsp unit-dsp-faults unit-dsp-slow

unit: unit-dsp

unit-dsp:
	$(UNIT_DSP_PYTHON) -m pytest -q -m "not slow and not faults" $(UNIT_DSP_TESTS)

# One Verilator build per planted fault, outside CI
unit-dsp-faults:
	$(UNIT_DSP_PYTHON) -m pytest -q -m faults $(UNIT_DSP_TESTS)

unit-dsp-slow:
	$(UNIT_DSP_PYTHON) -m pytest -q -m slow $(UNIT_DSP_TESTS)
