"""Floating-point receiver that is told a MsgA's true delay, offset and drift."""
from dataclasses import dataclass

import numpy as np

from cetara import profile as pf
from cetara import terminal
from cetara.channel import phase_track, symbol_delays


@dataclass
class Result:
    sequence: int
    gain: complex                 # least-squares channel gain over the three pilots
    elements: np.ndarray          # 792 equalized payload elements
    sent: np.ndarray              # 792 transmitted elements
    evm_db: float
    snr_db: float                 # the channel's true per-subcarrier SNR


def scaled_evm_db(elements, sent):
    """EVM against the sent elements after a real least-squares scale.

    Only the amplitude is fitted, so a phase error still counts.
    """
    elements, sent = np.asarray(elements), np.asarray(sent)
    scale = np.real(np.sum(elements * np.conj(sent))) / np.sum(np.abs(sent) ** 2)
    if scale <= 0:
        return float("inf")
    error = np.mean(np.abs(elements - scale * sent) ** 2)
    return float(10 * np.log10(error / (scale * scale * np.mean(np.abs(sent) ** 2))))


def to_complex(samples):
    samples = np.asarray(samples)
    return samples[..., 0] + 1j * samples[..., 1]


def symbol_bins(capture, slot, link, remove_ici=False):
    """De-rotated, delay-compensated 576 bins of every symbol [14, 576] of one slot.

    Each window is the one the bit-exact receiver uses. By default the offset
    and drift are taken out after the FFT as one phase per symbol, at the
    window's middle, so the MsgA keeps the inter-carrier interference that its
    offset causes, as in the bit-exact receiver. With ``remove_ici`` they are
    taken out sample by sample before the FFT instead, which removes it.
    """
    anchor = capture.anchors[slot]
    samples = to_complex(capture.samples)
    delays = symbol_delays(link.delay, capture.sample_rate_ppm)
    k = np.arange(pf.SUBCARRIERS) + pf.FIRST_SUBCARRIER
    bins = np.empty((pf.SYMBOLS, pf.SUBCARRIERS), dtype=np.complex128)

    for symbol in range(pf.SYMBOLS):
        first = anchor + pf.window_start(symbol)
        window = samples[first:first + pf.FFT_SIZE]
        time = (np.arange(first, first + pf.FFT_SIZE) - link.boundary) / pf.SAMPLE_RATE
        if remove_ici:
            window = window * np.exp(-1j * (phase_track(link, time) - link.phase))
        spectrum = np.fft.fft(window)[k % pf.FFT_SIZE]
        if not remove_ici:
            middle = (first + (pf.FFT_SIZE - 1) / 2 - link.boundary) / pf.SAMPLE_RATE
            spectrum = spectrum * np.exp(-1j * (phase_track(link, middle) - link.phase))

        # window start to the start of the symbol's useful part
        lag = link.boundary + pf.SYMBOL_START[symbol] + pf.CYCLIC_PREFIX[symbol] + delays[symbol] - first
        bins[symbol] = spectrum * np.exp(2j * np.pi * k * lag / pf.FFT_SIZE)
    return bins


def receive(capture, slot, link, remove_ici=False):
    bins = symbol_bins(capture, slot, link, remove_ici)

    pilots = np.array([pf.pilot_values(link.sequence, p) for p in range(len(pf.PILOT_SYMBOLS))])
    observed = bins[list(pf.PILOT_SYMBOLS)]
    gain = np.sum(observed * np.conj(pilots)) / np.sum(np.abs(pilots) ** 2)

    columns = pf.candidate_subcarriers(link.sequence)
    elements = (bins[list(pf.DATA_SYMBOLS)][:, columns] / gain).reshape(-1)
    sent = terminal.payload_elements(link.bits, link.sequence, link.slot_number)

    snr_db = 20 * np.log10(link.amplitude / capture.noise_rms) if capture.noise_rms > 0 else np.inf
    return Result(link.sequence, complex(gain), elements, sent, scaled_evm_db(elements, sent), float(snr_db))
