"""Pilot delay transform model."""
from pathlib import Path

import numpy as np

from cetara import pilot
from cetara.profile import FFT_SIZE, SUBCARRIERS, pilot_phase, pilot_seed, pilot_values

ROOT = Path(__file__).resolve().parents[2]
KEPT = np.arange(32, 72)
OTHER = np.r_[0:32, 72:FFT_SIZE]

# Largest distance from the exact IDFT / 4 in LSB. The halving stages round half
# up, and their small bias adds up coherently in a few output bins.
TOLERANCE = 8


def random_bins(rng, sigma):
    bins = np.rint(rng.normal(0, sigma, (SUBCARRIERS, 2)))
    return np.clip(bins, -8192, 8191).astype(np.int64)


def reference(bins, sequence, p):
    x = bins[:, 0] + 1j * bins[:, 1]
    spectrum = np.zeros(FFT_SIZE, dtype=np.complex128)
    spectrum[(np.arange(SUBCARRIERS) - 288) % FFT_SIZE] = x * np.conj(pilot_values(sequence, p))
    return np.fft.ifft(spectrum) * FFT_SIZE / 4


def test_despread_is_exact():
    rng = np.random.default_rng(1)
    values = random_bins(rng, 3000)
    for s, p in ((0, 0), (3, 1), (7, 2)):
        spread = values[:, 0] + 1j * values[:, 1]
        spread = spread * pilot_values(s, p)
        bins = np.stack([np.rint(spread.real), np.rint(spread.imag)], axis=-1).astype(np.int64)
        assert np.array_equal(pilot.despread(bins, s, p), values)


def test_despread_of_the_most_negative_value_grows_one_bit():
    bins = np.full((SUBCARRIERS, 2), -8192, dtype=np.int64)
    out = pilot.despread(bins, 2, 1)
    q = pilot_phase(2, 1)
    assert np.all(out[q == 2] == 8192)


def test_transform_matches_the_float_reference():
    rng = np.random.default_rng(2)
    for s, p in ((0, 0), (5, 2), (7, 1)):
        bins = random_bins(rng, 400)
        delay, floor = pilot.transform(bins, s, p)
        exact = reference(bins, s, p)
        assert np.max(np.abs(delay[:, 0] - exact.real[KEPT])) <= TOLERANCE
        assert np.max(np.abs(delay[:, 1] - exact.imag[KEPT])) <= TOLERANCE
        power = np.sum(np.abs(exact[OTHER]) ** 2)
        assert abs(floor - power) < 0.002 * power


def test_terminal_peaks_at_its_delay_bin():
    k = np.arange(SUBCARRIERS) - 288
    for delay_samples in (0, 13, 31):
        x = 50 * pilot_values(4, 0) * np.exp(-2j * np.pi * k * (36 + delay_samples) / FFT_SIZE)
        bins = np.stack([np.rint(x.real), np.rint(x.imag)], axis=-1).astype(np.int64)
        delay, floor = pilot.transform(bins, 4, 0)
        power = delay[:, 0] ** 2 + delay[:, 1] ** 2
        assert KEPT[np.argmax(power)] == 36 + delay_samples
        assert abs(delay[36 + delay_samples - 32, 0] - 50 * SUBCARRIERS / 4) < 50
        # the band edge spreads a few percent of the energy outside the kept bins
        assert floor < 0.05 * power.sum()


def test_output_saturates_at_18_bits():
    k = np.arange(SUBCARRIERS) - 288
    x = 8000 * pilot_values(1, 2) * np.exp(-2j * np.pi * k * 50 / FFT_SIZE)
    bins = np.stack([np.rint(x.real), np.rint(x.imag)], axis=-1).astype(np.int64)
    delay, floor = pilot.transform(bins, 1, 2)
    assert delay[50 - 32, 0] == (1 << 17) - 1
    assert delay.min() >= -(1 << 17) and delay.max() <= (1 << 17) - 1
    assert 0 <= floor < (1 << 48)


def test_slot_shapes_and_absent_pilots():
    rng = np.random.default_rng(4)
    pilots = np.stack([random_bins(rng, 100), np.zeros((SUBCARRIERS, 2), np.int64), random_bins(rng, 100)])
    delay, floor = pilot.transform_slot(pilots)
    assert delay.shape == (8, 3, 40, 2) and floor.shape == (8, 3)
    assert not delay[:, 1].any() and not floor[:, 1].any()
    zero_delay, zero_floor = pilot.transform(np.zeros((SUBCARRIERS, 2), np.int64), 3, 1)
    assert not zero_delay.any() and zero_floor == 0
    d, f = pilot.transform(pilots[2], 6, 2)
    assert np.array_equal(delay[6, 2], d) and floor[6, 2] == f


def test_gold_states_reproduce_the_pilot_phases():
    for s in range(8):
        for p in range(3):
            q = pilot_phase(s, p)
            for m in pilot.HALF_STARTS:
                x1, x2 = pilot.gold_state(pilot_seed(s, p), 2 * m)
                bits = pilot.gold_bits(x1, x2, SUBCARRIERS)
                half = 2 * np.array(bits[0::2]) + np.array(bits[1::2])
                assert np.array_equal(half, q[m:m + SUBCARRIERS // 2])


def test_generated_package_is_current():
    committed = (ROOT / "rtl" / "dsp" / "pilot_gold_pkg.sv").read_text()
    assert committed == pilot.gold_package()
