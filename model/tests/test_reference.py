from dataclasses import replace

import numpy as np
import pytest

from cetara import channel, reference
from cetara import profile as pf


@pytest.mark.parametrize("sequence, delay, anchor_offset, offset, drift", [
    (0, 0.0, -1, 0.0, 0.0),
    (7, 31.9, -1, 1500.0, 200e3),
    (3, 0.5, 1, -1250.0, -150e3),
    (5, 31.0, 0, 250.0, 50e3),
])
def test_noise_free_evm_is_at_the_quantization_floor(sequence, delay, anchor_offset, offset, drift):
    link = channel.Link(sequence=sequence, amplitude=200.0, delay=delay, offset=offset, drift=drift, phase=2.5)
    capture = channel.receive([link], noise=False, anchor_offset=anchor_offset,
                              sample_rate_ppm=2.0, rng=np.random.default_rng(sequence))
    result = reference.receive(capture, 0, capture.links[0], remove_ici=True)

    # rounding to 12 bits leaves 1/6 LSB squared against 200 squared
    assert result.evm_db < -50
    assert abs(abs(result.gain) - 32 * 200) < 5
    assert abs(np.angle(result.gain * np.exp(-2.5j))) < 1e-3


def test_offset_leaves_inter_carrier_interference():
    link = channel.Link(sequence=4, amplitude=200.0, delay=7.0, offset=1500.0)
    capture = channel.receive([link], noise=False, rng=np.random.default_rng(12))
    kept = reference.receive(capture, 0, capture.links[0]).evm_db
    removed = reference.receive(capture, 0, capture.links[0], remove_ici=True).evm_db

    # an offset of 5% of the spacing leaves about (pi 0.05)**2 / 3 of the power
    assert abs(kept - 10 * np.log10((np.pi * 0.05) ** 2 / 3)) < 1.5
    assert removed < -50

    still = channel.Link(sequence=4, amplitude=200.0, delay=7.0, drift=-200e3)
    capture = channel.receive([still], noise=False, rng=np.random.default_rng(13))
    assert reference.receive(capture, 0, capture.links[0]).evm_db < -45


@pytest.mark.parametrize("snr_db", [0.0, 10.0, 20.0])
@pytest.mark.parametrize("remove_ici", [False, True])
def test_evm_follows_the_snr(snr_db, remove_ici):
    rng = np.random.default_rng(int(snr_db) + 40)
    span = 1500 if remove_ici else 50
    figures = []
    for _ in range(4):
        link = channel.Link(sequence=int(rng.integers(8)), snr_db=snr_db, delay=rng.uniform(0, 32),
                            offset=rng.uniform(-span, span), drift=rng.uniform(-2e5, 2e5))
        capture = channel.receive([link], rng=rng)
        result = reference.receive(capture, 0, capture.links[0], remove_ici)
        assert result.snr_db == pytest.approx(snr_db)
        figures.append(result.evm_db)
    assert abs(np.mean(figures) + snr_db) < 0.5


@pytest.mark.parametrize("remove_ici", [False, True])
def test_wrong_truth_spoils_the_evm(remove_ici):
    link = channel.Link(sequence=2, snr_db=30.0, delay=12.0, offset=300.0)
    capture = channel.receive([link], rng=np.random.default_rng(11))
    good = reference.receive(capture, 0, capture.links[0], remove_ici).evm_db
    assert good < -28
    assert reference.receive(capture, 0, replace(capture.links[0], offset=500.0), remove_ici).evm_db > good + 10
    assert reference.receive(capture, 0, replace(capture.links[0], delay=12.3), remove_ici).evm_db > good + 10


def test_gain_is_least_squares_over_all_pilots():
    link = channel.Link(sequence=6, snr_db=0.0, delay=20.0, offset=-400.0, drift=150e3)
    capture = channel.receive([link], rng=np.random.default_rng(14))
    truth = capture.links[0]
    bins = reference.symbol_bins(capture, 0, truth)
    pilots = np.array([pf.pilot_values(6, p) for p in range(3)])
    expected = np.vdot(pilots, bins[list(pf.PILOT_SYMBOLS)]) / pilots.size
    assert reference.receive(capture, 0, truth).gain == pytest.approx(expected, rel=1e-12)
