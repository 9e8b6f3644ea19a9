"""Offset/drift combiner and peak search model."""
from dataclasses import replace
from fractions import Fraction

import numpy as np
import pytest

from cetara import combiner as cb
from cetara import pilot
from cetara.params import BeamParams, SlotBundle
from cetara.profile import FFT_SIZE, SAMPLE_RATE, SUBCARRIERS, pilot_values

AMPLITUDE = (1 << 17) - 1


def bundle_with(**changes):
    return SlotBundle(beam=1, slot_count=10, anchor=1234, params=replace(BeamParams(), **changes))


def theta(offset_hz, drift_hz_per_s, pilot_index):
    """Phase of a pilot relative to pilot 0, in turns."""
    dt = cb.PILOT_LAGS[pilot_index - 1] / SAMPLE_RATE
    return offset_hz * dt + drift_hz_per_s * dt * dt / 2


def terminal_pilots(sequence, delay, offset_hz, drift_hz_per_s, amplitude, rng=None, noise=0.0):
    """Demodulator output [3, 576, 2] of one terminal (delay in samples after the window start)."""
    k = np.arange(SUBCARRIERS) - 288
    out = np.zeros((3, SUBCARRIERS, 2), dtype=np.int64)
    phase0 = 0.7
    for p in range(3):
        rotation = 0.0 if p == 0 else theta(offset_hz, drift_hz_per_s, p)
        x = amplitude * pilot_values(sequence, p) * np.exp(
            -2j * np.pi * k * (36 + delay) / FFT_SIZE + 1j * (phase0 + 2 * np.pi * rotation))
        if rng is not None:
            x = x + noise * (rng.normal(size=SUBCARRIERS) + 1j * rng.normal(size=SUBCARRIERS)) / np.sqrt(2)
        out[p, :, 0] = np.clip(np.rint(x.real), -8192, 8191)
        out[p, :, 1] = np.clip(np.rint(x.imag), -8192, 8191)
    return out


def synthetic_delay(rng, sigma=300.0):
    """Noise-only delay values [8, 3, 40, 2] and floors [8, 3] with the statistics of the transform."""
    delay = np.zeros((8, 3, 40, 2), dtype=np.int64)
    floor = np.zeros((8, 3), dtype=np.int64)
    for s in range(8):
        for p in range(3):
            spectrum = np.zeros(FFT_SIZE, dtype=np.complex128)
            bins = (rng.normal(size=SUBCARRIERS) + 1j * rng.normal(size=SUBCARRIERS)) * sigma
            spectrum[(np.arange(SUBCARRIERS) - 288) % FFT_SIZE] = bins
            out = np.fft.ifft(spectrum) * FFT_SIZE / 4
            re, im = np.rint(out.real).astype(np.int64), np.rint(out.imag).astype(np.int64)
            delay[s, p, :, 0], delay[s, p, :, 1] = re[32:72], im[32:72]
            rest = np.r_[0:32, 72:FFT_SIZE]
            floor[s, p] = int(np.sum(re[rest] ** 2 + im[rest] ** 2))
    return delay, floor


def test_phase_constants_are_rounded_exactly():
    for k, lag in enumerate(cb.PILOT_LAGS):
        exact_offset = Fraction(lag << 32, SAMPLE_RATE)
        exact_drift = Fraction(500 * lag * lag << 32, SAMPLE_RATE * SAMPLE_RATE)
        assert abs(cb.OFFSET_CONSTANTS[k] - exact_offset) <= Fraction(1, 2)
        assert abs(cb.DRIFT_CONSTANTS[k] - exact_drift) <= Fraction(1, 2)
    assert cb.OFFSET_CONSTANTS == (766160, 1379087)
    assert cb.DRIFT_CONSTANTS == (68336, 221408)


@pytest.mark.parametrize("offset_step,drift_step", [(500, 100), (1234, 5000), (65535, 65535)])
def test_phase_and_phasor_follow_the_definition(offset_step, drift_step):
    for f in range(-4, 4):
        for r in range(-2, 3):
            for p in (1, 2):
                turns = theta(f * offset_step, r * drift_step * 1000, p) % 1.0
                value = cb.phase(offset_step, drift_step, f, r, p)
                error = (value / 2**32 - turns + 0.5) % 1.0 - 0.5
                assert abs(error) < 1e-4
                w = cb.phasor(value)
                # the phasor sits at the middle of its 1/4096 turn, within table rounding
                centre = ((value >> 20) + 0.5) / 4096
                ideal = AMPLITUDE * np.exp(-2j * np.pi * centre)
                assert abs(complex(w[0], w[1]) - ideal) <= 0.75


def test_combine_rounds_once():
    table = np.array([[[AMPLITUDE, 0], [0, -AMPLITUDE]]], dtype=np.int64)  # w1 = 1, w2 = -j
    values = np.array([[100, -7], [3, 5], [-11, 2]], dtype=np.int64)
    c = cb.combine(values, table)[0]
    re = (100 << 17) + 3 * AMPLITUDE + 2 * AMPLITUDE
    im = (-7 << 17) + 5 * AMPLITUDE + 11 * AMPLITUDE
    assert c[0] == (re + (1 << 16)) >> 17
    assert c[1] == (im + (1 << 16)) >> 17


def test_extremes_fit_the_widths():
    rng = np.random.default_rng(3)
    delay = rng.choice([-131072, 131071], size=(8, 3, 40, 2)).astype(np.int64)
    table = cb.phasor_table(BeamParams(offset_bins=8, offset_step=777, drift_step=9999))
    metric, combined = cb.metrics(delay, table)
    assert combined.min() >= -(1 << 19) and combined.max() < (1 << 19)
    assert metric.max() < (1 << 40)


def test_detection_rule_boundary():
    metric, floor, threshold = 1000, 251904 * 1000 // 4352, 4352
    assert cb.passes(metric, floor, threshold) == (251904 * metric > threshold * floor)
    assert not cb.passes(17, 984 * 17, 256)       # equal is not enough
    assert cb.passes(18, 984 * 17, 256)
    assert not cb.passes(0, 0, 0)


def test_single_terminal_found_where_expected():
    rng = np.random.default_rng(11)
    pilots = terminal_pilots(5, delay=17, offset_hz=1000, drift_hz_per_s=0, amplitude=60, rng=rng, noise=48)
    delay, floor = pilot.transform_slot(pilots)
    records = cb.search(delay, floor, bundle_with())
    candidates, end = records[:-1], records[-1]
    assert 5 in [d.sequence for d in candidates]
    found = [d for d in candidates if d.sequence == 5][0]
    assert found.peak_bin == 36 + 17
    assert found.offset_bin == 2
    assert found.floor == int(floor[5].sum())
    assert np.array_equal(found.pilot, delay[5, :, found.peak_bin - 33:found.peak_bin - 30])
    assert end.end_of_slot and end.candidates == len(candidates)
    assert end.floor == int(floor[0].sum())


def test_strong_terminal_gives_no_other_candidate():
    pilots = terminal_pilots(5, delay=17, offset_hz=1000, drift_hz_per_s=0, amplitude=400)
    delay, floor = pilot.transform_slot(pilots)
    records = cb.search(delay, floor, bundle_with())
    assert [d.sequence for d in records[:-1]] == [5]


def test_offset_between_bins_and_eight_bins():
    pilots = terminal_pilots(2, delay=3, offset_hz=-1750, drift_hz_per_s=0, amplitude=40)
    delay, floor = pilot.transform_slot(pilots)
    seven = [d for d in cb.search(delay, floor, bundle_with())[:-1] if d.sequence == 2][0]
    eight = [d for d in cb.search(delay, floor, bundle_with(offset_bins=8))[:-1] if d.sequence == 2][0]
    assert seven.offset_bin == -3      # the edge of the seven-bin grid
    assert eight.offset_bin in (-4, -3)
    assert eight.metric >= seven.metric


def test_drift_hypotheses():
    step = 5000  # kHz/s, large enough to separate the five drifts within a slot
    for r in (-2, 1, 2):
        pilots = terminal_pilots(7, delay=30, offset_hz=500, drift_hz_per_s=r * step * 1000, amplitude=50)
        delay, floor = pilot.transform_slot(pilots)
        records = cb.search(delay, floor, bundle_with(drift_step=step))
        found = [d for d in records[:-1] if d.sequence == 7][0]
        assert (found.peak_bin, found.offset_bin, found.drift_index) == (66, 1, r)


def test_planned_drift_step_barely_changes_the_metric():
    pilots = terminal_pilots(1, delay=10, offset_hz=0, drift_hz_per_s=200_000, amplitude=50)
    delay, floor = pilot.transform_slot(pilots)
    table = cb.phasor_table(BeamParams())
    metric, _ = cb.metrics(delay[1:2], table)
    best = metric[0, 46 - 33]
    # the five drift hypotheses of offset bin 0 differ by far less than 0.1 dB
    row = best[3 * 5:4 * 5]
    assert row.min() > 0.98 * row.max()


def test_tie_goes_to_the_first_in_scan_order():
    delay = np.zeros((8, 3, 40, 2), dtype=np.int64)
    delay[:, 0, 20, 0] = 500          # only pilot 0, so every hypothesis of bin 52 ties
    delay[:, 0, 30, 0] = 500          # and bin 62 ties with bin 52
    floor = np.full((8, 3), 10, dtype=np.int64)
    records = cb.search(delay, floor, bundle_with(threshold=0))
    assert len(records) == 9
    for d in records[:-1]:
        assert (d.peak_bin, d.offset_bin, d.drift_index) == (52, -3, -2)


def test_missing_pilots_and_disabled_beam():
    pilots = terminal_pilots(4, delay=0, offset_hz=0, drift_hz_per_s=0, amplitude=40)
    pilots[2] = 0
    delay, floor = pilot.transform_slot(pilots)
    assert not delay[:, 2].any() and not floor[:, 2].any()
    found = [d for d in cb.search(delay, floor, bundle_with())[:-1] if d.sequence == 4]
    assert found and found[0].peak_bin == 36

    off = cb.search(delay, floor, bundle_with(enable=False))
    assert len(off) == 1 and off[0].end_of_slot and off[0].candidates == 0
    assert off[0].floor == int(floor[0].sum())


def test_noise_metric_is_exponential():
    """On noise alone 984 |C|**2 / F is close to exponential with mean 1 at every hypothesis."""
    rng = np.random.default_rng(5)
    table = cb.phasor_table(BeamParams())
    ratios = []
    for _ in range(12):
        delay, floor = synthetic_delay(rng)
        metric, _ = cb.metrics(delay, table)
        ratios.append(984 * metric / floor.sum(axis=1)[:, None, None])
    ratios = np.concatenate([r.reshape(-1) for r in ratios])
    assert abs(ratios.mean() - 1.0) < 0.1
    for level in (2.0, 4.0):
        fraction = np.mean(ratios > level)
        assert abs(fraction / np.exp(-level) - 1.0) < 0.3


def test_default_threshold_on_noise():
    """No false detection in 40 noise-only slots at the default, and fewer than the bound at 8."""
    rng = np.random.default_rng(8)
    alarms_default = 0
    alarms_low = 0
    for _ in range(40):
        delay, floor = synthetic_delay(rng)
        alarms_default += len(cb.search(delay, floor, bundle_with())) - 1
        alarms_low += len(cb.search(delay, floor, bundle_with(threshold=8 * 256))) - 1
    assert BeamParams().threshold == 4352
    assert alarms_default == 0
    # union bound over 1,330 hypotheses a sequence, against 320 sequences searched
    assert 0 < alarms_low <= 320 * 1330 * np.exp(-8.0)
