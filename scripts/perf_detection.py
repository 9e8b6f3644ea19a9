#!/usr/bin/env python3
"""Missed MsgA at 0 dB per-subcarrier SNR across the delay, anchor, offset and drift grid."""
import argparse
import itertools
import sys

import numpy as np

import perf_common as common
from cetara import channel, combiner
from cetara.params import BeamParams
from cetara import profile as pf
from cetara.receiver import Receiver

NAME = "detection"
BAR = 0.01
SNR_DB = 0.0
DELAYS = (0.0, 0.5, 31.0, 31.9)
ANCHOR_OFFSETS = (-1, 0, 1)
# (offset in Hz, drift in Hz/s) at pilot 0, on the default grid (500 Hz, 100 kHz/s) and between its points
FREQUENCIES = (
    (0.0, 0.0),
    (1500.0, 200e3),
    (-1500.0, -200e3),
    (1500.0, -150e3),
    (250.0, 50e3),
    (-1250.0, -150e3),
    (1250.0, 150e3),
    (-750.0, 200e3),
)
CELLS = list(itertools.product(DELAYS, ANCHOR_OFFSETS, FREQUENCIES))
# Middle of pilot 0's window, where the combiner's offset bins are centred
PILOT_TIME = (pf.window_start(pf.PILOT_SYMBOLS[0]) + pf.FFT_SIZE / 2) / pf.SAMPLE_RATE


def boundary_offset(offset, drift):
    """The channel's offset at the slot boundary for a given offset at pilot 0."""
    return offset - drift * PILOT_TIME


def trial(job):
    seed, index, cell_index = job
    delay, anchor_offset, (offset, drift) = CELLS[cell_index]
    rng = np.random.default_rng([seed, index])
    sequence = (index // len(CELLS)) % pf.SEQUENCES
    link = channel.Link(sequence=sequence, snr_db=SNR_DB, delay=delay, offset=boundary_offset(offset, drift),
                        drift=drift, phase=rng.uniform(0, 2 * np.pi))
    capture = channel.receive([link], anchor_offset=anchor_offset, rng=rng)
    result = Receiver().slot(0, 0, capture.slot_samples(0), equalize=False)

    seen = delay - anchor_offset
    found = [d for d in result.descriptors if d.sequence == sequence
             and abs(d.peak_bin - pf.WINDOW_BACKOFF - seen) <= 1.0]
    others = [d.sequence for d in result.descriptors if d.sequence != sequence]
    ratio = max((combiner.DETECTION_SCALE * d.metric / (256 * d.floor) for d in found), default=0.0)
    return dict(cell=cell_index, sequence=sequence, detected=bool(found), others=len(others),
                other_pairs=[(sequence, other) for other in others], ratio=ratio)


def pilot_cross_correlation():
    """Largest coherent cross-correlation of two sequences' pilots over all delays, in dB below the peak.

    Returns (dB, sent sequence, other sequence, delay in samples).
    """
    k = np.arange(pf.SUBCARRIERS) + pf.FIRST_SUBCARRIER
    worst = (-np.inf, 0, 0, 0)
    for sent in range(pf.SEQUENCES):
        for other in range(pf.SEQUENCES):
            if sent == other:
                continue
            total = np.zeros(pf.FFT_SIZE, dtype=np.complex128)
            for p in range(len(pf.PILOT_SYMBOLS)):
                spectrum = np.zeros(pf.FFT_SIZE, dtype=np.complex128)
                spectrum[k % pf.FFT_SIZE] = pf.pilot_values(sent, p) * np.conj(pf.pilot_values(other, p))
                total += np.fft.ifft(spectrum) * pf.FFT_SIZE
            lag = int(np.argmax(np.abs(total)))
            level = 20 * np.log10(np.abs(total[lag]) / (len(pf.PILOT_SYMBOLS) * pf.SUBCARRIERS))
            if level > worst[0]:
                worst = (float(level), sent, other, lag if lag < pf.FFT_SIZE // 2 else lag - pf.FFT_SIZE)
    return worst


def pair_counts(results):
    """Candidates on a sequence not sent, counted per (sent, reported) pair."""
    counts = {}
    for r in results:
        for sent, other in r["other_pairs"]:
            counts[f"{sent}->{other}"] = counts.get(f"{sent}->{other}", 0) + 1
    return dict(sorted(counts.items(), key=lambda item: -item[1]))


def run(trials_per_cell, seed, process_count, out=None, record_issue=True):
    jobs = [(seed, index, index % len(CELLS)) for index in range(trials_per_cell * len(CELLS))]
    results, seconds = common.run_parallel(trial, jobs, process_count)

    rows, worst = [], (0.0, None)
    for cell_index, (delay, anchor_offset, (offset, drift)) in enumerate(CELLS):
        mine = [r for r in results if r["cell"] == cell_index]
        missed = sum(not r["detected"] for r in mine)
        bound = common.upper_bound(missed, len(mine))
        if bound >= worst[0]:
            worst = (bound, cell_index)
        ratios = [r["ratio"] for r in mine if r["detected"]]
        rows.append(dict(delay=delay, anchor_offset=anchor_offset, offset=offset, drift=drift,
                         trials=len(mine), missed=missed, upper_bound=bound,
                         other_sequences=sum(r["others"] for r in mine),
                         median_ratio_db=float(10 * np.log10(np.median(ratios))) if ratios else None))

    missed = sum(not r["detected"] for r in results)
    total_bound = common.upper_bound(missed, len(results))
    met = all(row["upper_bound"] < BAR for row in rows)
    summary = dict(run=NAME, bar=BAR, snr_db=SNR_DB, seed=seed, trials=len(results),
                   trials_per_cell=trials_per_cell, missed=missed, upper_bound=total_bound,
                   worst_cell_bound=worst[0], met=met, seconds=round(seconds, 1),
                   processes=process_count, wrong_sequence_detections=sum(r["others"] for r in results),
                   wrong_sequence_pairs=pair_counts(results),
                   pilot_cross_correlation=pilot_cross_correlation(),
                   cells=rows)

    table = common.markdown_table(
        ["Delay", "Anchor", "Offset (Hz)", "Drift (kHz/s)", "Trials", "Missed", "Bound", "Median metric (dB)",
         "Other sequences"],
        [[f"{r['delay']:g}", f"{r['anchor_offset']:+d}", f"{r['offset']:g}", f"{r['drift'] / 1e3:g}",
          r["trials"], r["missed"], common.percent(r["upper_bound"]),
          "" if r["median_ratio_db"] is None else f"{r['median_ratio_db']:.1f}", r["other_sequences"]]
         for r in rows])
    verdict = "met" if met else "missed"
    text = f"""# Performance run perf-{NAME}

{{STATE}}We sent one MsgA per slot at {SNR_DB:g} dB per-subcarrier SNR with the default
noise (24 LSB rms) through the bit-exact chain up to the combiner, with the
default parameter set (threshold {BeamParams().threshold}, seven offset bins of 500 Hz,
five drift steps of 100 kHz/s). A MsgA counts as missed when no candidate of its sequence
has its peak bin within one sample of the delay seen from the anchor. The
offset and drift are given at the middle of pilot 0's window, where the
combiner's grid is defined. Sequences cycle 0 to 7 within each cell.

The bar is under {common.percent(BAR)} missed anywhere in the grid, judged per
cell with the one-sided 95% Clopper-Pearson upper bound. It was {verdict}.

| Figure | Value |
|---|---|
| Trials | {len(results)} ({trials_per_cell} per cell, {len(CELLS)} cells) |
| Missed | {missed} |
| Pooled bound (95%) | {common.percent(total_bound)} |
| Worst cell bound (95%) | {common.percent(worst[0])} |
| Detections on a sequence not sent | {summary['wrong_sequence_detections']} |
| Most frequent (sent to reported) | {", ".join(f"{k} ({v})" for k, v in list(summary['wrong_sequence_pairs'].items())[:4]) or "none"} |
| Largest pilot cross-correlation | {summary['pilot_cross_correlation'][0]:.1f} dB (sequence {summary['pilot_cross_correlation'][1]} against {summary['pilot_cross_correlation'][2]}, lag {summary['pilot_cross_correlation'][3]}) |
| Seed | {seed} |
| Processes, time | {process_count}, {seconds:.0f} s |

{table}

"Other sequences" counts candidates reported on a sequence that was not sent.
The pilot cross-correlation is the largest magnitude of the three pilots'
coherent sum of one sequence against another over all delays, relative to a
sequence's own peak (1,728), without noise or offset.
The median metric is ``|C|**2`` over its noise mean, in dB.

Not covered here: Doppler pre-compensation (NCO frequency and ramp at zero),
sample-rate offset, other terminals in the slot, eight offset bins.
"""
    folder = common.write_record(NAME, text, summary, out)
    if not met and record_issue:
        common.known_issue(NAME, f"missed MsgA at {SNR_DB:g} dB reaches a 95% bound of "
                                 f"{common.percent(worst[0])} in its worst cell against the bar of "
                                 f"{common.percent(BAR)} (runs/perf-{NAME}/record.md).")
    return summary, folder


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials-per-cell", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=20250)
    parser.add_argument("--processes", type=int, default=None)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)
    summary, folder = run(args.trials_per_cell, args.seed, common.processes(args.processes), args.out)
    print(f"{summary['trials']} trials, {summary['missed']} missed, worst cell bound "
          f"{common.percent(summary['worst_cell_bound'])}: bar {'met' if summary['met'] else 'missed'}")
    print(f"record in {folder}")
    return 0 if summary["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
