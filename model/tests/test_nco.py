"""Doppler NCO and mixer model."""
from pathlib import Path

import numpy as np
import pytest

from cetara import nco
from cetara.fixed import wrap
from cetara.params import BeamParams
from cetara.profile import SAMPLE_RATE, SLOT_SAMPLES

ROOT = Path(__file__).resolve().parents[2]


def reference_angle(phase):
    """Angle of the table entry that a phase selects: the midpoint of its 12-bit step."""
    step = (np.asarray(phase, dtype=np.int64) >> 20) + 0.5
    return 2 * np.pi * step / 4096


def test_table_shape():
    table = nco.QUARTER_TABLE
    assert table.shape == (1024,)
    assert table.min() >= 0 and table.max() == (1 << 17) - 1
    assert np.all(np.diff(table) >= 0)
    exact = ((1 << 17) - 1) * np.sin(2 * np.pi * (np.arange(1024) + 0.5) / 4096)
    assert np.max(np.abs(table - exact)) <= 0.5


def test_cos_sin_every_step():
    phase = np.arange(4096, dtype=np.int64) << 20
    cos, sin = nco.cos_sin(phase)
    angle = reference_angle(phase)
    amplitude = (1 << 17) - 1
    assert np.max(np.abs(cos - amplitude * np.cos(angle))) <= 0.5
    assert np.max(np.abs(sin - amplitude * np.sin(angle))) <= 0.5
    assert cos.min() >= -amplitude and sin.max() <= amplitude


def test_low_phase_bits_ignored():
    rng = np.random.default_rng(1)
    phase = rng.integers(0, 1 << 32, 1000, dtype=np.int64)
    assert all(np.array_equal(a, b) for a, b in
               zip(nco.cos_sin(phase), nco.cos_sin(phase & ~np.int64(0xFFFFF))))


def test_mix_against_float():
    rng = np.random.default_rng(2)
    samples = rng.integers(-2048, 2048, (SLOT_SAMPLES, 2), dtype=np.int64)
    params = BeamParams(doppler_frequency=nco.frequency_word(-41_234.5), doppler_ramp=-987_654)
    oscillator = nco.DopplerNco()
    out = oscillator.mix(samples, params, new_set=True)
    replay = nco.DopplerNco()
    replay.load(params)
    phase = replay.phases(SLOT_SAMPLES, params.doppler_ramp)
    cos, sin = nco.cos_sin(phase)
    x = samples[:, 0] + 1j * samples[:, 1]
    exact = x * (cos - 1j * sin) / 2 ** 16
    error = np.maximum(np.abs(out[:, 0] - exact.real), np.abs(out[:, 1] - exact.imag))
    assert error.max() <= 0.5
    assert out.min() >= -(1 << 13) and out.max() < (1 << 13)


def test_tone_frequency():
    hertz = 12_345.0
    params = BeamParams(doppler_frequency=nco.frequency_word(hertz), doppler_ramp=0)
    samples = np.zeros((4096, 2), dtype=np.int64)
    samples[:, 0] = 1000
    out = nco.DopplerNco().mix(samples, params, new_set=True)
    angle = np.unwrap(np.angle(out[:, 0] + 1j * out[:, 1]))
    slope = np.polyfit(np.arange(len(angle)), angle, 1)[0]
    assert slope * SAMPLE_RATE / (2 * np.pi) == pytest.approx(-hertz, rel=1e-3)


def test_state_after_slot():
    params = BeamParams(doppler_frequency=-(1 << 46) + 12345, doppler_ramp=(1 << 31) - 1)
    oscillator = nco.DopplerNco(phase=0xDEADBEEF, frequency=777)
    oscillator.mix(np.zeros((3, 2), dtype=np.int64), params, new_set=True)
    f0 = params.doppler_frequency
    r = params.doppler_ramp
    expected_phase = ((f0 >> 16) + ((f0 + r) >> 16) + ((f0 + 2 * r) >> 16)) & 0xFFFF_FFFF
    assert oscillator.phase == expected_phase
    assert oscillator.frequency == f0 + 3 * r


def test_frequency_wraps_at_48_bits():
    params = BeamParams(doppler_frequency=(1 << 47) - 2, doppler_ramp=1)
    oscillator = nco.DopplerNco()
    oscillator.mix(np.zeros((4, 2), dtype=np.int64), params, new_set=True)
    assert oscillator.frequency == -(1 << 47) + 2


def test_split_slot_matches_whole():
    rng = np.random.default_rng(3)
    samples = rng.integers(-2048, 2048, (5000, 2), dtype=np.int64)
    params = BeamParams(doppler_frequency=nco.frequency_word(300e3), doppler_ramp=123_456_789)
    whole = nco.DopplerNco().mix(samples, params, new_set=True)
    split = nco.DopplerNco()
    first = split.mix(samples[:1234], params, new_set=True)
    rest = split.mix(samples[1234:], params, new_set=False)
    assert np.array_equal(whole, np.concatenate([first, rest]))


def test_no_new_set_keeps_ramping():
    params = BeamParams(doppler_frequency=1 << 40, doppler_ramp=5000)
    other = BeamParams(doppler_frequency=-(1 << 40), doppler_ramp=5000)
    oscillator = nco.DopplerNco()
    oscillator.mix(np.zeros((SLOT_SAMPLES, 2), dtype=np.int64), params, new_set=True)
    oscillator.mix(np.zeros((SLOT_SAMPLES, 2), dtype=np.int64), other, new_set=False)
    assert oscillator.frequency == (1 << 40) + 2 * SLOT_SAMPLES * 5000


@pytest.mark.parametrize("slots", [0, 1, 7, 4000])
def test_resume_advance_matches_ramping(slots):
    params = BeamParams(doppler_frequency=nco.frequency_word(-20e3), doppler_ramp=-31_000)
    resumed = nco.DopplerNco(phase=0x1234_5678, frequency=99)
    resumed.load(params, slots_since_effective=slots)
    assert resumed.phase == 0
    expected = int(wrap(params.doppler_frequency + slots * SLOT_SAMPLES * params.doppler_ramp, 48))
    assert resumed.frequency == expected


def test_resume_advance_wraps():
    params = BeamParams(doppler_frequency=0, doppler_ramp=-(1 << 31))
    oscillator = nco.DopplerNco()
    oscillator.load(params, slots_since_effective=0xFFFF_FFFF)
    product = -(1 << 31) * SLOT_SAMPLES * 0xFFFF_FFFF
    assert oscillator.frequency == (product + (1 << 47)) % (1 << 48) - (1 << 47)


def test_two_second_outage():
    """A 2 s outage spans 4,000 slots; the resumed frequency is the ramped one."""
    ramp = nco.frequency_word(50e3) // (SAMPLE_RATE * 1)  # about 50 kHz/s
    params = BeamParams(doppler_frequency=nco.frequency_word(10e3), doppler_ramp=ramp)
    oscillator = nco.DopplerNco()
    oscillator.load(params, slots_since_effective=4000)
    hertz = oscillator.frequency * SAMPLE_RATE / 2 ** 48
    assert hertz == pytest.approx(10e3 + 2.0 * ramp * SAMPLE_RATE ** 2 / 2 ** 48, abs=1e-3)


def test_rtl_table_is_current():
    path = ROOT / "rtl" / "capture" / "nco_table.sv"
    assert path.read_text() == nco.table_module()


def test_first_sample_rules():
    assert nco.first_sample_action(10, 3, 9, gap=False) == (False, 0, False)
    assert nco.first_sample_action(10, 10, 9, gap=False) == (True, 0, False)
    assert nco.first_sample_action(10, 3, 9, gap=True) == (True, 7, True)
    assert nco.first_sample_action(10, 3, None, gap=False) == (True, 7, True)
    assert nco.first_sample_action(10, 3, 7, gap=False) == (True, 7, True)
    assert nco.first_sample_action(0, 0xFFFF_FFFE, 0xFFFF_FFFF, gap=False) == (False, 0, False)
    assert nco.first_sample_action(1, 0xFFFF_FFFE, 0xFFFF_FFFF, gap=True) == (True, 3, True)


def test_beam_mixer_resume_after_outage():
    from cetara.params import FLAG_RESUMED, ParameterSet

    ramp = 20_000
    due = ParameterSet().beam(1, doppler_frequency=nco.frequency_word(5e3), doppler_ramp=ramp)
    mixer = nco.BeamMixer(1)
    zeros = np.zeros((SLOT_SAMPLES, 2), dtype=np.int64)
    _, bundle = mixer.slot(zeros, 100, 0, due, effective_slot=100)
    assert bundle.flags & FLAG_RESUMED
    _, bundle = mixer.slot(zeros, 101, SLOT_SAMPLES, due, effective_slot=100)
    assert not bundle.flags & FLAG_RESUMED
    continuous = mixer.nco.frequency
    mixer.abort()
    _, bundle = mixer.slot(zeros[:10], 4102, 0, due, effective_slot=100)
    assert bundle.flags & FLAG_RESUMED and bundle.anchor == 0
    assert mixer.nco.frequency == continuous + (4102 - 102) * SLOT_SAMPLES * ramp + 10 * ramp
