"""OFDM demodulator (rtl/dsp/ofdm_demod.sv) against cetara.demod, bin for bin.

Each beam of the side gets its own stream of slots: terminals through
cetara.channel, mixed by cetara.nco, then cut where the scenario says (an abort,
an early first sample, a reset). The bench logs every pilot bin, data element,
bundle and close mark with its clock edge, and the test rebuilds what the model
expects for each beam and slot.

Each check was seen to fail on a planted fault or a bad log, see
test_planted_fault_is_caught, test_check_rejects_bad_logs and
test_check_rejects_bad_refusals.
"""
import json
from collections import defaultdict
from dataclasses import replace

import numpy as np
import pytest

from cetara import channel, demod, fft, nco
from cetara.params import FLAG_CUT_SHORT, FLAG_LOCK_LOST, BeamParams, SlotBundle

import dsp_bench
from dsp_bench import REPO

UNIT = "demodulator"
BUILD = dsp_bench.BUILD / UNIT
CASES = REPO / "tests" / "cases" / "unit" / UNIT
BENCH_FILES = ["tb/unit/demodulator/ofdm_demod_tb.sv"]
PATTERNS = ["rtl/common/reset_fanout.sv", "rtl/dsp/fft*.sv", "rtl/dsp/ofdm_demod*.sv"]
PILOT_SYMBOLS = (2, 7, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 5, 6, 8, 9, 10, 12, 13)

# subcarriers in the order the core sends them
SEND_ORDER = [int(k + 288 if k < 288 else k - 736) for k in fft.BIT_REVERSE if k < 288 or k >= 736]


# Streams

def make_slot(rng, beam, spec):
    """Mixer output of one slot from its anchor, and its bundle."""
    length = spec.get("length", 15360)
    links = [channel.Link(**link) for link in spec.get("links", [])]
    capture = channel.receive(links, slots=1, lead=0, tail=max(64, length - 15360 + 64), rng=rng,
                              first_slot_number=spec["slot_count"] + 5)
    params = BeamParams(doppler_frequency=nco.frequency_word(spec.get("doppler_hz", 0.0)))
    mixed = nco.DopplerNco().mix(capture.samples[:length], params, new_set=True)
    bundle = SlotBundle(beam=beam, slot_count=spec["slot_count"], anchor=spec.get("anchor", 1000 * beam + 17),
                        params=params, slot_offset=5, flags=spec.get("flags", 0))
    return mixed, bundle


def build_streams(case):
    """Command lines per beam and the slots in stream order: dicts of samples, bundle and end."""
    rng = np.random.default_rng(case.get("seed", 1))
    streams, slots = [], []
    for beam, spec in enumerate(case["beams"]):
        lines = []
        noise = rng.integers(-200, 200, size=(spec.get("lead", 0), 2))
        lines += [f"S {i} {q}" for i, q in noise]
        beam_slots = []
        for entry in spec["slots"]:
            if "gap" in entry:
                lines.append(f"G {entry['gap']}")
                continue
            samples, bundle = make_slot(rng, beam, entry)
            header = dsp_bench.pack_bundle(dsp_bench.Packer(), bundle).hex()
            lines.append(f"F {header} {samples[0, 0]} {samples[0, 1]}")
            lines += [f"S {i} {q}" for i, q in samples[1:]]
            if entry.get("end") == "abort":
                lines.append("A")
            beam_slots.append(dict(beam=beam, samples=samples, bundle=bundle, abort=entry.get("end") == "abort",
                                   refused=entry.get("refused", False)))
        # a last first sample closes the last slot and opens one that never ends
        lines.append(f"F {dsp_bench.pack_bundle(dsp_bench.Packer(), replace(bundle, slot_count=0xFFFF)).hex()} 0 0")
        lines += ["S 1 1"] * 20 + ["E"]
        streams.append(lines)
        slots.append(beam_slots)
    return streams, slots


def expected_slot(slot):
    pilots, data, present = demod.demodulate(slot["samples"])
    flags = slot["bundle"].flags
    if not present.all():
        flags |= FLAG_CUT_SHORT
    if slot["abort"]:
        flags |= FLAG_LOCK_LOST
    written = sum(1 << d for d, symbol in enumerate(DATA_SYMBOLS) if present[symbol])
    return dict(pilots=pilots, data=data, present=present, flags=flags, written=written,
                samples=min(len(slot["samples"]), 65535))


# Log

def read_log(path):
    log = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "B":
            log[kind].append((int(fields[1]), int(fields[2], 16)))
        elif kind == "I":
            log[kind].append((int(fields[1]), int(fields[2]), fields[3]))
        elif kind in "PDXCRK":
            log[kind].append(tuple(int(v) for v in fields[1:]))
        else:
            pytest.fail(f"unparsed output line: {line[:80]}")
    return log


def bundle_value(bundle):
    return int(dsp_bench.pack_bundle(dsp_bench.Packer(), bundle).hex(), 16)


def bundle_beam(value):
    """Beam field of a logged bundle, the top two of its 175 bits."""
    return value >> 173


def log_problems(log, slots):
    """Differences between the logged outputs and the model, one line each."""
    problems = []
    all_pilot_edges = {p[0] for p in log["P"]}
    alone = [b for b in log["B"] if b[0] not in all_pilot_edges]
    # resets after the one at the start
    resets = [r[0] for r in log["R"] if r[0] > 20]
    starts = {b: [e for e, beam, kind in log["I"] if beam == b and kind == "F"] for b in (0, 1)}
    closes = {(c[1], c[2]): c for c in log["C"]}
    if len(log["C"]) != len(closes):
        problems.append("a slot was closed twice")

    for beam in (0, 1):
        pilot_lines = [p for p in log["P"] if p[1] == beam]
        pilot_edges = {p[0] for p in pilot_lines}
        bundles = [b for b in log["B"] if b[0] in pilot_edges]
        pilot_cursor = bundle_cursor = 0
        # bundles sent without a bin, after their slot's close mark
        alone_wanted = []
        if len(starts[beam]) != len(slots[beam]) + 1:
            problems.append(f"beam {beam}: {len(starts[beam])} first samples taken, {len(slots[beam]) + 1} sent")
            continue
        for number, slot in enumerate(slots[beam]):
            first_edge = starts[beam][number]
            name = f"beam {beam} slot {slot['bundle'].slot_count}"
            close = closes.get((beam, slot["bundle"].slot_count))
            hit = [r for r in resets if r >= first_edge and (close is None or r < close[0])]
            opened = first_edge not in resets
            limit = min(hit) if hit else None
            lost = bool(hit) or not opened

            # a refused slot leaves no trace but its count in overruns
            if slot["refused"]:
                elements = [x for x in log["D"] + log["X"] if x[1] == beam and x[2] == slot["bundle"].slot_count]
                if elements:
                    problems.append(f"{name}: {len(elements)} data elements of a refused slot")
                if close is not None:
                    problems.append(f"{name}: close mark of a refused slot")
                continue

            want = expected_slot(slot)
            if not lost and not want["present"][2]:
                alone_wanted.append((bundle_value(slot["bundle"]), close[0] if close else None, name))

            # pilot bins, a symbol at a time in the core's order
            last_edge = 0
            for p, symbol in enumerate(PILOT_SYMBOLS):
                if not want["present"][symbol]:
                    continue
                group = [line for line in pilot_lines[pilot_cursor:pilot_cursor + 576]
                         if limit is None or line[0] <= limit]
                if not lost and len(group) != 576:
                    problems.append(f"{name} pilot {p}: {len(group)} bins")
                pilot_cursor += len(group)
                for position, (edge, _, index, subcarrier, i, q) in enumerate(group):
                    m = SEND_ORDER[position]
                    if index != p or subcarrier != m:
                        problems.append(f"{name} pilot {p} bin {position}: pilot {index} subcarrier {subcarrier}, "
                                        f"expected {p} {m}")
                        break
                    if (i, q) != tuple(int(v) for v in want["pilots"][p, m]):
                        problems.append(f"{name} pilot {p} subcarrier {m}: ({i}, {q}), model "
                                        f"{tuple(int(v) for v in want['pilots'][p, m])}")
                    last_edge = max(last_edge, edge)
                if p == 0 and group:
                    if bundle_cursor >= len(bundles) or bundles[bundle_cursor][0] != group[0][0]:
                        problems.append(f"{name}: no bundle with the first pilot bin")
                    else:
                        if bundles[bundle_cursor][1] != int(dsp_bench.pack_bundle(dsp_bench.Packer(),
                                                                                  slot["bundle"]).hex(), 16):
                            problems.append(f"{name}: pilot bundle differs")
                        bundle_cursor += 1
                if lost and len(group) < 576:
                    break

            # data elements, taken or dropped
            for d, symbol in enumerate(DATA_SYMBOLS):
                lines = sorted([x for x in log["D"] + log["X"] if x[1] == beam and x[2] == slot["bundle"].slot_count
                                and x[3] == d], key=lambda x: x[0])
                if not want["present"][symbol] or not opened:
                    if lines:
                        problems.append(f"{name} data symbol {d}: {len(lines)} elements of a symbol not expected")
                    continue
                if limit is not None and any(x[0] > limit for x in lines):
                    problems.append(f"{name} data symbol {d}: elements after the reset")
                if not lost and len(lines) != 576:
                    problems.append(f"{name} data symbol {d}: {len(lines)} elements")
                for position, (edge, _, _, _, m, i, q) in enumerate(lines[:576]):
                    if m != SEND_ORDER[position]:
                        problems.append(f"{name} data symbol {d} element {position}: subcarrier {m}, "
                                        f"expected {SEND_ORDER[position]}")
                        break
                    if (i, q) != tuple(int(v) for v in want["data"][d, m]):
                        problems.append(f"{name} data symbol {d} subcarrier {m}: ({i}, {q}), model "
                                        f"{tuple(int(v) for v in want['data'][d, m])}")
                    last_edge = max(last_edge, edge)
                if any(x in log["X"] for x in lines):
                    want["written"] &= ~(1 << d)

            # close mark
            if lost:
                if close is not None:
                    problems.append(f"{name}: close mark of a slot lost in a reset")
                continue
            if close is None:
                problems.append(f"{name}: no close mark")
                continue
            if (close[3], close[4], close[5]) != (want["written"], want["flags"], want["samples"]):
                problems.append(f"{name}: close written {close[3]:011b} flags {close[4]} samples {close[5]}, "
                                f"expected {want['written']:011b} {want['flags']} {want['samples']}")
            if close[0] <= last_edge:
                problems.append(f"{name}: close mark at edge {close[0]} before its last bin at {last_edge}")

        # closes of a beam in slot order
        order = [closes[(beam, slot["bundle"].slot_count)][0] for slot in slots[beam]
                 if (beam, slot["bundle"].slot_count) in closes]
        if order != sorted(order):
            problems.append(f"beam {beam}: close marks out of slot order")

        if pilot_cursor != len(pilot_lines):
            problems.append(f"beam {beam}: {len(pilot_lines) - pilot_cursor} pilot bins left over")
        if bundle_cursor != len(bundles):
            problems.append(f"beam {beam}: {len(bundles) - bundle_cursor} bundles left over")

        sent_alone = [b for b in alone if bundle_beam(b[1]) == beam]
        if [b[1] for b in sent_alone] != [value for value, _, _ in alone_wanted]:
            problems.append(f"beam {beam}: {len(sent_alone)} bundles sent without a bin, expected "
                            f"{len(alone_wanted)} ({', '.join(name for _, _, name in alone_wanted) or 'none'})")
        else:
            for (edge, _), (_, close_edge, name) in zip(sent_alone, alone_wanted):
                if close_edge is not None and edge <= close_edge:
                    problems.append(f"{name}: bundle sent alone at edge {edge}, before its close mark")

    known = {(b, s["bundle"].slot_count) for b in (0, 1) for s in slots[b]}
    for c in log["C"]:
        if (c[1], c[2]) not in known:
            problems.append(f"close mark for beam {c[1]} slot {c[2]} that was never sent")
    strays = [x for x in log["D"] + log["X"] if (x[1], x[2]) not in known]
    if strays:
        problems.append(f"{len(strays)} data elements of slots that were never sent")
    if len(log["K"]) != 1:
        problems.append("no counter line")
    else:
        dropped = len([x for x in log["X"] if not resets or x[0] > max(resets)])
        refused = sum(slot["refused"] for beam_slots in slots for slot in beam_slots)
        if log["K"][0][1:] != (min(dropped, 65535), refused):
            problems.append(f"counters {log['K'][0][1:]}, expected ({dropped}, {refused})")
    return problems


# Builds and runs

_binary = []


def binary():
    if not _binary:
        _binary.append(dsp_bench.build("ofdm_demod_tb", "ofdm_demod_tb", BENCH_FILES, BUILD / "verilator",
                                       PATTERNS))
    return _binary[0]


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        pytest.fail(f"{path} not found")
    return json.loads(path.read_text())


def run_case(executable, case, directory, seed=1):
    streams, slots = build_streams(case)
    directory.mkdir(parents=True, exist_ok=True)
    for beam, lines in enumerate(streams):
        (directory / f"beam{beam}.txt").write_text("\n".join(lines) + "\n")
    (directory / "outputs.txt").unlink(missing_ok=True)
    plusargs = dict(beam0="beam0.txt", beam1="beam1.txt", outputs="outputs.txt", seed=seed)
    plusargs.update(case.get("bench", {}))
    returncode, output = dsp_bench.simulate(executable, plusargs, directory)
    (directory / "output.txt").write_text(output)
    assert dsp_bench.verdict(returncode, output, "DONE"), output[-3000:]
    return slots, read_log(directory / "outputs.txt")


CI_CASES = ["slots", "cut_short", "reset", "short_next", "abort_next"]


@pytest.mark.parametrize("case", CI_CASES)
def test_demodulator(case):
    slots, log = run_case(binary(), load_case(case), BUILD / case)
    problems = log_problems(log, slots)
    assert not problems, "\n".join(problems[:20])


def test_start_refused_while_another_is_held():
    """Slots 62 and 63 of beam 0 start while slot 60 still holds the record that 62 needs, so 62 is
    held and 63 is refused: no record, close mark, bundle or element, one overrun, and every other
    slot of both beams exact."""
    slots, log = run_case(binary(), load_case("refused_start"), BUILD / "refused_start")
    starts = [edge for edge, beam, kind in log["I"] if beam == 0 and kind == "F"]
    closes = {(c[1], c[2]): c[0] for c in log["C"]}
    assert (0, 60) in closes, "slot 60 of beam 0 was not closed"
    assert starts[2] < starts[3] < closes[(0, 60)], "slot 63 did not start while slot 62 was held"
    problems = log_problems(log, slots)
    assert not problems, "\n".join(problems[:20])


def test_check_rejects_bad_refusals():
    """The log check reports a refused slot that left elements or a close mark, a bundle sent alone
    that is missing, extra or early, and an overrun count that misses the refusal."""
    slots, log = run_case(binary(), load_case("refused_start"), BUILD / "refused_start_check")
    assert not log_problems(log, slots)
    pilot_edges = {p[0] for p in log["P"]}
    alone = [at for at, b in enumerate(log["B"]) if b[0] not in pilot_edges]
    refused = next(s for s in slots[0] if s["refused"])
    close_62 = next(c for c in log["C"] if c[1:3] == (0, 62))

    def changed(**kinds):
        return defaultdict(list, dict(log, **kinds))

    bad_logs = {
        "element of the refused slot": changed(D=log["D"] + [(10 ** 7, 0, 63, 0, 100, 0, 0)]),
        "close of the refused slot": changed(C=log["C"] + [(10 ** 7, 0, 63, 0, 1, 4000)]),
        "bundle alone missing": changed(B=[b for at, b in enumerate(log["B"]) if at != alone[-1]]),
        "bundle of the refused slot": changed(B=log["B"] + [(10 ** 7, bundle_value(refused["bundle"]))]),
        "bundle before its close": changed(B=[(close_62[0] - 1, b[1]) if at == alone[-1] else b
                                              for at, b in enumerate(log["B"])]),
        "refusal not counted": changed(K=[(log["K"][0][0], log["K"][0][1], 0)]),
    }
    for name, bad in bad_logs.items():
        assert log_problems(bad, slots), name


def test_bench_time_limit():
    """A run cut off by its edge limit reports TIMEOUT and no DONE."""
    directory = BUILD / "timeout"
    directory.mkdir(parents=True, exist_ok=True)
    streams, _ = build_streams(load_case("cut_short"))
    for beam, lines in enumerate(streams):
        (directory / f"beam{beam}.txt").write_text("\n".join(lines) + "\n")
    returncode, output = dsp_bench.simulate(binary(), dict(max_edges=20000), directory)
    assert "TIMEOUT" in dsp_bench.checks_reported(output)
    assert not dsp_bench.verdict(returncode, output, "DONE")


def test_check_rejects_bad_logs():
    """The log check reports changed, moved, missing and extra outputs and wrong close marks."""
    slots, log = run_case(binary(), load_case("slots"), BUILD / "slots_check")
    assert not log_problems(log, slots)

    def edited(kind, at, field, change):
        bad = defaultdict(list, {k: list(v) for k, v in log.items()})
        row = list(bad[kind][at])
        row[field] = change(row[field])
        bad[kind][at] = tuple(row)
        return bad

    def without(kind, at):
        bad = defaultdict(list, {k: list(v) for k, v in log.items()})
        del bad[kind][at]
        return bad

    bad_logs = {
        "pilot value": edited("P", 100, 4, lambda v: v + 1),
        "pilot order": edited("P", 3, 3, lambda v: v ^ 1),
        "pilot index": edited("P", 600, 2, lambda v: (v + 1) % 3),
        "pilot missing": without("P", 7),
        "data value": edited("D", 50, 6, lambda v: v - 1),
        "data slot": edited("D", 50, 2, lambda v: v + 1),
        "data missing": without("D", 50),
        "bundle": edited("B", 0, 1, lambda v: v ^ (1 << 40)),
        "bundle missing": without("B", 0),
        "close written": edited("C", 0, 3, lambda v: v ^ 1),
        "close flags": edited("C", 0, 4, lambda v: v ^ FLAG_LOCK_LOST),
        "close samples": edited("C", 0, 5, lambda v: v + 1),
        "close early": edited("C", 0, 0, lambda v: 0),
        "close missing": without("C", 0),
        "counters": edited("K", 0, 1, lambda v: v + 1),
        "first sample missing": without("I", 0),
        "pilot extra": defaultdict(list, dict(log, P=log["P"] + [log["P"][-1]])),
        "bundle extra": defaultdict(list, dict(log, B=log["B"] + [log["B"][-1]])),
        "close unknown": defaultdict(list, dict(log, C=log["C"] + [(10 ** 7, 0, 12345, 0, 0, 0)])),
        "data of an absent symbol": defaultdict(list, dict(log, D=log["D"] + [(10 ** 7, 1, 12, 3, 100, 0, 0)])),
    }
    for name, bad in bad_logs.items():
        assert log_problems(bad, slots), name

    # the first close of beam 0 moved behind the second
    beam_closes = [at for at, c in enumerate(log["C"]) if c[1] == 0]
    later = log["C"][beam_closes[1]][0] + 1
    bad = edited("C", beam_closes[0], 0, lambda v: later)
    assert any("out of slot order" in line for line in log_problems(bad, slots))


# Planted faults: name, edits (file under rtl/, original, replacement), case and the problem
# that must be reported
FAULTS = [
    ("window_moved", [("dsp/ofdm_demod_buffer.sv", "localparam int FIRST_SKIP = 52;",
                       "localparam int FIRST_SKIP = 53;")], "slots", "model"),
    ("saturation_wraps", [("dsp/ofdm_demod.sv",
                           "if (value[17:13] != {5{value[17]}}) return value[17] ? -14'sd8192 : 14'sd8191;",
                           "")], "slots", "model"),
    ("cut_short_not_flagged", [("dsp/ofdm_demod.sv", "(end_missing_now ? 8'(1 << FLAG_CUT_SHORT) : 8'd0)",
                                "8'd0")], "cut_short", "close written"),
    ("close_before_last_bin", [("dsp/ofdm_demod.sv", "assign closable[r] = record_ended[r] && record_inflight[r] == 2'd0",
                                "assign closable[r] = record_ended[r]")], "slots", "before its last bin"),
    ("refusal_missed", [("dsp/ofdm_demod.sv", "refuse[b] = slot_start[b] && (held[b] || capture_missed[b]);",
                         "refuse[b] = 1'b0;")], "refused_start", "slot 62: close written"),
    ("refusal_not_counted", [("dsp/ofdm_demod.sv", "if ((|buffer_overrun || |refused_event) && overruns != 8'hff)",
                              "if (|buffer_overrun && overruns != 8'hff)")], "refused_start", "counters"),
]


@pytest.mark.faults
@pytest.mark.parametrize("fault, edits, case, problem", FAULTS, ids=[f[0] for f in FAULTS])
def test_planted_fault_is_caught(fault, edits, case, problem):
    directory = dsp_bench.planted_copy(fault, UNIT, edits)
    executable = dsp_bench.build("ofdm_demod_tb", "ofdm_demod_tb", BENCH_FILES, directory / "verilator",
                                 PATTERNS, root=directory)
    slots, log = run_case(executable, load_case(case), directory / "run")
    problems = log_problems(log, slots)
    assert any(problem in line for line in problems), "\n".join(problems[:10])
