"""Offset/drift hypothesis combiner and peak search of one beam, bit-exact with rtl/dsp/combiner.sv."""
from dataclasses import dataclass, field

import numpy as np

from .fixed import check_range, rnd
from .nco import cos_sin
from .params import SlotBundle
from .profile import KEPT_FIRST_BIN, SAMPLE_RATE, SEARCH_FIRST_BIN, SEARCH_LAST_BIN, SEQUENCES

# Pilot window starts after pilot 0's, in samples
PILOT_LAGS = (5480, 9864)

PHASE_WIDTH = 32
PHASE_MASK = (1 << PHASE_WIDTH) - 1
ROTATION_SHIFT = 17
COMBINED_WIDTH = 20
METRIC_WIDTH = 40
DETECTION_SCALE = 984 * 256  # 251904
DRIFT_INDICES = tuple(range(-2, 3))
SEARCH_BINS = SEARCH_LAST_BIN - SEARCH_FIRST_BIN + 1  # 38


def _rounded(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# Phase per unit of offset_step (Hz) and per unit of drift_step (kHz/s), in 2**-32 turns
OFFSET_CONSTANTS = tuple(_rounded(lag << PHASE_WIDTH, SAMPLE_RATE) for lag in PILOT_LAGS)
DRIFT_CONSTANTS = tuple(_rounded((500 * lag * lag) << PHASE_WIDTH, SAMPLE_RATE * SAMPLE_RATE)
                        for lag in PILOT_LAGS)


def offset_indices(offset_bins):
    """Offset bin indices searched: -4..3 when eight bins are set, -3..3 otherwise."""
    return tuple(range(-4, 4)) if offset_bins == 8 else tuple(range(-3, 4))


def hypotheses(offset_bins):
    """(offset_bin, drift_index) in scan order: offset outer, drift inner."""
    return [(f, r) for f in offset_indices(offset_bins) for r in DRIFT_INDICES]


def phase(offset_step, drift_step, offset_bin, drift_index, pilot):
    """32-bit phase (2**-32 turns) of pilot 1 or 2 relative to pilot 0 for one hypothesis."""
    k = pilot - 1
    value = (offset_bin * offset_step * OFFSET_CONSTANTS[k]
             + drift_index * drift_step * DRIFT_CONSTANTS[k])
    return value & PHASE_MASK


def phasor_index(value):
    """Top 12 bits of a phase: the phasor is constant over each 1/4096 turn."""
    return (np.asarray(value, dtype=np.int64) >> (PHASE_WIDTH - 12)) & 0xFFF


def phasor(value):
    """w = exp(-j 2 pi theta) as (re, im) with amplitude 2**17 - 1, from the NCO's quarter-wave table."""
    index = phasor_index(value)
    cos, sin = cos_sin(index << 20)
    return np.stack([cos, -sin], axis=-1)


def phasor_table(params):
    """Phasors [hypotheses, 2 pilots, 2] of a slot's BeamParams, in scan order."""
    rows = []
    for f, r in hypotheses(params.offset_bins):
        rows.append([phase(params.offset_step, params.drift_step, f, r, p) for p in (1, 2)])
    return phasor(np.array(rows, dtype=np.int64))


def combine(values, table):
    """C [..., hypotheses, 2] of pilot values [..., 3, 2] for every phasor pair of the table.

    C = rnd(2**17 P0 + P1 w1 + P2 w2, 17), exact before the one rounding.
    """
    values = np.asarray(values, dtype=np.int64)
    p0 = values[..., 0, None, :]
    p1 = values[..., 1, None, :]
    p2 = values[..., 2, None, :]
    w1 = table[:, 0, :]
    w2 = table[:, 1, :]
    re = ((p0[..., 0] << ROTATION_SHIFT)
          + p1[..., 0] * w1[:, 0] - p1[..., 1] * w1[:, 1]
          + p2[..., 0] * w2[:, 0] - p2[..., 1] * w2[:, 1])
    im = ((p0[..., 1] << ROTATION_SHIFT)
          + p1[..., 0] * w1[:, 1] + p1[..., 1] * w1[:, 0]
          + p2[..., 0] * w2[:, 1] + p2[..., 1] * w2[:, 0])
    return np.stack([rnd(re, ROTATION_SHIFT), rnd(im, ROTATION_SHIFT)], axis=-1)


def metrics(delay, table):
    """|C|**2 [sequences, 38 search bins, hypotheses] and C, for delay [8, 3, 40, 2]."""
    delay = np.asarray(delay, dtype=np.int64)
    first = SEARCH_FIRST_BIN - KEPT_FIRST_BIN
    values = np.moveaxis(delay[:, :, first:first + SEARCH_BINS, :], 1, 2)  # [8, 38, 3, 2]
    combined = combine(values, table)
    check_range(combined, COMBINED_WIDTH, "combined value")
    metric = combined[..., 0] ** 2 + combined[..., 1] ** 2
    check_range(metric, METRIC_WIDTH + 1, "metric")
    return metric, combined


def passes(metric, floor_sum, threshold):
    """Detection rule of the hand-offs: 251904 |C|**2 > THRESHOLD * F, in exact integers."""
    return DETECTION_SCALE * int(metric) > int(threshold) * int(floor_sum)


@dataclass
class Descriptor:
    sequence: int = 0
    peak_bin: int = 0
    offset_bin: int = 0
    drift_index: int = 0
    pilot: np.ndarray = field(default_factory=lambda: np.zeros((3, 3, 2), dtype=np.int64))
    combined: np.ndarray = field(default_factory=lambda: np.zeros((3, 2), dtype=np.int64))
    metric: int = 0
    floor: int = 0
    bundle: SlotBundle = None
    end_of_slot: bool = False
    candidates: int = 0


def search(delay, floor, bundle):
    """Candidates of one beam and slot in sequence order, then the end-of-slot record.

    delay [8, 3, 40, 2] and floor [8, 3] come from cetara.pilot.transform_slot;
    a pilot that never arrived is all zeros with a zero floor. A disabled beam
    reports no candidate.
    """
    delay = np.asarray(delay, dtype=np.int64)
    floor = np.asarray(floor, dtype=np.int64)
    params = bundle.params
    floor_sums = [int(sum(int(v) for v in floor[s])) for s in range(SEQUENCES)]
    out = []

    if params.enable:
        scan = hypotheses(params.offset_bins)
        table = phasor_table(params)
        metric, _ = metrics(delay, table)

        for s in range(SEQUENCES):
            flat = metric[s].reshape(-1)
            best = int(np.argmax(flat))  # first maximum in scan order
            best_metric = int(flat[best])
            if not passes(best_metric, floor_sums[s], params.threshold):
                continue

            position, h = divmod(best, len(scan))
            peak = SEARCH_FIRST_BIN + position
            neighbours = delay[s, :, peak - 1 - KEPT_FIRST_BIN:peak + 2 - KEPT_FIRST_BIN, :]
            combined = combine(np.moveaxis(neighbours, 0, 1), table[h:h + 1])[:, 0, :]
            f, r = scan[h]
            out.append(Descriptor(sequence=s, peak_bin=peak, offset_bin=f, drift_index=r,
                                  pilot=neighbours.copy(), combined=combined,
                                  metric=best_metric, floor=floor_sums[s], bundle=bundle))

    out.append(Descriptor(floor=floor_sums[0], bundle=bundle, end_of_slot=True,
                          candidates=len(out)))
    return out
