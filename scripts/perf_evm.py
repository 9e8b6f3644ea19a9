#!/usr/bin/env python3
"""Payload EVM of the bit-exact receiver against the reference, and the reported SNR error."""
import argparse
import itertools
import sys
from dataclasses import replace

import numpy as np

import perf_common as common
from cetara import channel, equalizer, reference
from cetara.params import ParameterSet
from cetara import profile as pf
from cetara.receiver import Receiver, payload_evm, snr_error
from cetara.reference import scaled_evm_db
from perf_detection import boundary_offset

NAME = "evm"
BAR_DB = 1.0
SNRS = (0.0, 10.0, 20.0)
LOADS = (1, 8)
POINTS = list(itertools.product(SNRS, LOADS))
OFFSET_BINS = (7, 8)
# Offsets at pilot 0 in Hz: eight bins reach down to bin -4 at -2,000 Hz
OFFSET_RANGES = {7: (-1500.0, 1500.0), 8: (-2000.0, 1500.0)}
BOOTSTRAP = 2000

# The option receiver: ICI cancellation on, loop gains 2**-1 and 2**-5
OPTION_GAINS = (1, 5)
RECEIVERS = ("present", "option")

# Error floors without noise, at the amplitude of 20 dB
STUDY_SNR_DB = 20.0
STUDY_CHANNELS = ("offsets and drifts", "no drift", "no offset or drift")
STUDY_RECEIVERS = ("present", "gains", "ici", "option", "symbol_phase")


def option_bundle(bundle, gains=OPTION_GAINS):
    return replace(bundle, params=replace(bundle.params, loop_gain_phase=gains[0], loop_gain_frequency=gains[1]))


def equalized(descriptor, elements, status, bundle, receiver):
    """Report of one candidate from one of the receivers compared here."""
    if receiver in ("option", "gains"):
        bundle = option_bundle(bundle)
    ici = receiver in ("option", "ici")
    return equalizer.equalize(descriptor, elements, status, bundle, ici=ici)[0]


def symbol_phase_evm(report, sent):
    """EVM after each data symbol is turned by its own phase error against the sent elements."""
    z = (report.equalized[:, 0] + 1j * report.equalized[:, 1]).reshape(len(pf.DATA_SYMBOLS), -1)
    expected = np.asarray(sent).reshape(z.shape)
    turned = z * np.exp(-1j * np.angle(np.sum(z * np.conj(expected), axis=1)))[:, None]
    return scaled_evm_db(turned.reshape(-1), sent)


def draw_links(rng, sequences, snr_db, channel_kind="offsets and drifts", offsets=OFFSET_RANGES[7]):
    links = []
    for sequence in sequences:
        offset, drift = rng.uniform(*offsets), rng.uniform(-200e3, 200e3)
        delay, phase = rng.uniform(0, 31.9), rng.uniform(0, 2 * np.pi)
        if channel_kind != "offsets and drifts":
            drift = 0.0
        if channel_kind == "no offset or drift":
            offset = 0.0
        links.append(channel.Link(sequence=sequence, snr_db=snr_db, delay=delay,
                                  offset=boundary_offset(offset, drift), drift=drift, phase=phase))
    return links


def sequences_of(index, load):
    return [index % pf.SEQUENCES] if load == 1 else list(range(pf.SEQUENCES))


def trial(job):
    seed, index, point, bins = job
    snr_db, load = POINTS[point]
    rng = np.random.default_rng([seed, index])
    links = draw_links(rng, sequences_of(index, load), snr_db, offsets=OFFSET_RANGES[bins])
    anchor_offset = int(rng.integers(-1, 2))
    capture = channel.receive(links, anchor_offset=anchor_offset, rng=rng)
    result = Receiver(default=ParameterSet().beam(0, offset_bins=bins)).slot(0, 0, capture.slot_samples(0))
    found = {c.descriptor.sequence: c for c in result.candidates}
    others = len(set(found) - {link.sequence for link in links})

    rows = []
    for link in capture.links:
        ideal = reference.receive(capture, 0, link)
        clean = reference.receive(capture, 0, link, remove_ici=True)
        candidate = found.get(link.sequence)
        row = dict(point=point, trial=index, bins=bins, sequence=link.sequence, reference_db=ideal.evm_db,
                   clean_db=clean.evm_db, detected=candidate is not None, others=others)
        if candidate is not None:
            for name in RECEIVERS:
                report = equalized(candidate.descriptor, candidate.elements, candidate.status, result.bundle, name)
                row[f"{name}_db"] = payload_evm(report, ideal.sent)
                row[f"{name}_snr_error_db"] = snr_error(report, snr_db)
        rows.append(row)
    return rows


def study_trial(job):
    seed, index, load, channel_kind = job
    rng = np.random.default_rng([seed, index])
    links = draw_links(rng, sequences_of(index, load), STUDY_SNR_DB, channel_kind)
    capture = channel.receive(links, anchor_offset=int(rng.integers(-1, 2)), rng=rng, noise=False)
    result = Receiver().slot(0, 0, capture.slot_samples(0))
    found = {c.descriptor.sequence: c for c in result.candidates}

    rows = []
    for link in capture.links:
        candidate = found.get(link.sequence)
        ideal = reference.receive(capture, 0, link)
        row = dict(load=load, channel=channel_kind, reference_db=ideal.evm_db, detected=candidate is not None,
                   clean_db=reference.receive(capture, 0, link, remove_ici=True).evm_db)
        if candidate is not None:
            for name in STUDY_RECEIVERS:
                if name == "symbol_phase":
                    row[f"{name}_db"] = symbol_phase_evm(candidate.report, ideal.sent)
                else:
                    report = equalized(candidate.descriptor, candidate.elements, candidate.status,
                                       result.bundle, name)
                    row[f"{name}_db"] = payload_evm(report, ideal.sent)
        rows.append(row)
    return rows


def mean_db(values_db):
    return float(10 * np.log10(np.mean(10 ** (np.asarray(values_db) / 10))))


def paired_difference(rows, rng, key, against):
    """EVM difference (dB) of the mean error powers, and its bootstrap 95% interval over slots."""
    trials = sorted({r["trial"] for r in rows})
    by_trial = {t: [r for r in rows if r["trial"] == t] for t in trials}
    first = [np.array([10 ** (r[key] / 10) for r in by_trial[t]]) for t in trials]
    second = [np.array([10 ** (r[against] / 10) for r in by_trial[t]]) for t in trials]

    def difference(pick):
        a = np.concatenate([first[i] for i in pick])
        b = np.concatenate([second[i] for i in pick])
        return 10 * np.log10(np.mean(a) / np.mean(b))

    everything = np.arange(len(trials))
    spread = [difference(rng.integers(0, len(trials), len(trials))) for _ in range(BOOTSTRAP)]
    return float(difference(everything)), float(np.quantile(spread, 0.025)), float(np.quantile(spread, 0.975))


def receiver_figure(name, detected, everything, rng):
    key = f"{name}_db"
    errors = np.array([r[f"{name}_snr_error_db"] for r in detected])
    edge = [r for r in detected if r["sequence"] in (0, pf.SEQUENCES - 1)]
    difference, low, high = paired_difference(detected, rng, key, "clean_db")
    return dict(evm_db=mean_db([r[key] for r in detected]),
                difference_db=mean_db([r[key] for r in detected]) - mean_db([r["reference_db"] for r in detected]),
                clean_difference_db=difference, clean_difference_low_db=low, clean_difference_high_db=high,
                edge_clean_difference_db=(mean_db([r[key] for r in edge]) - mean_db([r["clean_db"] for r in edge]))
                if edge else None,
                snr_error_mean_db=float(errors.mean()), snr_error_rms_db=float(np.sqrt(np.mean(errors ** 2))),
                met=high < BAR_DB and len(detected) == len(everything))


def study(trials_single, trials_eight, seed, process_count):
    # every channel gets the same draws, so its columns compare slot for slot
    jobs = [(seed, 100000 * LOADS.index(load) + index, load, kind)
            for kind, load in itertools.product(STUDY_CHANNELS, LOADS)
            for index in range(trials_single if load == 1 else trials_eight)]
    results, seconds = common.run_parallel(study_trial, jobs, process_count)
    rows = [row for rows in results for row in rows]
    floors = []
    for kind, load in itertools.product(STUDY_CHANNELS, LOADS):
        mine = [r for r in rows if r["channel"] == kind and r["load"] == load]
        detected = [r for r in mine if r["detected"]]
        figure = dict(channel=kind, load=load, candidates=len(mine), detected=len(detected))
        for key in ["reference_db", "clean_db"] + [f"{name}_db" for name in STUDY_RECEIVERS]:
            figure[key] = mean_db([r[key] for r in detected]) if detected else None
        floors.append(figure)
    return floors, seconds


def run(trials_single, trials_eight, seed, process_count, out=None, record_issue=True,
        study_single=200, study_eight=100):
    jobs = []
    for bins, (point, (snr_db, load)) in itertools.product(OFFSET_BINS, enumerate(POINTS)):
        count = trials_single if load == 1 else trials_eight
        base = 100000 * point + (1000000 if bins == 8 else 0)
        jobs += [(seed, base + index, point, bins) for index in range(count)]
    results, seconds = common.run_parallel(trial, jobs, process_count)
    rows = [row for rows in results for row in rows]
    floors, study_seconds = study(study_single, study_eight, seed + 1, process_count)
    rng = np.random.default_rng(seed)

    points = []
    for bins, (point, (snr_db, load)) in itertools.product(OFFSET_BINS, enumerate(POINTS)):
        mine = [r for r in rows if r["point"] == point and r["bins"] == bins]
        detected = [r for r in mine if r["detected"]]
        slots = {r["trial"]: r["others"] for r in mine}
        figure = dict(snr_db=snr_db, load=load, offset_bins=bins, candidates=len(mine), detected=len(detected),
                      other_sequences=sum(slots.values()), receivers={})
        if detected:
            figure.update(reference_db=mean_db([r["reference_db"] for r in detected]),
                          clean_db=mean_db([r["clean_db"] for r in detected]))
            for name in RECEIVERS:
                figure["receivers"][name] = receiver_figure(name, detected, mine, rng)
        else:
            figure["receivers"] = {name: dict(met=False) for name in RECEIVERS}
        points.append(figure)

    verdicts = {name: all(p["receivers"][name]["met"] for p in points) for name in RECEIVERS}
    summary = dict(run=NAME, bar_db=BAR_DB, seed=seed, trials_single=trials_single, trials_eight=trials_eight,
                   option_gains=list(OPTION_GAINS), met=verdicts["present"], option_met=verdicts["option"],
                   seconds=round(seconds + study_seconds, 1), processes=process_count, points=points,
                   study=dict(trials_single=study_single, trials_eight=study_eight, seed=seed + 1, floors=floors))

    def cell(value, form="{:.2f}"):
        return "" if value is None else form.format(value)

    def verdict(name):
        misses = [p for p in points if not p["receivers"][name]["met"]]
        if not misses:
            return "met at every point"
        return "missed at " + ", ".join(
            f"{p['snr_db']:g} dB with {'one MsgA' if p['load'] == 1 else 'eight MsgA'} and {p['offset_bins']} bins"
            for p in misses)

    def evm_table(bins):
        lines = []
        for p in points:
            if p["offset_bins"] != bins:
                continue
            line = [f"{p['snr_db']:g}", p["load"], f"{p['detected']}/{p['candidates']}", cell(p.get("reference_db")),
                    cell(p.get("clean_db"))]
            for name in RECEIVERS:
                f = p["receivers"][name]
                line += [cell(f.get("evm_db")), cell(f.get("difference_db")), cell(f.get("clean_difference_db")),
                         f"{cell(f.get('clean_difference_low_db'))} to {cell(f.get('clean_difference_high_db'))}"]
            lines.append(line)
        return common.markdown_table(
            ["SNR (dB)", "MsgA", "Detected", "Reference (dB)", "Reference without ICI (dB)",
             "Present (dB)", "Present to reference (dB)", "Present to without ICI (dB)", "95% interval",
             "Option (dB)", "Option to reference (dB)", "Option to without ICI (dB)", "95% interval"], lines)

    def snr_table(bins):
        lines = []
        for p in points:
            if p["offset_bins"] != bins:
                continue
            line = [f"{p['snr_db']:g}", p["load"]]
            for name in RECEIVERS:
                f = p["receivers"][name]
                line += [cell(f.get("snr_error_mean_db")), cell(f.get("snr_error_rms_db")),
                         cell(f.get("edge_clean_difference_db"))]
            lines.append(line + [p["other_sequences"]])
        return common.markdown_table(
            ["SNR (dB)", "MsgA", "Present SNR error mean (dB)", "Present SNR error rms (dB)",
             "Present edge candidates (dB)", "Option SNR error mean (dB)", "Option SNR error rms (dB)",
             "Option edge candidates (dB)", "Other sequences"], lines)

    floor_table = common.markdown_table(
        ["Channel", "MsgA", "Detected", "Reference", "Reference without ICI", "Present", "Loop gains only",
         "ICI cancellation only", "Option", "Present, symbol phase from sent data"],
        [[f["channel"].capitalize(), f["load"], f"{f['detected']}/{f['candidates']}"]
         + [cell(f[key]) for key in ("reference_db", "clean_db", "present_db", "gains_db", "ici_db", "option_db",
                                     "symbol_phase_db")] for f in floors])

    gains = f"2**-{OPTION_GAINS[0]} and 2**-{OPTION_GAINS[1]}"
    text = f"""# Performance run perf-{NAME}

{{STATE}}Each trial sends one MsgA (sequences cycling 0 to 7) or eight (all
sequences) in one slot at the same per-subcarrier SNR, each with its own delay
(0 to 31.9 samples), offset (within 1,500 Hz at pilot 0), drift (within
200 kHz/s) and phase, and a random anchor offset of -1, 0 or +1. The bit-exact
receiver runs the whole chain with the default parameter set. A second set of
slots is searched with eight offset bins, and there the offsets are drawn from
-2,000 to 1,500 Hz so that bin -4 is used.

Two receivers are compared on the same slots. "Present" is the default model,
which is bit-exact with the RTL. "Option" is the same model with the
equalizer's cancellation of the candidate's own inter-carrier interference
(ICI) turned on and the loop gains set to {gains} in the parameter set. The RTL
does not have the cancellation yet, so the option is off by default in the
model.

The reference receiver is told each MsgA's true delay, offset and drift, takes
the FFT of the same windows, removes the offset, drift and delay as a phase per
symbol and subcarrier, and estimates only the complex gain from the three
pilots. It keeps the ICI that an offset causes within a window (about -21 dB at
1,500 Hz). The reference without ICI removes the offset and drift sample by
sample before the FFT instead. We hold the receiver to the second one.

EVM is data-aided. Both receivers' payload elements are compared with what the
terminal sent after a real least-squares scale, so a phase error counts. The
figure of a point is the mean error power over all its candidates in dB, and a
difference is the receiver's minus the reference's. The bar is a difference
under {BAR_DB:g} dB to the reference without ICI, judged on the upper end of a
95% bootstrap interval over slots ({BOOTSTRAP} resamples), with every MsgA
detected. For the present receiver it was {verdict("present")}. For the option
it was {verdict("option")}.

## Seven offset bins

{evm_table(7)}

{snr_table(7)}

## Eight offset bins

{evm_table(8)}

{snr_table(8)}

The SNR error is the candidate frame's SNR field minus the true
per-subcarrier SNR. "Edge candidates" is the difference to the reference
without ICI for sequences 0 and 7 alone. "Other sequences" counts candidates
reported on a sequence that was not sent, over all slots of the point.

## Error floors without noise

The same trials without noise, at the amplitude of {STUDY_SNR_DB:g} dB, give each
receiver's own error in dB. The channel keeps the offsets and drifts, drops
the drift, or drops both. "Symbol phase from sent data" turns each data symbol
of the present receiver by its own phase error against the sent elements, which
leaves what a perfect phase estimate would.

{floor_table}

| Figure | Value |
|---|---|
| Trials | {trials_single} slots per point and bin count with one MsgA, {trials_eight} with eight |
| Trials without noise | {study_single} slots per channel with one MsgA, {study_eight} with eight |
| Seed | {seed}, and {seed + 1} without noise |
| Processes, time | {process_count}, {seconds + study_seconds:.0f} s |

Not covered here: Doppler pre-compensation, sample-rate offset, erased
elements, LLR quality.
"""
    folder = common.write_record(NAME, text, summary, out)
    if not summary["met"] and record_issue:
        misses = [p for p in points if not p["receivers"]["present"]["met"]]
        common.known_issue(NAME, "payload EVM is not within 1 dB of the reference without ICI at " + ", ".join(
            f"{p['snr_db']:g} dB with {p['load']} MsgA and {p['offset_bins']} bins "
            f"({cell(p['receivers']['present'].get('clean_difference_db'))} dB, 95% up to "
            f"{cell(p['receivers']['present'].get('clean_difference_high_db'))} dB, "
            f"{p['detected']}/{p['candidates']} detected)" for p in misses)
            + f" (runs/perf-{NAME}/record.md).")
    return summary, folder


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials-single", type=int, default=2000)
    parser.add_argument("--trials-eight", type=int, default=500)
    parser.add_argument("--study-single", type=int, default=200)
    parser.add_argument("--study-eight", type=int, default=100)
    parser.add_argument("--seed", type=int, default=4242)
    parser.add_argument("--processes", type=int, default=None)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)
    summary, folder = run(args.trials_single, args.trials_eight, args.seed, common.processes(args.processes),
                          args.out, study_single=args.study_single, study_eight=args.study_eight)
    for p in summary["points"]:
        for name in RECEIVERS:
            f = p["receivers"][name]
            print(f"{p['snr_db']:4g} dB x{p['load']} {p['offset_bins']} bins {name}: to without ICI "
                  f"{f.get('clean_difference_db', float('nan')):.2f} dB "
                  f"(to {f.get('clean_difference_high_db', float('nan')):.2f}), SNR error "
                  f"{f.get('snr_error_mean_db', float('nan')):+.2f} dB, {'met' if f['met'] else 'missed'}")
    print(f"present receiver {'met' if summary['met'] else 'missed'}, option "
          f"{'met' if summary['option_met'] else 'missed'}; record in {folder}")
    return 0 if summary["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
