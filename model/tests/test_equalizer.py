"""Equalizer model: synthetic candidates with a known channel."""
import math
import pathlib
from dataclasses import dataclass

import numpy as np
import pytest

from cetara import equalizer, profile
from cetara.fixed import sat
from cetara.params import BeamParams, SlotBundle

NOISE_RMS = 48.0
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]


@dataclass
class Candidate:
    sequence: int
    peak_bin: int
    offset_bin: int
    drift_index: int
    pilot: np.ndarray
    combined: np.ndarray
    metric: int
    floor: int
    bundle: SlotBundle


def seconds(symbol):
    return (profile.window_start(symbol) - profile.window_start(profile.PILOT_SYMBOLS[0])) / profile.SAMPLE_RATE


def channel(subcarrier, symbol, delay, offset, drift, amplitude, phase):
    k = np.asarray(subcarrier) - 288
    t = seconds(symbol)
    rotation = 2 * np.pi * (offset * t + drift * t * t / 2)
    return amplitude * np.exp(1j * (phase + rotation - 2 * np.pi * k * delay / 1024))


def complex_noise(rng, shape, rms):
    return rms / math.sqrt(2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def to_pairs(values):
    values = np.asarray(values)
    return np.stack([np.real(values), np.imag(values)], axis=-1).round().astype(np.int64)


def make_candidate(sequence=0, delay=40.3, offset=120.0, drift=0.0, snr_db=20.0, phase=0.7,
                   offset_step=500, drift_step=100, offset_bin=None, drift_index=0,
                   status=None, seed=1, slot_count=17, slot_offset=5, llr_offset=0, flags=0,
                   noise=True):
    rng = np.random.default_rng(seed)
    amplitude = NOISE_RMS * 10 ** (snr_db / 20)
    rms = NOISE_RMS if noise else 0.0
    params = BeamParams(offset_step=offset_step, drift_step=drift_step, llr_offset=llr_offset)
    bundle = SlotBundle(beam=2, slot_count=slot_count, anchor=123456, params=params,
                        slot_offset=slot_offset, flags=flags)
    if offset_bin is None:
        offset_bin = int(np.clip(round(offset / offset_step), -3, 3))

    # pilot delay values at the peak and its neighbours
    peak = int(round(delay))
    bins = np.array([peak - 1, peak, peak + 1])
    subcarriers = np.arange(576)
    k = subcarriers - 288
    kernel = np.exp(2j * np.pi * np.outer(k, bins) / 1024)
    pilot = np.zeros((3, 3, 2), dtype=np.int64)
    values = []
    for p, symbol in enumerate(profile.PILOT_SYMBOLS):
        x = profile.pilot_values(sequence, p)
        y = channel(subcarriers, symbol, delay, offset, drift, amplitude, phase) * x
        y = y + complex_noise(rng, 576, rms)
        despread = np.round(y.real) + 1j * np.round(y.imag)
        delay_values = (despread * np.conj(x)) @ kernel / 4
        values.append(delay_values)
        pilot[p] = sat(to_pairs(delay_values), 18)

    # combined values with the winning hypothesis
    hypothesis_offset = offset_bin * offset_step
    hypothesis_drift = drift_index * drift_step * 1000.0
    combined = np.zeros(3, dtype=complex)
    for p, symbol in enumerate(profile.PILOT_SYMBOLS):
        t = seconds(symbol)
        w = np.exp(-2j * np.pi * (hypothesis_offset * t + hypothesis_drift * t * t / 2))
        combined += values[p] * w
    combined_pairs = sat(to_pairs(combined), 20)
    metric = int(combined_pairs[1, 0] ** 2 + combined_pairs[1, 1] ** 2)
    floor = int(3 * 984 * 576 * NOISE_RMS ** 2 / 16)

    # data elements
    coded = rng.integers(0, 2, profile.CANDIDATE_BITS).astype(np.uint8)
    scrambled = coded ^ profile.scrambling(sequence, bundle.slot_number)
    symbols = ((1 - 2.0 * scrambled[0::2]) + 1j * (1 - 2.0 * scrambled[1::2])) / math.sqrt(2)
    elements = np.zeros((profile.CANDIDATE_ELEMENTS, 2), dtype=np.int64)
    for d, symbol in enumerate(profile.DATA_SYMBOLS):
        m = profile.candidate_subcarriers(sequence)
        y = channel(m, symbol, delay, offset, drift, amplitude, phase) * symbols[72 * d:72 * d + 72]
        y = y + complex_noise(rng, 72, rms)
        elements[72 * d:72 * d + 72] = sat(to_pairs(y), 14)
    if status is None:
        status = np.zeros(profile.CANDIDATE_ELEMENTS, dtype=np.int64)

    descriptor = Candidate(sequence, peak, offset_bin, drift_index, pilot, combined_pairs,
                           metric, floor, bundle)
    return descriptor, elements, np.asarray(status), bundle, coded


def decode(case):
    descriptor, elements, status, bundle, coded = case
    report, llrs = equalizer.equalize(descriptor, elements, status, bundle)
    return report, llrs, coded


def bit_errors(llrs, coded, erased=None):
    decided = (llrs < 0).astype(np.uint8)
    wrong = decided != coded
    if erased is not None:
        wrong &= ~np.repeat(erased, 2)
    return int(np.sum(wrong))


@pytest.mark.parametrize("sequence, delay", [(0, 35.3), (7, 35.3), (0, 68.6), (7, 68.6),
                                             (3, 50.0), (5, 52.5)])
def test_high_snr_signs(sequence, delay):
    report, llrs, coded = decode(make_candidate(sequence=sequence, delay=delay, offset=-230.0,
                                                snr_db=20.0, seed=sequence + int(delay)))
    assert llrs.dtype == np.int8 and llrs.shape == (profile.CANDIDATE_BITS,)
    assert bit_errors(llrs, coded) == 0
    assert np.all(np.abs(llrs) >= 1)
    assert report.sequence == sequence


def test_delay_report_and_clipping():
    report, _, _ = decode(make_candidate(delay=52.3, snr_db=25.0))
    assert abs(report.delay - (52.3 - 36) * 256) <= 6
    early, _, _ = decode(make_candidate(delay=35.2, snr_db=25.0))
    assert early.delay == 0
    assert early.detail["setup"]["delay"] == pytest.approx(35.2 * 256, abs=6)
    late, _, _ = decode(make_candidate(delay=68.4, snr_db=25.0))
    assert late.delay == 8191


def test_negative_delay_phase_slope():
    # delay -0.7 sample with a late anchor: peak bin 35, the slope must not be clipped
    report, llrs, coded = decode(make_candidate(sequence=0, delay=35.3 - 0.6, snr_db=20.0, seed=9))
    assert report.detail["setup"]["delay"] < 35 * 256
    assert bit_errors(llrs, coded) == 0


@pytest.mark.parametrize("offset, offset_bin", [(750.0, 0), (750.0, 1), (-750.0, -1), (2250.0, 1)])
def test_offset_midway_between_wide_bins(offset, offset_bin):
    case = make_candidate(sequence=7, delay=44.6, offset=offset, offset_step=1500,
                          offset_bin=offset_bin, snr_db=15.0, seed=3)
    report, llrs, coded = decode(case)
    assert bit_errors(llrs, coded) == 0
    residual = offset - offset_bin * 1500
    assert abs(report.frequency_offset - residual) < 40


def test_combined_phase_alone_fails_midway():
    # the phase at the pilots' mean time, carried back to symbol 0 without the fit, is a quadrant off
    descriptor, _, _, _, _ = make_candidate(offset=750.0, offset_step=1500, offset_bin=0, snr_db=30.0)
    mean_time = np.mean(equalizer.PILOT_TIMES) * equalizer.SYMBOL_SAMPLES / profile.SAMPLE_RATE
    first_time = equalizer.DATA_TIMES[0] * equalizer.SYMBOL_SAMPLES / profile.SAMPLE_RATE
    assert 750.0 * (mean_time - first_time) * 360 > 45


@pytest.mark.parametrize("drift, drift_index", [(200e3, 2), (-150e3, -2), (60e3, 1)])
def test_drift(drift, drift_index):
    report, llrs, coded = decode(make_candidate(sequence=4, delay=47.8, offset=310.0,
                                                drift=drift, drift_index=drift_index, snr_db=15.0))
    assert bit_errors(llrs, coded) == 0


@pytest.mark.parametrize("snr_db", [0.0, 5.0, 10.0, 20.0])
def test_snr_report(snr_db):
    errors = []
    for seed in range(3):
        report, _, _ = decode(make_candidate(sequence=2, delay=48.4, snr_db=snr_db, seed=seed))
        errors.append(report.snr / 256 - snr_db)
    assert abs(np.mean(errors)) < 0.8


def test_zero_db_bit_errors():
    # QPSK at 0 dB per subcarrier: Q(1) = 15.9% raw bit errors, estimation loss adds a little
    total = 0
    for seed in range(4):
        report, llrs, coded = decode(make_candidate(sequence=6, delay=60.7, offset=-240.0,
                                                    snr_db=0.0, seed=seed))
        total += bit_errors(llrs, coded)
    assert total / (4 * profile.CANDIDATE_BITS) < 0.19


def test_llr_scale_at_zero_db():
    # mean |LLR| x step approximates the natural LLR mean 2 rho = 2 at 0 dB
    report, llrs, coded = decode(make_candidate(sequence=1, delay=41.1, snr_db=0.0, seed=11))
    signed = np.where(coded == 0, llrs, -llrs).astype(float)
    assert 1.5 < np.mean(signed) * equalizer.LLR_STEP < 2.6


def test_llr_offset_trims_scale():
    base, low, _ = decode(make_candidate(snr_db=3.0, seed=4))
    _, high, _ = decode(make_candidate(snr_db=3.0, seed=4, llr_offset=32))
    assert base.detail["scaling"]["exponent"] + 1024 == \
        equalizer.scale(base.detail["statistics"], 32)["exponent"]
    assert np.mean(np.abs(high)) > np.mean(np.abs(low))


def test_erased_elements():
    status = np.zeros(profile.CANDIDATE_ELEMENTS, dtype=np.int64)
    status[5] = equalizer.ELEMENT_UNCORRECTABLE
    status[100:172] = equalizer.ELEMENT_MISSING
    status[300] = equalizer.ELEMENT_CORRECTED
    report, llrs, coded = decode(make_candidate(snr_db=20.0, status=status, flags=1))
    erased = status >= 2
    assert np.all(llrs[np.repeat(erased, 2)] == 0)
    assert bit_errors(llrs, coded, erased) == 0
    assert (report.erased, report.uncorrectable, report.missing, report.corrected) == (73, 1, 72, 1)
    assert report.flags == equalizer.FLAG_CUT_SHORT | equalizer.FLAG_ERASED


def test_all_erased():
    status = np.full(profile.CANDIDATE_ELEMENTS, equalizer.ELEMENT_MISSING)
    report, llrs, _ = decode(make_candidate(status=status))
    assert not np.any(llrs)
    assert report.snr == -10 * 256


def test_descrambling_negates():
    case = make_candidate(snr_db=20.0, seed=6)
    report, llrs = equalizer.equalize(*case[:4])
    bits = profile.scrambling(case[0].sequence, case[3].slot_number)
    raw = np.where(bits == 1, -llrs, llrs)
    transmitted = (raw < 0).astype(np.uint8)
    assert np.array_equal(transmitted, case[4] ^ bits)


def test_metric_and_header_fields():
    descriptor, elements, status, bundle, _ = make_candidate(snr_db=10.0, offset=260.0, drift_index=1)
    report, _ = equalizer.equalize(descriptor, elements, status, bundle)
    expected = min(251904 * descriptor.metric // descriptor.floor, 65535)
    assert report.metric == expected
    assert report.offset_bin == descriptor.offset_bin and report.drift_index == 1
    assert report.slot_number == (17 + 5) and report.beam == 2 and report.slot_count == 17


def test_summary_counts():
    status = np.zeros(profile.CANDIDATE_ELEMENTS, dtype=np.int64)
    status[:3] = equalizer.ELEMENT_CORRECTED
    status[3] = equalizer.ELEMENT_MISSING
    first, _, _ = decode(make_candidate(sequence=1, status=status))
    second, _, _ = decode(make_candidate(sequence=4, status=status))
    end_of_slot = Candidate(0, 0, 0, 0, None, None, 0, 1 << 50, make_candidate()[3])
    end_of_slot.candidates = 2
    summary = equalizer.summary(end_of_slot, [first, second])
    assert (summary.candidates, summary.corrected, summary.missing, summary.uncorrectable) == (2, 6, 2, 0)
    assert summary.floor == (1 << 48) - 1 and summary.dropped == 0


def test_interpolator_bias():
    assert equalizer.interpolator_bias() < 0.004


def test_fraction_symmetry():
    for mu in (0.1, 0.3, 0.45):
        values = []
        for sign in (1, -1):
            combined = [(int(round(1e5 * equalizer.peak_shape(n - sign * mu))), 0) for n in (-1, 0, 1)]
            values.append(equalizer.fraction(combined)[0])
        assert values[0] == -values[1]


def test_cordic():
    for angle in np.linspace(-np.pi, np.pi, 37):
        re, im = 90000 * math.cos(angle), 90000 * math.sin(angle)
        phase, magnitude = equalizer.cordic(int(round(re)), int(round(im)))
        error = ((phase / 2**32 - angle / (2 * np.pi)) + 0.5) % 1 - 0.5
        assert abs(error) < 2e-5
        assert magnitude == pytest.approx(4 * equalizer.cordic_gain() * 90000, rel=2e-4)


def test_sincos_quadrants():
    index = np.arange(2048)
    cosine, sine = equalizer.sincos_lookup(index)
    angle = 2 * np.pi * (index + 0.5) / 2048
    assert np.max(np.abs(cosine - 131071 * np.cos(angle))) < 1
    assert np.max(np.abs(sine - 131071 * np.sin(angle))) < 1


def test_divider_saturates():
    assert equalizer.divide(100, 0) == equalizer.QUOTIENT_MAX
    assert equalizer.divide(5 << 17, 5) == equalizer.QUOTIENT_MAX
    assert equalizer.divide((5 << 17) - 1, 5) == (1 << 17) - 1
    assert equalizer.divide(1000, 7) == 142


def test_log2():
    for value in (1, 2, 3, 255, 256, 792, 12345678, (1 << 51) + 12345):
        assert abs(equalizer.log2_fixed(value) - 1024 * math.log2(value)) < 4


def test_snr_correction_monotonic():
    values = [equalizer.snr_correction(x)[0] for x in range(0, 14000, 4)]
    assert all(b >= a for a, b in zip(values, values[1:]))
    assert equalizer.snr_correction(100)[0] == equalizer.SNR_Y1_MIN


def test_table_files_match_generator():
    folder = REPOSITORY / "rtl" / "loop"
    assert (folder / "equalizer_tables_pkg.sv").read_text() == equalizer.package_text()
    assert (folder / "equalizer_tables.sv").read_text() == equalizer.tables_text()


def test_no_overflow_at_full_scale():
    # corner values of the 14-bit grid: Z must stay within 16 bits
    descriptor, elements, status, bundle, _ = make_candidate(snr_db=25.0, noise=False)
    corners = np.array([[-8192, -8192], [8191, -8192], [-8192, 8191], [8191, 8191]])
    elements = corners[np.arange(profile.CANDIDATE_ELEMENTS) % 4]
    report, llrs = equalizer.equalize(descriptor, elements, status, bundle)
    assert np.max(np.abs(report.equalized)) <= 23171
    assert np.all(np.abs(llrs) <= 7)


def test_report_packs_into_candidate_frame():
    from cetara import frames
    descriptor, elements, status, bundle, _ = make_candidate(snr_db=12.0, offset=-180.0, drift_index=-1)
    report, llrs = equalizer.equalize(descriptor, elements, status, bundle)
    payload = frames.candidate_payload(report, llrs)
    assert len(payload) == 812
    assert payload[6] == descriptor.sequence
    assert int.from_bytes(payload[8:10], "big") == report.delay
    assert int.from_bytes(payload[12:14], "big", signed=True) == report.frequency_offset
    assert int.from_bytes(payload[14:16], "big", signed=True) == report.snr
    assert np.array_equal(frames.unpack_llrs(payload[20:]), llrs)


@pytest.mark.parametrize("gains, decodes", [((3, 6), True), ((15, 15), False)])
def test_loop_tracks_what_the_pilots_miss(gains, decodes):
    # data symbols carry 400 Hz more than the pilots, 67 degrees by symbol 13
    descriptor, elements, status, bundle, coded = make_candidate(sequence=5, delay=47.2, snr_db=20.0, seed=21)
    params = BeamParams(loop_gain_phase=gains[0], loop_gain_frequency=gains[1])
    bundle = SlotBundle(beam=bundle.beam, slot_count=bundle.slot_count, anchor=bundle.anchor, params=params,
                        slot_offset=bundle.slot_offset)
    z = (elements[:, 0] + 1j * elements[:, 1]).reshape(11, 72)
    for d, symbol in enumerate(profile.DATA_SYMBOLS):
        z[d] *= np.exp(2j * np.pi * 400.0 * seconds(symbol))
    elements = to_pairs(z.reshape(-1))
    report, llrs = equalizer.equalize(descriptor, elements, status, bundle)
    assert (bit_errors(llrs, coded) == 0) == decodes
    if decodes:
        assert abs(report.frequency_offset - 400) < 120


# Own inter-carrier interference

def cancel_ici_by_element(elements, erased, factors):
    out = []
    for e, (yr, yi) in enumerate(np.asarray(elements).tolist()):
        d, i = divmod(e, 72)
        total = [0, 0]
        for distance, weight in ((1, 12), (2, 6), (3, 4), (4, 3)):
            for sign, j in ((1, i + distance), (-1, i - distance)):
                if 0 <= j < 72 and not erased[72 * d + j]:
                    for c in range(2):
                        total[c] += sign * weight * int(elements[72 * d + j][c])
        corrected = []
        for value, part in zip((yr, yi), total):
            part = (part + 2) >> 2
            value -= (factors[d] * part + (1 << 18)) >> 19
            corrected.append(min(max(value, -8192), 8191))
        out.append(corrected)
    return np.array(out, dtype=np.int64)


def test_ici_matches_element_by_element():
    rng = np.random.default_rng(12)
    elements = rng.integers(-8192, 8192, (profile.CANDIDATE_ELEMENTS, 2))
    elements[:72] = [8191, -8192]
    erased = rng.random(profile.CANDIDATE_ELEMENTS) < 0.05
    factors = [131071, -131072, 0, 1, -1] + rng.integers(-20000, 20000, 6).tolist()
    assert np.array_equal(equalizer.cancel_ici(elements, erased, factors),
                          cancel_ici_by_element(elements, erased, factors))


def test_ici_factors_follow_offset_and_drift():
    # 1,000 Hz at pilot 0 and 100 kHz/s: 1,000 + 100e3 t Hz at each data symbol
    descriptor, elements, status, bundle, _ = make_candidate(offset=1000.0, drift=100e3, drift_index=1,
                                                             offset_step=500, snr_db=20.0)
    setup = equalizer.estimate(descriptor, bundle)
    factors = equalizer.ici_factors(setup)
    for factor, time in zip(factors, equalizer.DATA_TIMES):
        hertz = 1000.0 + 100e3 * time * equalizer.SYMBOL_SAMPLES / profile.SAMPLE_RATE
        expected = hertz / (profile.SAMPLE_RATE / profile.FFT_SIZE) * 2**21 / 12
        assert abs(factor - expected) < 0.003 * abs(expected) + 60


def test_ici_off_by_default():
    case = make_candidate(snr_db=20.0, offset=1400.0, offset_step=500, seed=8)
    default, default_llrs = equalizer.equalize(*case[:4])
    off, off_llrs = equalizer.equalize(*case[:4], ici=False)
    assert np.array_equal(default_llrs, off_llrs) and np.array_equal(default.equalized, off.equalized)
    assert "ici_factors" not in default.detail["setup"]
    zero = equalizer.cancel_ici(case[1], np.zeros(profile.CANDIDATE_ELEMENTS, dtype=bool), [0] * 11)
    assert np.array_equal(zero, case[1])
