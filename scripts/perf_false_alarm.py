#!/usr/bin/env python3
"""False detections per slot and beam on noise alone, and the threshold that the bar needs."""
import argparse
import sys
from dataclasses import replace

import numpy as np

import perf_common as common
from cetara import channel, combiner
from cetara.params import BeamParams, ParameterSet
from cetara.receiver import Receiver

NAME = "false-alarm"
BAR = 0.001
DEFAULT_THRESHOLD = BeamParams().threshold
OFFSET_BINS = (7, 8)


def trial(job):
    """Largest hypothesis of every sequence in one noise-only slot, found with a zero threshold.

    The strongest hypothesis of a sequence does not depend on the threshold, so
    one search at zero tells whether any threshold would have passed it. The
    same pilot transform output is searched again with eight offset bins.
    """
    seed, index = job
    rng = np.random.default_rng([seed, index])
    capture = channel.receive([], rng=rng)
    receiver = Receiver(default=ParameterSet().beam(0, threshold=0))
    result = receiver.slot(0, 0, capture.slot_samples(0), equalize=False)
    wide = replace(result.bundle, params=replace(result.bundle.params, offset_bins=8))
    peaks = {}
    for bins, descriptors in ((7, result.descriptors), (8, combiner.search(result.delay, result.floor, wide)[:-1])):
        peaks[bins] = [(d.sequence, int(d.metric), int(d.floor)) for d in descriptors]
    return peaks


def passes(peaks, threshold):
    return any(combiner.passes(metric, floor, threshold) for _, metric, floor in peaks)


def needed_threshold(peaks_per_slot, confidence=0.95):
    """Smallest Q8.8 threshold whose false-alarm bound over these slots is under the bar, or None."""
    count = len(peaks_per_slot)
    allowed = -1
    while common.upper_bound(allowed + 1, count, confidence) < BAR:
        allowed += 1
    if allowed < 0:
        return None, allowed

    # per slot, the smallest threshold that its strongest hypothesis does not pass, largest first
    levels = sorted((max(-(-combiner.DETECTION_SCALE * m // f) for _, m, f in peaks if f) for peaks in peaks_per_slot),
                    reverse=True)
    threshold = levels[allowed] if allowed < len(levels) else 0
    while sum(passes(p, threshold) for p in peaks_per_slot) > allowed:
        threshold += 1
    return threshold, allowed


def run(trials, seed, process_count, out=None, record_issue=True):
    jobs = [(seed, index) for index in range(trials)]
    results, seconds = common.run_parallel(trial, jobs, process_count)

    figures, tables = {}, []
    for bins in OFFSET_BINS:
        peaks_per_slot = [result[bins] for result in results]
        alarms = sum(passes(peaks, DEFAULT_THRESHOLD) for peaks in peaks_per_slot)
        bound = common.upper_bound(alarms, trials)
        threshold, allowed = needed_threshold(peaks_per_slot)
        maxima = np.array([max(combiner.DETECTION_SCALE * m / (256 * f) for _, m, f in peaks)
                           for peaks in peaks_per_slot])
        figures[bins] = dict(false_alarms=alarms, upper_bound=bound, met=bound < BAR, needed_threshold=threshold,
                             alarms_allowed_at_needed=allowed, slot_maximum_median=float(np.median(maxima)),
                             slot_maximum_quantiles={q: float(np.quantile(maxima, q)) for q in (0.9, 0.99, 0.999)})
        for level in sorted({3584, 4096, DEFAULT_THRESHOLD, 4608, 5120}):
            count = sum(passes(peaks, level) for peaks in peaks_per_slot)
            tables.append([bins, level, f"{level / 256:g}", count, common.percent(count / trials),
                           common.percent(common.upper_bound(count, trials))])

    met = all(f["met"] for f in figures.values())
    summary = dict(run=NAME, bar=BAR, seed=seed, trials=trials, default_threshold=DEFAULT_THRESHOLD, met=met,
                   seconds=round(seconds, 1), processes=process_count,
                   offset_bins={str(bins): figure for bins, figure in figures.items()})

    def needed(figure):
        threshold = figure["needed_threshold"]
        if threshold is None:
            return "none can be shown, too few slots"
        return (f"{threshold} ({threshold / 256:.2f}, {10 * np.log10(threshold / 256):.2f} dB), "
                f"{figure['alarms_allowed_at_needed']} alarms allowed")

    overview = common.markdown_table(
        ["Offset bins", "False detections", "Rate", "Bound (95%)", "Bar", "Lowest threshold for the bar",
         "Median slot maximum"],
        [[bins, f["false_alarms"], common.percent(f["false_alarms"] / trials), common.percent(f["upper_bound"]),
          "met" if f["met"] else "missed", needed(f), f"{f['slot_maximum_median']:.2f}"]
         for bins, f in figures.items()])
    verdict = "met" if met else "missed"
    text = f"""# Performance run perf-{NAME}

{{STATE}}We ran {trials} noise-only slots (24 LSB rms, no terminal) through the
bit-exact chain up to the combiner, one beam, default parameter set. Each
slot's search ran with a zero threshold, and we kept the strongest hypothesis
of each of the eight sequences. A slot has a false detection at threshold
``T`` when any of them passes the combiner's rule ``251904 |C|**2 > T F``,
which is exactly what the search at ``T`` would report. The same pilot
transform output was searched a second time with eight offset bins.

The bar is under {common.percent(BAR)} false detections per slot and beam, judged
with the one-sided 95% Clopper-Pearson upper bound. At the default threshold
({DEFAULT_THRESHOLD}, ratio {DEFAULT_THRESHOLD / 256:g}) it was {verdict}.

{overview}

The lowest threshold is the smallest Q8.8 value whose bound on these slots
stays under the bar. The slot maximum is the largest ``|C|**2`` over its noise
mean among all hypotheses of the slot.

False detections against threshold:

{common.markdown_table(["Offset bins", "Threshold (Q8.8)", "Ratio", "Slots", "Rate", "Bound (95%)"], tables)}

| Figure | Value |
|---|---|
| Seed | {seed} |
| Processes, time | {process_count}, {seconds:.0f} s |

Not covered here: slots with terminals present, where a strong MsgA can raise
a candidate on another sequence (counted in perf-detection).
"""
    folder = common.write_record(NAME, text, summary, out)
    if not met and record_issue:
        common.known_issue(NAME, "noise-only false detections at the default threshold "
                           f"{DEFAULT_THRESHOLD} are not shown under {common.percent(BAR)} per slot and beam: "
                           + ", ".join(f"{bins} offset bins {common.percent(f['upper_bound'])} (95% bound), "
                                       f"threshold needed {needed(f)}" for bins, f in figures.items() if not f["met"])
                           + f" (runs/perf-{NAME}/record.md).")
    return summary, folder


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=31337)
    parser.add_argument("--processes", type=int, default=None)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)
    summary, folder = run(args.trials, args.seed, common.processes(args.processes), args.out)
    for bins, figure in summary["offset_bins"].items():
        print(f"{bins} offset bins: {summary['trials']} slots, {figure['false_alarms']} false detections, bound "
              f"{common.percent(figure['upper_bound'])}, lowest threshold {figure['needed_threshold']}")
    print(f"bar {'met' if summary['met'] else 'missed'}")
    print(f"record in {folder}")
    return 0 if summary["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
