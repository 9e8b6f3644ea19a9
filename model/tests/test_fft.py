"""FFT model against numpy.fft, within its worst-case rounding error."""
import pathlib
import time

import numpy as np
import pytest

from cetara import fft

ROOT = pathlib.Path(__file__).resolve().parents[2]
PILOT_SCHEDULE = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1)
HALF_LSB = 0.5 * np.sqrt(2)  # complex error of rounding both parts
TWIDDLE_ERROR = HALF_LSB / fft.TWIDDLE_ONE


def error_bound(schedule, peak):
    """Worst-case |error| of the core against the exact scaled DFT, without saturation."""
    bound, magnitude = 0.0, peak
    for pair in range(fft.STAGES // 2):
        for halve in schedule[2 * pair:2 * pair + 2]:
            if halve:
                bound, magnitude = bound + HALF_LSB, magnitude + HALF_LSB
            else:
                bound, magnitude = 2 * bound, 2 * magnitude
        if pair < fft.STAGES // 2 - 1:
            bound = bound * (1 + TWIDDLE_ERROR) + magnitude * TWIDDLE_ERROR + HALF_LSB
    return bound


def reference(x, inverse, schedule):
    z = x[..., 0] + 1j * x[..., 1]
    exact = np.fft.ifft(z) * fft.SIZE if inverse else np.fft.fft(z)
    return exact / 2 ** sum(schedule)


def as_complex(x):
    return x[..., 0] + 1j * x[..., 1]


@pytest.mark.parametrize("inverse, schedule, width", [
    (False, fft.DEMODULATOR_SCHEDULE, 14),
    (True, PILOT_SCHEDULE, 10),
    (False, (1,) * 10, 17),
    (True, (1,) * 10, 17),
])
def test_matches_numpy_within_rounding(inverse, schedule, width):
    rng = np.random.default_rng(7)
    limit = 1 << (width - 1)
    x = rng.integers(-limit, limit, (16, fft.SIZE, 2))
    out = fft.fft1024(x, inverse=inverse, schedule=schedule)
    error = np.abs(as_complex(out) - reference(x, inverse, schedule))
    bound = error_bound(fft.parse_schedule(schedule), limit * np.sqrt(2))
    assert np.abs(out).max() < (1 << 17) - 1, "test input must not saturate"
    assert error.max() <= bound
    # random rounding errors stay far below the worst case
    assert np.sqrt(np.mean(error ** 2)) < 0.25 * bound


def test_tone_lands_in_its_bin():
    n = np.arange(fft.SIZE)
    x = np.stack([np.round(4000 * np.cos(2 * np.pi * 37 * n / fft.SIZE)),
                  np.round(4000 * np.sin(2 * np.pi * 37 * n / fft.SIZE))], axis=-1).astype(np.int64)
    out = as_complex(fft.fft1024(x))
    assert np.argmax(np.abs(out)) == 37
    assert abs(out[37] - 4000 * fft.SIZE / 32) < 4


def test_bit_reversed_order():
    rng = np.random.default_rng(3)
    x = rng.integers(-8192, 8192, (fft.SIZE, 2))
    natural = fft.fft1024(x)
    core = fft.fft1024_bit_reversed(x)
    assert np.array_equal(core[fft.BIT_REVERSE], natural)
    assert fft.BIT_REVERSE[1] == 512 and fft.BIT_REVERSE[512] == 1


def test_batch_equals_single():
    rng = np.random.default_rng(4)
    x = rng.integers(-8192, 8192, (3, 2, fft.SIZE, 2))
    batch = fft.fft1024(x, inverse=True, schedule=PILOT_SCHEDULE)
    for index in np.ndindex(3, 2):
        assert np.array_equal(batch[index], fft.fft1024(x[index], inverse=True, schedule=PILOT_SCHEDULE))


def test_saturates_at_18_bits():
    x = np.zeros((fft.SIZE, 2), dtype=np.int64)
    x[:, 0] = (1 << 17) - 1
    out = fft.fft1024(x, schedule=0)
    assert out[0, 0] == (1 << 17) - 1
    assert np.abs(out).max() <= 1 << 17


def test_schedule_forms():
    assert fft.parse_schedule(None) == fft.DEMODULATOR_SCHEDULE
    assert fft.parse_schedule(0x300) == PILOT_SCHEDULE
    assert fft.schedule_mask(fft.DEMODULATOR_SCHEDULE) == 0x3E0
    with pytest.raises(ValueError):
        fft.parse_schedule((1, 0))
    with pytest.raises(OverflowError):
        fft.fft1024(np.full((fft.SIZE, 2), 1 << 17))


def test_twiddle_table():
    table = fft.quarter_cosine()
    assert table[0] == fft.TWIDDLE_ONE and table[256] == 0
    e = np.arange(768)
    wr, wi = fft.twiddle(e)
    exact = np.exp(-2j * np.pi * e / fft.SIZE) * fft.TWIDDLE_ONE
    assert np.abs(wr - exact.real).max() <= 0.5
    assert np.abs(wi - exact.imag).max() <= 0.5
    wr_inverse, wi_inverse = fft.twiddle(e, inverse=True)
    assert np.array_equal(wr_inverse, wr) and np.array_equal(wi_inverse, -wi)


def test_rom_source_is_current():
    committed = (ROOT / "rtl" / "dsp" / "fft_cosine_rom.sv").read_text()
    assert committed == fft.cosine_rom_source()


def test_fast_enough():
    rng = np.random.default_rng(5)
    x = rng.integers(-8192, 8192, (fft.SIZE, 2))
    fft.fft1024(x)
    start = time.perf_counter()
    for _ in range(50):
        fft.fft1024(x)
    assert (time.perf_counter() - start) / 50 < 5e-3


def test_full_wave_table_matches_twiddles():
    table = fft.full_cosine()
    exponents = np.arange(768)
    for inverse, shift in ((False, 256), (True, 768)):
        cosine, sine = fft.twiddle(exponents, inverse)
        assert np.array_equal(cosine, table[exponents])
        assert np.array_equal(sine, table[(exponents + shift) % 1024])
