import numpy as np
import pytest

from cetara import profile as pf
from cetara import terminal


@pytest.fixture
def bits():
    return terminal.random_bits(np.random.default_rng(5))


def test_qpsk_mapping():
    points = terminal.qpsk(np.array([0, 0, 0, 1, 1, 0, 1, 1]))
    expected = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / np.sqrt(2)
    assert np.allclose(points, expected)


def test_scrambling_is_its_own_inverse(bits):
    once = terminal.scramble(bits, 3, 1234)
    assert np.array_equal(terminal.scramble(once, 3, 1234), bits)
    assert not np.array_equal(once, bits)
    assert not np.array_equal(terminal.scramble(bits, 4, 1234), once)
    assert not np.array_equal(terminal.scramble(bits, 3, 1235), once)


def test_scrambling_rejects_a_short_payload():
    with pytest.raises(ValueError):
        terminal.scramble(np.zeros(100, dtype=np.uint8), 0, 0)


@pytest.mark.parametrize("sequence", [0, 5, 7])
def test_resource_grid_layout(bits, sequence):
    grid = terminal.resource_grid(sequence, 77, bits)

    for p, symbol in enumerate(pf.PILOT_SYMBOLS):
        assert np.allclose(grid[symbol], 1j ** pf.pilot_phase(sequence, p))

    columns = pf.candidate_subcarriers(sequence)
    assert columns[0] == 72 * sequence and columns[-1] == 72 * sequence + 71
    data = grid[list(pf.DATA_SYMBOLS)]
    silent = np.ones(pf.SUBCARRIERS, dtype=bool)
    silent[columns] = False
    assert np.all(data[:, silent] == 0)

    # element order is data symbol, then subcarrier
    sent = terminal.payload_elements(bits, sequence, 77)
    for element in (0, 71, 72, 791):
        d, m = pf.element_position(element)
        assert data[d, columns[m]] == sent[element]

    assert np.allclose(np.abs(grid[:, columns]), 1.0)


def test_modulated_windows_return_the_grid(bits):
    grid = terminal.resource_grid(2, 9, bits)
    slot = terminal.transmit(2, 9, bits)
    assert slot.shape == (pf.SLOT_SAMPLES,)
    k = np.arange(pf.SUBCARRIERS) + pf.FIRST_SUBCARRIER

    for symbol in range(pf.SYMBOLS):
        start = pf.SYMBOL_START[symbol]
        cp = pf.CYCLIC_PREFIX[symbol]
        assert np.allclose(slot[start:start + cp], slot[start + pf.FFT_SIZE:start + pf.FFT_SIZE + cp])

        # a window backed off into the cyclic prefix sees a linear phase
        first = pf.window_start(symbol)
        spectrum = np.fft.fft(slot[first:first + pf.FFT_SIZE])
        turn = np.exp(-2j * np.pi * k * pf.WINDOW_BACKOFF / pf.FFT_SIZE)
        assert np.allclose(spectrum[k % pf.FFT_SIZE], 32 * grid[symbol] * turn)
        others = np.ones(pf.FFT_SIZE, dtype=bool)
        others[k % pf.FFT_SIZE] = False
        assert np.allclose(spectrum[others], 0)


def test_rejects_unknown_sequence(bits):
    with pytest.raises(ValueError):
        terminal.resource_grid(8, 0, bits)
