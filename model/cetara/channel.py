"""Line-of-sight channel from the terminals to one beam's 12-bit samples."""
from dataclasses import dataclass, field, replace

import numpy as np

from cetara import profile as pf
from cetara import terminal

NOISE_RMS = 24.0
FULL_SCALE = 2047
LEAD = 64
TAIL = 64


@dataclass(frozen=True)
class Link:
    """One MsgA as the beam sees it, timed from the slot boundary it was sent in."""
    sequence: int
    snr_db: float = 10.0          # per subcarrier, against the capture's noise level
    delay: float = 0.0            # samples after the slot boundary
    offset: float = 0.0           # Hz at the slot boundary
    drift: float = 0.0            # Hz/s
    phase: float = 0.0            # rad at the slot boundary
    slot: int = 0                 # slot of the stream that carries it
    slot_number: int = None       # terminal slot number, default first_slot_number + slot
    bits: np.ndarray = field(default=None, repr=False, compare=False)
    amplitude: float = None       # per-subcarrier rms in LSB, default from snr_db
    boundary: int = None          # stream index of its slot boundary, filled in by receive()


@dataclass
class Capture:
    samples: np.ndarray           # int64 [n, 2], 12-bit I and Q
    anchors: list                 # receiver anchor of each slot (stream index)
    boundaries: list              # true slot boundary of each slot (stream index)
    links: list                   # the links with every field filled in
    noise_rms: float
    sample_rate_ppm: float
    anchor_offset: int

    def slot_samples(self, slot, length=pf.SLOT_SAMPLES):
        start = self.anchors[slot]
        return self.samples[start:start + length]

    def links_in(self, slot):
        return [link for link in self.links if link.slot == slot]


def symbol_delays(delay, sample_rate_ppm):
    """Delay of each symbol in samples, moved by the sample-rate offset at the symbol's middle."""
    middle = np.array(pf.SYMBOL_START) + (np.array(pf.CYCLIC_PREFIX) + pf.FFT_SIZE) / 2
    return delay + sample_rate_ppm * 1e-6 * middle


def phase_track(link, time):
    """Carrier phase in rad at the given times (s) after the slot boundary."""
    return link.phase + 2 * np.pi * (link.offset * time + 0.5 * link.drift * time * time)


def link_waveform(link, amplitude, sample_rate_ppm=0.0):
    """Samples of one MsgA from its slot boundary, and the index of the first one.

    The delay is applied in the frequency domain, one symbol at a time: each
    symbol's samples are its spectrum evaluated at the delayed instants, which
    is exact over the whole symbol and its cyclic prefix. At a symbol boundary
    the signal steps from one symbol to the next at the first sample after the
    delayed boundary, as an unfiltered OFDM transmitter does.
    """
    grid = terminal.resource_grid(link.sequence, link.slot_number, link.bits)
    delays = symbol_delays(link.delay, sample_rate_ppm)
    positions = np.array(pf.SYMBOL_START, dtype=np.float64) + delays
    firsts = np.ceil(positions - 1e-9).astype(np.int64)
    end = int(np.ceil(pf.SLOT_SAMPLES + delays[-1] - 1e-9))
    lasts = np.append(firsts[1:], end)

    out = np.zeros(end - firsts[0], dtype=np.complex128)
    for symbol in range(pf.SYMBOLS):
        lead_fraction = firsts[symbol] - positions[symbol]
        body = np.fft.ifft(terminal.symbol_spectrum(grid[symbol], -lead_fraction)) * np.sqrt(pf.FFT_SIZE)
        count = lasts[symbol] - firsts[symbol]
        index = (np.arange(count) - pf.CYCLIC_PREFIX[symbol]) % pf.FFT_SIZE
        out[firsts[symbol] - firsts[0]:lasts[symbol] - firsts[0]] = body[index]

    time = (np.arange(len(out)) + firsts[0]) / pf.SAMPLE_RATE
    out *= amplitude * np.exp(1j * phase_track(link, time))
    return out, int(firsts[0])


def boundary_positions(slots, lead=LEAD, clock_ppm=0.0, clock_drift=0.0):
    """Stream positions (fractional samples) of the boundaries of slots 0 to ``slots``.

    The boundaries follow the reference, 0.5 ms apart, while the stream runs on
    the transceiver's clock. That clock is ``clock_ppm`` off the reference and
    drifts by ``clock_drift`` ppm per ms from the boundary of slot 0.
    """
    nominal = np.arange(slots + 1, dtype=np.float64) * pf.SLOT_SAMPLES
    drift = clock_drift * 1e-6 * nominal ** 2 / (2 * pf.SAMPLE_RATE * 1e-3)
    return lead + nominal + clock_ppm * 1e-6 * nominal + drift


def quantize(x):
    iq = np.stack([np.rint(x.real), np.rint(x.imag)], axis=-1)
    return np.clip(iq, -FULL_SCALE, FULL_SCALE).astype(np.int64)


def receive(links, slots=1, noise_rms=NOISE_RMS, noise=True, sample_rate_ppm=0.0, anchor_offset=0,
            rng=None, first_slot_number=0, lead=LEAD, tail=TAIL, clock_ppm=0.0, clock_drift=0.0):
    """Sum of the links, white noise and 12-bit quantization for a stream of slots.

    The stream starts ``lead`` samples before the boundary of slot 0, and the
    later boundaries are placed by ``boundary_positions``. A link's slot starts
    at the sample before its boundary, and the fraction is added to its delay.
    The receiver's anchors sit ``anchor_offset`` samples after those samples
    (positive is late).
    """
    rng = rng if rng is not None else np.random.default_rng()
    positions = boundary_positions(slots, lead, clock_ppm, clock_drift)
    length = int(np.ceil(positions[-1])) + tail
    boundaries = [int(np.floor(p)) for p in positions[:-1]]
    fractions = [float(p - b) for p, b in zip(positions, boundaries)]
    anchors = [b + anchor_offset for b in boundaries]
    if anchors[0] < 0 or anchors[-1] + pf.SLOT_SAMPLES > length:
        raise ValueError("anchor offset exceeds the stream's lead or tail")

    signal = np.zeros(length, dtype=np.complex128)
    resolved = []
    for link in links:
        if not 0 <= link.slot < slots:
            raise ValueError(f"link in slot {link.slot} outside the {slots}-slot stream")
        bits = link.bits if link.bits is not None else terminal.random_bits(rng)
        slot_number = link.slot_number if link.slot_number is not None else first_slot_number + link.slot
        amplitude = link.amplitude if link.amplitude is not None else noise_rms * 10 ** (link.snr_db / 20)
        link = replace(link, bits=np.asarray(bits, dtype=np.uint8), slot_number=slot_number & 0xFFFF_FFFF,
                       amplitude=float(amplitude), boundary=boundaries[link.slot])

        placed = replace(link, delay=link.delay + fractions[link.slot])
        wave, first = link_waveform(placed, amplitude, sample_rate_ppm)
        start = link.boundary + first
        stop = min(start + len(wave), length)
        signal[start:stop] += wave[:stop - start]
        resolved.append(link)

    if noise:
        sigma = noise_rms / np.sqrt(2)
        signal += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))

    return Capture(quantize(signal), anchors, boundaries, resolved, noise_rms, sample_rate_ppm, anchor_offset)
