"""Hsiao SECDED code of the grid SRAM word: 29 data bits, 7 check bits."""
from itertools import combinations

import numpy as np

DATA_BITS = 29
CHECK_BITS = 7
WORD_BITS = DATA_BITS + CHECK_BITS

OK = 0
CORRECTED = 1
UNCORRECTABLE = 2


def hsiao_columns():
    """Check-bit column of each data bit.

    Every column has weight three. Columns are picked one at a time from the
    35 candidates, each time the one that keeps the row weights most even
    (ties to the smaller value), which gives rows of 12 or 13 ones.
    """
    candidates = sorted(sum(1 << b for b in c) for c in combinations(range(CHECK_BITS), 3))
    columns, rows = [], [0] * CHECK_BITS
    for _ in range(DATA_BITS):
        best = None
        for c in candidates:
            if c in columns:
                continue
            trial = [rows[j] + ((c >> j) & 1) for j in range(CHECK_BITS)]
            key = (max(trial), sum(x * x for x in trial), c)
            if best is None or key < best[0]:
                best = (key, c)
        columns.append(best[1])
        rows = [rows[j] + ((best[1] >> j) & 1) for j in range(CHECK_BITS)]
    return tuple(columns)


COLUMNS = hsiao_columns()
ROW_MASKS = tuple(sum(1 << i for i, c in enumerate(COLUMNS) if (c >> j) & 1)
                  for j in range(CHECK_BITS))
SYNDROME_TO_BIT = {c: i for i, c in enumerate(COLUMNS)}
for _j in range(CHECK_BITS):
    SYNDROME_TO_BIT[1 << _j] = DATA_BITS + _j


def _parity(x):
    return bin(x).count("1") & 1


def check_bits(data):
    data &= (1 << DATA_BITS) - 1
    return sum(_parity(data & ROW_MASKS[j]) << j for j in range(CHECK_BITS))


def encode(data):
    """36-bit codeword: data in bits 28:0, check bits in 35:29."""
    data &= (1 << DATA_BITS) - 1
    return data | (check_bits(data) << DATA_BITS)


def syndrome(word):
    data = word & ((1 << DATA_BITS) - 1)
    return check_bits(data) ^ (word >> DATA_BITS) & ((1 << CHECK_BITS) - 1)


def decode(word):
    """Return (data, status) with a single error corrected."""
    word &= (1 << WORD_BITS) - 1
    s = syndrome(word)
    if s == 0:
        return word & ((1 << DATA_BITS) - 1), OK
    position = SYNDROME_TO_BIT.get(s)
    if position is None:
        return word & ((1 << DATA_BITS) - 1), UNCORRECTABLE
    word ^= 1 << position
    return word & ((1 << DATA_BITS) - 1), CORRECTED


def encode_array(data):
    return np.array([encode(int(d)) for d in np.ravel(data)], dtype=np.int64).reshape(np.shape(data))


def decode_array(words):
    pairs = [decode(int(w)) for w in np.ravel(words)]
    data = np.array([p[0] for p in pairs], dtype=np.int64).reshape(np.shape(words))
    status = np.array([p[1] for p in pairs], dtype=np.int64).reshape(np.shape(words))
    return data, status
