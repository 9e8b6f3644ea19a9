"""Demodulator model on a synthetic slot: windows, bins, scaling and dropped symbols."""
import numpy as np
import pytest

from cetara import demod, profile

N = profile.FFT_SIZE
K = np.arange(profile.SUBCARRIERS) + profile.FIRST_SUBCARRIER


def synthetic_slot(seed, amplitude=700, noise=48):
    """QPSK on every occupied subcarrier of every symbol, with cyclic prefixes and noise."""
    rng = np.random.default_rng(seed)
    grid = ((rng.integers(0, 2, (profile.SYMBOLS, profile.SUBCARRIERS)) * 2 - 1)
            + 1j * (rng.integers(0, 2, (profile.SYMBOLS, profile.SUBCARRIERS)) * 2 - 1)) / np.sqrt(2)
    slot = np.zeros(profile.SLOT_SAMPLES, dtype=complex)
    for symbol in range(profile.SYMBOLS):
        spectrum = np.zeros(N, dtype=complex)
        spectrum[K % N] = grid[symbol]
        body = np.fft.ifft(spectrum) * np.sqrt(N) * amplitude / np.sqrt(profile.SUBCARRIERS / N)
        cp = profile.CYCLIC_PREFIX[symbol]
        start = profile.SYMBOL_START[symbol]
        slot[start:start + cp + N] = np.concatenate([body[-cp:], body])
    slot += (rng.normal(size=slot.size) + 1j * rng.normal(size=slot.size)) * noise / np.sqrt(2)
    samples = np.stack([np.round(slot.real), np.round(slot.imag)], axis=-1).astype(np.int64)
    return np.clip(samples, -8192, 8191), grid


def test_bins_match_numpy_within_rounding():
    samples, _ = synthetic_slot(1)
    pilots, data, present = demod.demodulate(samples)
    assert present.all()
    symbols = np.zeros((profile.SYMBOLS, profile.SUBCARRIERS, 2), dtype=np.int64)
    symbols[list(profile.PILOT_SYMBOLS)] = pilots
    symbols[list(profile.DATA_SYMBOLS)] = data
    worst = 0.0
    for symbol in range(profile.SYMBOLS):
        start = profile.window_start(symbol)
        window = samples[start:start + N, 0] + 1j * samples[start:start + N, 1]
        want = np.fft.fft(window)[K % N] / 32
        got = symbols[symbol, :, 0] + 1j * symbols[symbol, :, 1]
        worst = max(worst, np.abs(got - want).max())
    # worst-case core bound for 14-bit input and the 2**-5 schedule (test_fft) plus the
    # final 14-bit saturation, which these levels do not reach
    assert worst < 16
    assert np.abs(symbols).max() < 8191


def test_windows_sit_36_samples_inside_the_prefix():
    samples, grid = synthetic_slot(2, noise=0)
    pilots, data, _ = demod.demodulate(samples)
    got = data[0, :, 0] + 1j * data[0, :, 1]
    level = 700 * np.sqrt(N) / np.sqrt(profile.SUBCARRIERS / N) / 32
    # a window that starts B samples early sees every bin turned by exp(-2 pi j k B / N)
    want = grid[0] * level * np.exp(-2j * np.pi * K * profile.WINDOW_BACKOFF / N)
    assert np.abs(got - want).max() < 12
    assert np.abs(got).mean() > 400


def test_incomplete_symbols_are_dropped():
    samples, _ = synthetic_slot(3)
    full_pilots, full_data, _ = demod.demodulate(samples)
    # cut inside the window of symbol 9: symbols 0..8 stay, 9..13 go
    cut = profile.window_start(9) + 500
    pilots, data, present = demod.demodulate(samples[:cut])
    assert present.tolist() == [True] * 9 + [False] * 5
    assert np.array_equal(pilots[:2], full_pilots[:2]) and not pilots[2].any()
    kept = [d for d, s in enumerate(profile.DATA_SYMBOLS) if s < 9]
    lost = [d for d, s in enumerate(profile.DATA_SYMBOLS) if s >= 9]
    assert np.array_equal(data[kept], full_data[kept])
    assert not data[lost].any()


@pytest.mark.parametrize("count, last", [(15324, 13), (15323, 12), (1076, 0), (1075, None), (0, None)])
def test_window_edges(count, last):
    present = demod.present_symbols(count)
    expected = np.arange(profile.SYMBOLS) <= (-1 if last is None else last)
    assert present.tolist() == expected.tolist()


def test_saturates_to_14_bits():
    samples = np.zeros((profile.SLOT_SAMPLES, 2), dtype=np.int64)
    samples[:, 0] = 8191  # a full-scale DC input puts 2**18 in bin 0
    pilots, data, _ = demod.demodulate(samples)
    assert data[0, 288, 0] == 8191
    assert np.abs(data).max() <= 8191
