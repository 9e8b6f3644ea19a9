#!/usr/bin/env python3
"""Payload EVM of the bit-exact receiver against the reference, and the reported SNR error."""
import argparse
import itertools
import sys

import numpy as np

import perf_common as common
from cetara import channel, reference
from cetara import profile as pf
from cetara.receiver import Receiver, payload_evm, snr_error
from perf_detection import boundary_offset

NAME = "evm"
BAR_DB = 1.0
SNRS = (0.0, 10.0, 20.0)
LOADS = (1, 8)
POINTS = list(itertools.product(SNRS, LOADS))
BOOTSTRAP = 2000


def trial(job):
    seed, index, point = job
    snr_db, load = POINTS[point]
    rng = np.random.default_rng([seed, index])
    sequences = [index % pf.SEQUENCES] if load == 1 else list(range(pf.SEQUENCES))
    links = []
    for sequence in sequences:
        offset, drift = rng.uniform(-1500, 1500), rng.uniform(-200e3, 200e3)
        links.append(channel.Link(sequence=sequence, snr_db=snr_db, delay=rng.uniform(0, 31.9),
                                  offset=boundary_offset(offset, drift), drift=drift,
                                  phase=rng.uniform(0, 2 * np.pi)))
    anchor_offset = int(rng.integers(-1, 2))
    capture = channel.receive(links, anchor_offset=anchor_offset, rng=rng)
    result = Receiver().slot(0, 0, capture.slot_samples(0))
    found = {c.descriptor.sequence: c for c in result.candidates}
    others = len(set(found) - {link.sequence for link in links})

    rows = []
    for link in capture.links:
        ideal = reference.receive(capture, 0, link)
        clean = reference.receive(capture, 0, link, remove_ici=True)
        candidate = found.get(link.sequence)
        row = dict(point=point, trial=index, sequence=link.sequence, reference_db=ideal.evm_db,
                   clean_db=clean.evm_db, detected=candidate is not None, others=others)
        if candidate is not None:
            row.update(receiver_db=payload_evm(candidate.report, ideal.sent),
                       snr_error_db=snr_error(candidate.report, snr_db))
        rows.append(row)
    return rows


def mean_db(values_db):
    return float(10 * np.log10(np.mean(10 ** (np.asarray(values_db) / 10))))


def paired_difference(rows, rng):
    """EVM difference (dB) of the mean error powers, and its bootstrap 95% interval over slots."""
    trials = sorted({r["trial"] for r in rows})
    by_trial = {t: [r for r in rows if r["trial"] == t] for t in trials}
    receiver = np.array([[10 ** (r["receiver_db"] / 10) for r in by_trial[t]] for t in trials], dtype=object)
    ideal = np.array([[10 ** (r["reference_db"] / 10) for r in by_trial[t]] for t in trials], dtype=object)

    def difference(pick):
        a = np.concatenate([receiver[i] for i in pick])
        b = np.concatenate([ideal[i] for i in pick])
        return 10 * np.log10(np.mean(a) / np.mean(b))

    everything = np.arange(len(trials))
    spread = [difference(rng.integers(0, len(trials), len(trials))) for _ in range(BOOTSTRAP)]
    return float(difference(everything)), float(np.quantile(spread, 0.025)), float(np.quantile(spread, 0.975))


def run(trials_single, trials_eight, seed, process_count, out=None, record_issue=True):
    jobs = []
    for point, (snr_db, load) in enumerate(POINTS):
        count = trials_single if load == 1 else trials_eight
        jobs += [(seed, 100000 * point + index, point) for index in range(count)]
    results, seconds = common.run_parallel(trial, jobs, process_count)
    rows = [row for rows in results for row in rows]
    rng = np.random.default_rng(seed)

    points, met = [], True
    for point, (snr_db, load) in enumerate(POINTS):
        mine = [r for r in rows if r["point"] == point]
        detected = [r for r in mine if r["detected"]]
        slots = {r["trial"]: r["others"] for r in mine}
        figure = dict(snr_db=snr_db, load=load, candidates=len(mine), detected=len(detected),
                      other_sequences=sum(slots.values()))
        if detected:
            difference, low, high = paired_difference(detected, rng)
            errors = np.array([r["snr_error_db"] for r in detected])
            edge = [r for r in detected if r["sequence"] in (0, pf.SEQUENCES - 1)]
            figure.update(receiver_db=mean_db([r["receiver_db"] for r in detected]),
                          reference_db=mean_db([r["reference_db"] for r in detected]),
                          clean_db=mean_db([r["clean_db"] for r in detected]),
                          difference_db=difference, difference_low_db=low, difference_high_db=high,
                          edge_difference_db=(mean_db([r["receiver_db"] for r in edge])
                                              - mean_db([r["reference_db"] for r in edge])) if edge else None,
                          snr_error_mean_db=float(errors.mean()),
                          snr_error_rms_db=float(np.sqrt(np.mean(errors ** 2))),
                          snr_error_low_db=float(errors.mean() - 1.96 * errors.std(ddof=1) / np.sqrt(len(errors)))
                          if len(errors) > 1 else None,
                          snr_error_high_db=float(errors.mean() + 1.96 * errors.std(ddof=1) / np.sqrt(len(errors)))
                          if len(errors) > 1 else None)
            figure["met"] = high < BAR_DB and len(detected) == len(mine)
        else:
            figure["met"] = False
        met = met and figure["met"]
        points.append(figure)

    summary = dict(run=NAME, bar_db=BAR_DB, seed=seed, trials_single=trials_single, trials_eight=trials_eight,
                   met=met, seconds=round(seconds, 1), processes=process_count, points=points)

    def cell(figure, key, form="{:.2f}"):
        value = figure.get(key)
        return "" if value is None else form.format(value)

    table = common.markdown_table(
        ["SNR (dB)", "MsgA", "Detected", "Receiver EVM (dB)", "Reference EVM (dB)", "Difference (dB)",
         "95% interval", "Edge candidates (dB)", "Reference without ICI (dB)", "SNR error mean (dB)",
         "SNR error rms (dB)", "Other sequences"],
        [[f"{p['snr_db']:g}", p["load"], f"{p['detected']}/{p['candidates']}", cell(p, "receiver_db"),
          cell(p, "reference_db"), cell(p, "difference_db"),
          f"{cell(p, 'difference_low_db')} to {cell(p, 'difference_high_db')}", cell(p, "edge_difference_db"),
          cell(p, "clean_db"), cell(p, "snr_error_mean_db"), cell(p, "snr_error_rms_db"), p["other_sequences"]]
         for p in points])
    misses = [p for p in points if not p["met"]]
    verdict = "met at every point" if met else "missed at " + ", ".join(
        f"{p['snr_db']:g} dB with {'one MsgA' if p['load'] == 1 else 'eight MsgA'}" for p in misses)
    text = f"""# Performance run perf-{NAME}

{{STATE}}Each trial sends one MsgA (sequences cycling 0 to 7) or eight (all
sequences) in one slot at the same per-subcarrier SNR, each with its own delay
(0 to 31.9 samples), offset (within 1,500 Hz at pilot 0), drift (within
200 kHz/s) and phase, and a random anchor offset of -1, 0 or +1. The bit-exact
receiver runs the whole chain with the default parameter set. The reference
receiver is told each MsgA's true delay, offset and drift, takes the FFT of
the same windows, removes the offset, drift and delay as a phase per symbol
and subcarrier, and estimates only the complex gain from the three pilots.
Like the bit-exact receiver, it keeps the inter-carrier interference (ICI)
that an offset causes within a window (about -21 dB at 1,500 Hz). The column
"Reference without ICI" shows the same reference with the offset and drift
removed sample by sample before the FFT, for comparison only.

EVM is data-aided. Both receivers' payload elements are compared with what the
terminal sent after a real least-squares scale, so a phase error counts. The
figure of a point is the mean error power over all its candidates in dB, and
the difference is the receiver's minus the reference's, with a 95% bootstrap
interval over slots ({BOOTSTRAP} resamples). The bar is a difference under
{BAR_DB:g} dB, judged on the upper end of the interval, with every MsgA
detected. It was {verdict}. "Edge candidates" is the difference for
sequences 0 and 7 alone. The SNR error is the candidate frame's SNR field
minus the true per-subcarrier SNR. "Other sequences" counts candidates
reported on a sequence that was not sent, over all slots of the point.

{table}

| Figure | Value |
|---|---|
| Trials | {trials_single} slots per point with one MsgA, {trials_eight} with eight |
| Seed | {seed} |
| Processes, time | {process_count}, {seconds:.0f} s |

Not covered here: Doppler pre-compensation, sample-rate offset, erased
elements, eight offset bins, LLR quality.
"""
    folder = common.write_record(NAME, text, summary, out)
    if not met and record_issue:
        common.known_issue(NAME, "payload EVM is not within 1 dB of the reference at " + ", ".join(
            f"{p['snr_db']:g} dB with {p['load']} MsgA ({cell(p, 'difference_db')} dB, 95% up to "
            f"{cell(p, 'difference_high_db')} dB, {p['detected']}/{p['candidates']} detected)" for p in misses)
            + f" (runs/perf-{NAME}/record.md).")
    return summary, folder


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials-single", type=int, default=2000)
    parser.add_argument("--trials-eight", type=int, default=500)
    parser.add_argument("--seed", type=int, default=4242)
    parser.add_argument("--processes", type=int, default=None)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)
    summary, folder = run(args.trials_single, args.trials_eight, args.seed, common.processes(args.processes),
                          args.out)
    for p in summary["points"]:
        print(f"{p['snr_db']:4g} dB x{p['load']}: difference {p.get('difference_db', float('nan')):.2f} dB "
              f"(to {p.get('difference_high_db', float('nan')):.2f}), SNR error "
              f"{p.get('snr_error_mean_db', float('nan')):+.2f} dB, {'met' if p['met'] else 'missed'}")
    print(f"record in {folder}")
    return 0 if summary["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
