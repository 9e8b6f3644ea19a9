import itertools
import pathlib
import re

import numpy as np
import pytest

from cetara import secded, sram

ROOT = pathlib.Path(__file__).resolve().parents[2]
SAMPLE_DATA = [0, (1 << 29) - 1, 0x1555_5555, 0x0AAA_AAAA, 0x1234_5678 & ((1 << 29) - 1),
               sram.pack(-8192, 8191, 32), sram.pack(5, -7, 0)]


def test_columns_form_a_hsiao_code():
    columns = secded.COLUMNS
    assert len(columns) == 29
    assert len(set(columns)) == 29
    assert all(bin(c).count("1") == 3 for c in columns)
    rows = [sum((c >> j) & 1 for c in columns) for j in range(7)]
    assert max(rows) - min(rows) <= 1


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_clean_word_decodes(data):
    word = secded.encode(data)
    assert secded.decode(word) == (data, secded.OK)


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_every_single_error_corrected(data):
    word = secded.encode(data)
    for position in range(36):
        assert secded.decode(word ^ (1 << position)) == (data, secded.CORRECTED), position


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_every_double_error_detected(data):
    word = secded.encode(data)
    for a, b in itertools.combinations(range(36), 2):
        _, status = secded.decode(word ^ (1 << a) ^ (1 << b))
        assert status == secded.UNCORRECTABLE, (a, b)


def test_random_words_round_trip():
    rng = np.random.default_rng(7)
    data = rng.integers(0, 1 << 29, 200)
    decoded, status = secded.decode_array(secded.encode_array(data))
    assert np.array_equal(decoded, data)
    assert not status.any()


def test_lap_bit_inside_the_code():
    word = secded.encode(sram.pack(100, -100, 33))
    assert (word >> 28) & 1 == 1
    # an upset in the lap bit is corrected, not taken for a stale lap
    assert sram.element_result(sram.returned_word(word ^ (1 << 28), 33)) == (100, -100, sram.CORRECTED)
    # a stale lap comes back missing, with or without a single error
    assert sram.element_result(sram.returned_word(word, 1)) == (0, 0, sram.MISSING)
    assert sram.element_result(sram.returned_word(word ^ (1 << 3), 1)) == (0, 0, sram.MISSING)
    assert sram.element_result(sram.returned_word(word ^ 0b11, 33)) == (0, 0, sram.UNCORRECTABLE)


def test_lap_transform_keeps_every_single_error_correctable():
    for slot in (0, 32):
        word = secded.encode(sram.pack(-1, 1, slot))
        for position in range(36):
            assert sram.element_result(sram.returned_word(word ^ (1 << position), slot)) == (-1, 1, sram.CORRECTED)


@pytest.mark.parametrize("name", ["secded_encode.sv", "secded_decode.sv"])
def test_rtl_uses_the_same_columns(name):
    text = (ROOT / "rtl/sram" / name).read_text()
    found = [int(v, 16) for v in re.findall(r"7'h([0-9a-fA-F]{2})", text)]
    assert found[::-1] == list(secded.COLUMNS)
