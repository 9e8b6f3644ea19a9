import numpy as np
import pytest

from cetara import channel
from cetara import profile as pf
from cetara.reference import to_complex

K = np.arange(pf.SUBCARRIERS) + pf.FIRST_SUBCARRIER


def window_bins(capture, slot, symbol):
    first = capture.anchors[slot] + pf.window_start(symbol)
    return np.fft.fft(to_complex(capture.samples[first:first + pf.FFT_SIZE]))[K % pf.FFT_SIZE]


def delay_profile(capture, slot, sequence, pilot=0):
    bins = window_bins(capture, slot, pf.PILOT_SYMBOLS[pilot])
    despread = np.zeros(pf.FFT_SIZE, dtype=np.complex128)
    despread[K % pf.FFT_SIZE] = bins * np.conj(pf.pilot_values(sequence, pilot))
    return np.abs(np.fft.ifft(despread))


def test_noise_level_and_format():
    capture = channel.receive([], slots=2, rng=np.random.default_rng(1))
    samples = capture.samples
    assert samples.dtype == np.int64 and samples.shape == (channel.LEAD + 2 * pf.SLOT_SAMPLES + channel.TAIL, 2)
    rms = np.sqrt(np.mean(np.sum(samples.astype(float) ** 2, axis=1)))
    assert abs(rms - 24.0) < 0.3
    assert capture.anchors == [channel.LEAD, channel.LEAD + pf.SLOT_SAMPLES]


def test_clipping_at_full_scale():
    link = channel.Link(sequence=0, amplitude=4000.0)
    samples = channel.receive([link], noise=False, rng=np.random.default_rng(2)).samples
    assert samples.max() == channel.FULL_SCALE and samples.min() == -channel.FULL_SCALE


@pytest.mark.parametrize("delay, anchor_offset", [(0, -1), (0, 1), (0.5, 0), (31, 1), (31.9, -1), (17.25, 0)])
def test_delay_shows_at_its_bin(delay, anchor_offset):
    link = channel.Link(sequence=4, amplitude=100.0, delay=delay)
    capture = channel.receive([link], noise=False, anchor_offset=anchor_offset, rng=np.random.default_rng(3))
    profile = delay_profile(capture, 0, 4)
    expected = pf.WINDOW_BACKOFF + delay - anchor_offset

    peak = int(np.argmax(profile))
    assert abs(peak - expected) <= 0.5

    # interpolated peak from the window's spectral phase
    bins = window_bins(capture, 0, pf.PILOT_SYMBOLS[0]) * np.conj(pf.pilot_values(4, 0))
    slope = np.angle(np.sum(bins[1:] * np.conj(bins[:-1])))
    assert abs(-slope * pf.FFT_SIZE / (2 * np.pi) - expected) < 5e-3


def test_offset_and_drift_turn_the_pilots():
    offset, drift = 1250.0, -150e3
    link = channel.Link(sequence=1, amplitude=100.0, offset=offset, drift=drift, phase=0.3)
    capture = channel.receive([link], noise=False, rng=np.random.default_rng(4))
    backoff = np.exp(2j * np.pi * K * pf.WINDOW_BACKOFF / pf.FFT_SIZE)

    for p, symbol in enumerate(pf.PILOT_SYMBOLS):
        gain = np.sum(window_bins(capture, 0, symbol) * backoff * np.conj(pf.pilot_values(1, p)))
        middle = (pf.window_start(symbol) + (pf.FFT_SIZE - 1) / 2) / pf.SAMPLE_RATE
        track = 0.3 + 2 * np.pi * (offset * middle + 0.5 * drift * middle ** 2)
        assert abs(np.angle(gain * np.exp(-1j * track))) < 0.01


def test_per_subcarrier_snr():
    link = channel.Link(sequence=6, snr_db=10.0)
    capture = channel.receive([link], rng=np.random.default_rng(6))
    noise_only = channel.receive([], rng=np.random.default_rng(7))
    signal = (32 * capture.links[0].amplitude) ** 2
    noise = np.mean([np.abs(window_bins(noise_only, 0, s)) ** 2 for s in range(pf.SYMBOLS)])
    assert abs(10 * np.log10(signal / noise) - 10.0) < 0.2

    received = np.mean([np.abs(window_bins(capture, 0, s)) ** 2 for s in pf.PILOT_SYMBOLS])
    assert abs(received / (signal + noise) - 1) < 0.05


def test_sample_rate_offset_moves_the_delay():
    link = channel.Link(sequence=2, amplitude=100.0, delay=10.0)
    capture = channel.receive([link], noise=False, sample_rate_ppm=100.0, rng=np.random.default_rng(8))
    slopes = []
    for p, symbol in enumerate(pf.PILOT_SYMBOLS):
        bins = window_bins(capture, 0, symbol) * np.conj(pf.pilot_values(2, p))
        slopes.append(-np.angle(np.sum(bins[1:] * np.conj(bins[:-1]))) * pf.FFT_SIZE / (2 * np.pi))
    expected = [pf.WINDOW_BACKOFF + channel.symbol_delays(10.0, 100.0)[s] for s in pf.PILOT_SYMBOLS]
    assert np.allclose(slopes, expected, atol=5e-3)
    assert slopes[2] - slopes[0] > 0.9


def test_terminals_add():
    links = [channel.Link(sequence=s, amplitude=50.0, delay=3.0 * s) for s in range(8)]
    capture = channel.receive(links, noise=False, rng=np.random.default_rng(9))
    for s in range(8):
        assert int(np.argmax(delay_profile(capture, 0, s))) == pf.WINDOW_BACKOFF + 3 * s


def test_link_slot_and_numbering():
    links = [channel.Link(sequence=0, amplitude=80.0, slot=1)]
    capture = channel.receive(links, slots=3, noise=False, first_slot_number=100, rng=np.random.default_rng(10))
    assert capture.links[0].slot_number == 101
    assert capture.links[0].boundary == capture.boundaries[1]
    assert np.all(capture.samples[:capture.boundaries[1]] == 0)
    assert np.any(capture.samples[capture.boundaries[1]:capture.boundaries[2]] != 0)
    assert capture.links_in(1) and not capture.links_in(0)


def test_rejects_a_link_outside_the_stream():
    with pytest.raises(ValueError):
        channel.receive([channel.Link(sequence=0, slot=2)], slots=2)
    with pytest.raises(ValueError):
        channel.receive([], anchor_offset=-channel.LEAD - 1)
