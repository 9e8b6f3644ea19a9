"""Fixed-point helpers shared by every unit of the bit-exact model."""
import numpy as np


def rnd(x, shift):
    """Arithmetic right shift with round half up (add half an LSB, then floor)."""
    x = np.asarray(x, dtype=np.int64)
    if shift <= 0:
        return x << (-shift)
    return (x + (np.int64(1) << (shift - 1))) >> shift


def sat(x, width):
    """Clamp to a signed two's complement range of the given width."""
    lo = -(1 << (width - 1))
    hi = (1 << (width - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), lo, hi)


def usat(x, width):
    return np.clip(np.asarray(x, dtype=np.int64), 0, (1 << width) - 1)


def wrap(x, width):
    """Two's complement wrap-around, as a register of that width does."""
    x = np.asarray(x, dtype=np.int64)
    m = np.int64(1) << width
    x = x & (m - 1)
    return np.where(x >= (m >> 1), x - m, x)


def cmul(ar, ai, br, bi):
    """Exact complex product of integer arrays; callers round afterwards."""
    ar, ai, br, bi = (np.asarray(v, dtype=np.int64) for v in (ar, ai, br, bi))
    return ar * br - ai * bi, ar * bi + ai * br


def check_range(x, width, what):
    x = np.asarray(x)
    lo = -(1 << (width - 1))
    hi = (1 << (width - 1)) - 1
    if x.size and (x.min() < lo or x.max() > hi):
        raise OverflowError(f"{what} exceeds {width} bits")
