"""OFDM demodulator of one beam and slot, bit-exact with rtl/dsp/ofdm_demod.sv."""
import numpy as np

from . import fft
from .fixed import check_range, sat
from .profile import (DATA_SYMBOLS, FFT_SIZE, PILOT_SYMBOLS, SUBCARRIERS, SYMBOLS, fft_index,
                      window_start)

BIN_WIDTH = 14
INPUT_WIDTH = 14
SCHEDULE = fft.DEMODULATOR_SCHEDULE

KEPT_BINS = fft_index(np.arange(SUBCARRIERS))
WINDOW_STARTS = tuple(window_start(symbol) for symbol in range(SYMBOLS))
SLOT_NEEDED = WINDOW_STARTS[-1] + FFT_SIZE  # 15,324 samples hold every window


def present_symbols(count):
    """Symbols whose window lies inside the first count samples of the slot."""
    return np.array([start + FFT_SIZE <= count for start in WINDOW_STARTS], dtype=bool)


def demodulate(samples):
    """pilots [3, 576, 2], data [11, 576, 2] and present [14] of one slot from its anchor.

    samples holds the mixer's 14-bit output from the slot's first sample. A
    symbol whose window is not complete is not present and reads as zeros.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    check_range(samples, INPUT_WIDTH, "demodulator input")
    present = present_symbols(len(samples))
    symbols = np.zeros((SYMBOLS, SUBCARRIERS, 2), dtype=np.int64)
    chosen = np.flatnonzero(present)
    if chosen.size:
        windows = np.stack([samples[WINDOW_STARTS[s]:WINDOW_STARTS[s] + FFT_SIZE] for s in chosen])
        bins = fft.fft1024(windows, schedule=SCHEDULE)
        symbols[chosen] = sat(bins[:, KEPT_BINS], BIN_WIDTH)
    return symbols[list(PILOT_SYMBOLS)], symbols[list(DATA_SYMBOLS)], present
