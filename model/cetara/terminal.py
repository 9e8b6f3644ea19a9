"""MsgA transmitter of the terminal profile."""
import numpy as np

from cetara import profile as pf


def random_bits(rng, count=pf.CANDIDATE_BITS):
    return rng.integers(0, 2, count, dtype=np.uint8)


def scramble(bits, sequence, slot_number):
    bits = np.asarray(bits, dtype=np.uint8)
    if bits.shape != (pf.CANDIDATE_BITS,):
        raise ValueError(f"a MsgA carries {pf.CANDIDATE_BITS} coded bits")
    return bits ^ pf.scrambling(sequence, slot_number)


def qpsk(bits):
    """Bit pairs (b0, b1) to ((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2)."""
    signs = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    return (signs[0::2] + 1j * signs[1::2]) / np.sqrt(2.0)


def payload_elements(bits, sequence, slot_number):
    """The 792 transmitted data elements in element order (data symbol, then subcarrier)."""
    return qpsk(scramble(bits, sequence, slot_number))


def resource_grid(sequence, slot_number, bits):
    """Complex grid [14 symbols, 576 subcarriers] of one MsgA, zero where the terminal is silent."""
    if not 0 <= sequence < pf.SEQUENCES:
        raise ValueError(f"sequence {sequence} out of range")
    grid = np.zeros((pf.SYMBOLS, pf.SUBCARRIERS), dtype=np.complex128)

    for p, symbol in enumerate(pf.PILOT_SYMBOLS):
        grid[symbol] = pf.pilot_values(sequence, p)

    data = payload_elements(bits, sequence, slot_number).reshape(len(pf.DATA_SYMBOLS), pf.CANDIDATE_SUBCARRIERS)
    columns = pf.candidate_subcarriers(sequence)
    for d, symbol in enumerate(pf.DATA_SYMBOLS):
        grid[symbol, columns] = data[d]
    return grid


def symbol_spectrum(row, fraction=0.0):
    """FFT-ordered spectrum of one symbol, delayed by a fraction of a sample."""
    spectrum = np.zeros(pf.FFT_SIZE, dtype=np.complex128)
    k = np.arange(pf.SUBCARRIERS) + pf.FIRST_SUBCARRIER
    spectrum[k % pf.FFT_SIZE] = row * np.exp(-2j * np.pi * k * fraction / pf.FFT_SIZE)
    return spectrum


def modulate(grid):
    """One slot of baseband samples, 15,360 long.

    The scale makes each occupied subcarrier carry unit power per sample, so a
    1,024-point DFT of a symbol window returns 32 X[k].
    """
    slot = np.empty(pf.SLOT_SAMPLES, dtype=np.complex128)
    for symbol in range(pf.SYMBOLS):
        body = np.fft.ifft(symbol_spectrum(grid[symbol])) * np.sqrt(pf.FFT_SIZE)
        cp = pf.CYCLIC_PREFIX[symbol]
        start = pf.SYMBOL_START[symbol]
        slot[start:start + cp] = body[-cp:]
        slot[start + cp:start + cp + pf.FFT_SIZE] = body
    return slot


def transmit(sequence, slot_number, bits):
    return modulate(resource_grid(sequence, slot_number, bits))
