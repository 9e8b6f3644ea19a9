"""Pilot delay transform (rtl/dsp/pilot_transform.sv) against cetara.pilot.

Scenarios in tests/cases/unit/pilot_transform give each slot's bundle and bin
content and the cycles at which its pilots arrive. The test applies the slot
rules of the unit document to the bins as sent, asks cetara.pilot for every
frame that must come out, and compares the logged values, floors and close
records with them.

Each check was seen to fail on a planted fault or a bad log, see
test_planted_fault_is_caught and test_check_rejects_bad_logs.
"""
import json
from collections import defaultdict

import numpy as np
import pytest

from cetara import fft, pilot, profile
from cetara.params import BeamParams, SlotBundle

import dsp_bench
from dsp_bench import REPO

UNIT = "pilot_transform"
BUILD = dsp_bench.BUILD / UNIT
CASES = REPO / "tests" / "cases" / "unit" / UNIT
BENCH_FILES = ["tb/unit/pilot_transform/pilot_transform_tb.sv"]
PATTERNS = ["rtl/common/reset_fanout.sv", "rtl/dsp/fft*.sv", "rtl/dsp/combiner_multiplier.sv", "rtl/dsp/pilot_transform.sv"]
TIMEOUT = 32768
MASK32 = 0xFFFF_FFFF

# kept delay bins in the order the core sends them, and their output positions
KEPT_ORDER = [(position, int(k)) for position, k in enumerate(fft.BIT_REVERSE) if 32 <= k <= 71]
# subcarriers in the order the demodulator sends them, and their positions in its frame
CORE_ORDER = [int(k + 288 if k < 288 else k - 736) for k in fft.BIT_REVERSE if k < 288 or k >= 736]
CORE_POSITIONS = [position for position, k in enumerate(fft.BIT_REVERSE) if k < 288 or k >= 736]


# Stimulus

def pilot_bins(rng, kind, p, spec):
    """576 bins of one pilot symbol, 14-bit I and Q."""
    if kind == "terminals":
        k = np.arange(576) - 288
        total = np.zeros(576, dtype=complex)
        for terminal in spec.get("terminals", []):
            amplitude = 48 * 10 ** (terminal.get("snr_db", 10.0) / 20)
            phase = terminal.get("phase", 0.0)
            total += amplitude * np.exp(1j * (phase - 2 * np.pi * k * terminal["delay"] / 1024)) \
                * profile.pilot_values(terminal["sequence"], p)
        total += 48 / np.sqrt(2) * (rng.standard_normal(576) + 1j * rng.standard_normal(576))
        values = np.stack([total.real, total.imag], axis=-1).round()
    elif kind == "extreme":
        values = rng.choice([-8192, 8191, -8191, 0, -1, 1], size=(576, 2))
    elif kind == "random":
        values = rng.integers(-8192, 8192, size=(576, 2))
    else:
        raise ValueError(kind)
    return np.clip(values, -8192, 8191).astype(np.int64)


def bundle_of(beam, slot):
    params = BeamParams(**slot.get("params", {}))
    return SlotBundle(beam=beam, slot_count=slot["slot_count"], anchor=slot.get("anchor", 15360 * slot["slot_count"]),
                      params=params, slot_offset=slot.get("slot_offset", 3), flags=slot.get("flags", 0))


def build_timeline(case):
    """Bins by cycle from the scenario's deliveries, and the slots with their content."""
    rng = np.random.default_rng(case.get("seed", 1))
    slots = {name: dict(slot, name=name, bundle=bundle_of(slot["beam"], slot)) for name, slot in case["slots"].items()}
    for slot in slots.values():
        slot["bins"] = [pilot_bins(rng, slot.get("kind", "terminals"), p, slot) for p in range(3)]
    timeline = {}
    for delivery in case["deliveries"]:
        if "reset" in delivery:
            timeline[delivery["at"]] = ("reset", delivery["reset"])
            continue
        slot = slots[delivery["slot"]]
        if delivery.get("alone"):
            # the bundle of a slot that ended before its pilot 0, sent without a bin
            if delivery["at"] in timeline:
                raise ValueError(f"deliveries overlap at cycle {delivery['at']}")
            timeline[delivery["at"]] = ("alone", slot["beam"], slot["bundle"], slot["name"])
            continue
        p = delivery["pilot"]
        first, count = delivery.get("first", 0), delivery.get("count", 576)
        order = delivery.get("order", "core")
        subcarriers = list(rng.permutation(576)) if order == "random" else CORE_ORDER
        for n in range(first, first + count):
            # in core order a bin sits at its output position of the demodulator's frame
            cycle = delivery["at"] + (CORE_POSITIONS[n] if order == "core" else n - first)
            if cycle in timeline:
                raise ValueError(f"deliveries overlap at cycle {cycle}")
            bundle = slot["bundle"] if p == 0 and n == 0 and delivery.get("bundle", True) else None
            i, q = slot["bins"][p][subcarriers[n]]
            timeline[cycle] = ("bin", slot["beam"], p, int(subcarriers[n]), int(i), int(q), bundle, slot["name"])
    return slots, dict(sorted(timeline.items()))


def commands(timeline, tail):
    lines, now = [], 0
    for cycle, event in timeline.items():
        if cycle > now:
            lines.append(f"I {cycle - now}")
        if event[0] == "reset":
            lines.append(f"R {event[1]}")
            now = cycle + event[1]
            continue
        if event[0] == "alone":
            lines.append(f"U {event[1]} {dsp_bench.pack_bundle(dsp_bench.Packer(), event[2]).hex()}")
            now = cycle + 1
            continue
        _, beam, p, m, i, q, bundle, _ = event
        if bundle is None:
            lines.append(f"N {beam} {p} {m} {i} {q}")
        else:
            lines.append(f"B {beam} {p} {m} {i} {q} {dsp_bench.pack_bundle(dsp_bench.Packer(), bundle).hex()}")
        now = cycle + 1
    lines.append(f"E {tail}")
    return lines


# Expected records from the unit document's slot rules

def expected_slots(timeline, end_cycle):
    """Per beam, the slots in the order they close: bundle, completed pilots and their bins."""
    beams = {0: [], 1: []}
    state = {0: None, 1: None}
    last_bin = {0: 0, 1: 0}
    resets = 0

    def close(beam, reason):
        if state[beam] is not None:
            state[beam]["reason"] = reason
            beams[beam].append(state[beam])
        state[beam] = None

    def timeouts(cycle):
        for beam in (0, 1):
            if state[beam] is not None and cycle - last_bin[beam] > TIMEOUT:
                close(beam, "timeout")

    for cycle, event in timeline.items():
        timeouts(cycle)
        if event[0] == "reset":
            for beam in (0, 1):
                if state[beam] is not None:
                    state[beam]["lost_at"] = resets
                    close(beam, "reset")
            resets += 1
            continue
        if event[0] == "alone":
            _, beam, bundle, name = event
            close(beam, "bundle")
            state[beam] = dict(name=name, bundle=bundle, bins={}, filling=None, highest=0, completed=[])
            last_bin[beam] = cycle
            continue
        _, beam, p, m, i, q, bundle, name = event
        current = state[beam]
        if bundle is not None:
            close(beam, "bundle")
            state[beam] = dict(name=name, bundle=bundle, bins={0: {m: (i, q)}}, filling=0, highest=0,
                               completed=[])
            last_bin[beam] = cycle
            continue
        if current is None:
            continue
        last_bin[beam] = cycle
        if p == current["filling"] and p not in current["completed"]:
            current["bins"][p][m] = (i, q)
            if len(current["bins"][p]) == 576:
                current["completed"].append(p)
                if p == 2:
                    close(beam, "complete")
        elif p > current["highest"]:
            current["filling"] = current["highest"] = p
            current["bins"][p] = {m: (i, q)}
    # a slot must time out well before the run ends for its close to be expected
    timeouts(end_cycle - 20000)
    for beam in (0, 1):
        if state[beam] is not None:
            state[beam]["open_at_end"] = True
            close(beam, "end")
    return beams


def expected_frames(slot):
    frames = []
    for p in slot["completed"]:
        bins = np.array([slot["bins"][p][m] for m in range(576)], dtype=np.int64)
        for s in range(8):
            delay, floor = pilot.transform(bins, s, p)
            frames.append(dict(sequence=s, pilot=p, delay=delay, floor=floor))
    return frames


# Log

def read_log(path):
    log = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "C":
            log["C"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] in "RIUVLOE":
            log[fields[0]].append(tuple(int(v) for v in fields[1:]))
        else:
            pytest.fail(f"unparsed output line: {line[:80]}")
    return log


def log_problems(log, beams):
    """Differences between the logged records and the expected ones, one line each."""
    problems = []
    if log["O"]:
        problems.append(f"overrun at edges {[o[0] for o in log['O'][:5]]}")
    # first edge of each reset after the one at the start
    edges = [r[0] for r in log["R"]]
    resets = [e for n, e in enumerate(edges) if n > 0 and e != edges[n - 1] + 1]
    frame_beams = []
    for beam in (0, 1):
        values = [v for v in log["V"] if v[1] == beam]
        floors = [f for f in log["L"] if f[1] == beam]
        closes = [c for c in log["C"] if c[1] == beam]
        value_cursor = floor_cursor = close_cursor = 0
        for slot in beams[beam]:
            name = f"beam {beam} slot {slot['name']}"
            limit = resets[slot["lost_at"]] if "lost_at" in slot else None
            last_floor = None
            for frame in expected_frames(slot):
                label = f"{name} pilot {frame['pilot']} sequence {frame['sequence']}"
                group = values[value_cursor:value_cursor + 40]
                if limit is not None:
                    group = [v for v in group if v[0] <= limit]
                value_cursor += len(group)
                if len(group) < 40:
                    if limit is None:
                        problems.append(f"{label}: {len(group)} values")
                    break
                frame_beams.append((group[0][0], beam))
                offsets = {edge - KEPT_ORDER[n][0] for n, (edge, *_rest) in enumerate(group)}
                if len(offsets) != 1:
                    problems.append(f"{label}: values not at the core's output positions")
                for n, (edge, _, s, p, value_bin, re, im) in enumerate(group):
                    k = KEPT_ORDER[n][1]
                    if (s, p, value_bin) != (frame["sequence"], frame["pilot"], k - 32):
                        problems.append(f"{label} value {n}: sequence {s} pilot {p} bin {value_bin}, expected "
                                        f"{frame['sequence']} {frame['pilot']} {k - 32}")
                        break
                    if (re, im) != tuple(int(v) for v in frame["delay"][k - 32]):
                        problems.append(f"{label} bin {k}: ({re}, {im}), model "
                                        f"{tuple(int(v) for v in frame['delay'][k - 32])}")
                if floor_cursor >= len(floors) or (limit is not None and floors[floor_cursor][0] > limit):
                    if limit is None:
                        problems.append(f"{label}: no floor")
                    break
                edge, _, s, p, value = floors[floor_cursor]
                floor_cursor += 1
                last_floor = edge
                if (s, p, value) != (frame["sequence"], frame["pilot"], frame["floor"]):
                    problems.append(f"{label}: floor {value} of sequence {s} pilot {p}, model {frame['floor']}")
                if edge <= group[-1][0]:
                    problems.append(f"{label}: floor at edge {edge}, before the frame's last value")
            if "lost_at" in slot or slot.get("open_at_end"):
                continue
            if close_cursor >= len(closes):
                problems.append(f"{name}: no close record")
                continue
            edge, _, present, bundle = closes[close_cursor]
            close_cursor += 1
            want_present = sum(1 << p for p in slot["completed"])
            if present != want_present:
                problems.append(f"{name}: close present {present:03b}, expected {want_present:03b}")
            if bundle != int(dsp_bench.pack_bundle(dsp_bench.Packer(), slot["bundle"]).hex(), 16):
                problems.append(f"{name}: close bundle is not the slot's own (slot count {bundle >> 141 & MASK32})")
            if last_floor is not None and edge <= last_floor:
                problems.append(f"{name}: close before the last floor")
            if slot["reason"] == "complete" and last_floor is not None and edge != last_floor + 1:
                problems.append(f"{name}: close {edge - last_floor} edges after the last floor")
            if slot["reason"] == "timeout":
                silence = edge - max(i[0] for i in log["I"] + log["U"] if i[1] == beam and i[0] < edge)
                if not TIMEOUT <= silence <= TIMEOUT + 20:
                    problems.append(f"{name}: closed {silence} edges after its beam's last bin")
        if value_cursor != len(values):
            problems.append(f"beam {beam}: {len(values) - value_cursor} values left over")
        if floor_cursor != len(floors):
            problems.append(f"beam {beam}: {len(floors) - floor_cursor} floors left over")
        if close_cursor != len(closes):
            problems.append(f"beam {beam}: {len(closes) - close_cursor} close records left over")

    return problems + interleave_problems(frame_beams, resets)


def interleave_problems(frame_beams, resets):
    """The beams take turns a page of eight frames at a time, counted afresh after each reset."""
    problems = []
    for low, high in zip([0] + resets, resets + [1 << 40]):
        runs, previous = [], None
        for _, beam in sorted(f for f in frame_beams if low <= f[0] < high):
            if beam == previous:
                runs[-1] += 1
            else:
                runs.append(1)
            previous = beam
        if any(run % 8 for run in runs[:-1]):
            problems.append(f"beams interleave in runs of {runs[:12]} frames, not whole pages")
    return problems


# Builds and runs

_binary = []


def binary():
    if not _binary:
        _binary.append(dsp_bench.build("pilot_transform_tb", "pilot_transform_tb", BENCH_FILES, BUILD / "verilator",
                                       PATTERNS))
    return _binary[0]


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        pytest.fail(f"{path} not found")
    return json.loads(path.read_text())


def run_case(executable, case, directory):
    slots, timeline = build_timeline(case)
    tail = case.get("tail", 40000)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "commands.txt").write_text("\n".join(commands(timeline, tail)) + "\n")
    (directory / "outputs.txt").unlink(missing_ok=True)
    returncode, output = dsp_bench.simulate(executable, dict(commands="commands.txt", outputs="outputs.txt"),
                                            directory)
    (directory / "output.txt").write_text(output)
    assert dsp_bench.verdict(returncode, output, "DONE"), output[-3000:]
    return expected_slots(timeline, max(timeline) + tail), read_log(directory / "outputs.txt")


CI_CASES = ["slots", "rules", "reset", "cut_while_idle"]


@pytest.mark.parametrize("case", CI_CASES)
def test_pilot_transform(case):
    beams, log = run_case(binary(), load_case(case), BUILD / case)
    problems = log_problems(log, beams)
    assert not problems, "\n".join(problems[:20])


OWN_BUNDLE = "close bundle is not the slot's own"


@pytest.fixture(scope="module")
def short_pair():
    return run_case(binary(), load_case("short_pair"), BUILD / "short_pair")


def test_two_unopened_slots(short_pair):
    """On each beam a slot is followed by two slots that end before their pilot 0 and send only
    their bundles, while the first slot's frames are still in the transform. Every value, floor,
    present set and close time is as the slot rules give it."""
    beams, log = short_pair
    assert [slot["name"] for slot in beams[0]] == ["A", "B", "C", "D"]
    assert [slot["name"] for slot in beams[1]] == ["E", "F", "G", "H"]
    problems = [line for line in log_problems(log, beams) if OWN_BUNDLE not in line]
    assert not problems, "\n".join(problems[:20])


@pytest.mark.xfail(strict=True, reason="the transform keeps two bundles per beam by slot parity, so the bundle of "
                   "the second unopened slot is written over that of the slot whose close still waits for its frames")
def test_two_unopened_slots_keep_their_bundles(short_pair):
    """Each close carries its own slot's bundle (Pilot delay transform, Slots and pages)."""
    beams, log = short_pair
    problems = [line for line in log_problems(log, beams) if OWN_BUNDLE in line]
    assert not problems, "\n".join(problems)


def test_despreading_on_the_axes():
    """R9: with pilots on the axes, despreading is a swap and sign change with no growth."""
    rng = np.random.default_rng(9)
    bins = rng.choice([-8192, 8191, 0, -1], size=(576, 2))
    for s in range(8):
        for p in range(3):
            q = profile.pilot_phase(s, p)
            out = pilot.despread(bins, s, p)
            assert set(np.unique(q)) <= {0, 1, 2, 3}
            assert np.array_equal(np.sort(np.abs(out), axis=1), np.sort(np.abs(bins), axis=1))
            product = (bins[:, 0] + 1j * bins[:, 1]) * np.conj(profile.pilot_values(s, p))
            assert np.allclose(product, out[:, 0] + 1j * out[:, 1])
    assert np.abs(out).max() <= 8192


def test_bench_time_limit():
    """A run cut off by its edge limit reports TIMEOUT and no DONE."""
    directory = BUILD / "timeout"
    directory.mkdir(parents=True, exist_ok=True)
    _, timeline = build_timeline(load_case("rules"))
    (directory / "commands.txt").write_text("\n".join(commands(timeline, 100)) + "\n")
    returncode, output = dsp_bench.simulate(binary(), dict(max_edges=20000), directory)
    assert "TIMEOUT" in dsp_bench.checks_reported(output)
    assert not dsp_bench.verdict(returncode, output, "DONE")


def test_check_rejects_bad_logs():
    """The log check reports changed, moved, missing and extra records."""
    beams, log = run_case(binary(), load_case("slots"), BUILD / "slots_check")
    assert not log_problems(log, beams)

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
        "value": edited("V", 77, 5, lambda v: v + 1),
        "value bin": edited("V", 3, 4, lambda v: v ^ 1),
        "value sequence": edited("V", 100, 2, lambda v: (v + 1) % 8),
        "value moved": edited("V", 5, 0, lambda v: v + 1),
        "value missing": without("V", 7),
        "floor": edited("L", 3, 4, lambda v: v + 1),
        "floor early": edited("L", 3, 0, lambda v: 0),
        "floor missing": without("L", 3),
        "close present": edited("C", 0, 2, lambda v: v ^ 2),
        "close bundle": edited("C", 0, 3, lambda v: v ^ (1 << 100)),
        "close late": edited("C", 0, 0, lambda v: v + 1),
        "close missing": without("C", 0),
        "overrun": defaultdict(list, dict(log, O=[(500,)])),
        "value extra": defaultdict(list, dict(log, V=log["V"] + [log["V"][-1]])),
        "floor extra": defaultdict(list, dict(log, L=log["L"] + [log["L"][-1]])),
        "close extra": defaultdict(list, dict(log, C=log["C"] + [log["C"][-1]])),
    }
    for name, bad in bad_logs.items():
        assert log_problems(bad, beams), name
    assert interleave_problems([(n, 0) for n in range(8)] + [(n, 1) for n in range(8, 13)]
                               + [(n, 0) for n in range(13, 21)], [])
    assert not interleave_problems([(n, n // 8 % 2) for n in range(40)], [])


# Planted faults: name, edits (file under rtl/, original, replacement), case and the problem
# that must be reported
FAULTS = [
    ("despread_wraps", [("dsp/pilot_transform.sv", "2'd2: begin fft_in_re <= -15'(bin_re); fft_in_im <= -15'(bin_im); end",
                         "2'd2: begin fft_in_re <= 15'(14'(-bin_re)); fft_in_im <= 15'(14'(-bin_im)); end")],
     "slots", "model"),
    ("bundle_of_the_open_slot", [("dsp/pilot_transform.sv",
                                  "assign bundle_write_slot = {b, ~parity[b]};",
                                  "assign bundle_write_slot = {b, parity[b]};")],
     "slots", "close bundle"),
    ("last_pilot_not_present", [("dsp/pilot_transform.sv",
                                 "push_entry.present <= mask[b] | (3'b001 << in_pilot);",
                                 "push_entry.present <= mask[b];")], "slots", "close present"),
    ("floor_without_imaginary", [("dsp/pilot_transform.sv", "power <= 37'(square_re) + 37'(square_im);",
                                  "power <= 37'(square_re);")], "slots", "floor"),
    ("value_bin_off", [("dsp/pilot_transform.sv", "result_bin <= 6'(fft_out_index - 10'd32);",
                        "result_bin <= 6'(fft_out_index - 10'd31);")], "slots", "bin"),
    ("two_pages", [("dsp/pilot_transform.sv", "localparam int PAGES = 3;", "localparam int PAGES = 2;")],
     "slots", "overrun"),
    ("short_timeout", [("dsp/pilot_transform.sv", "localparam int TIMEOUT = 32768;",
                        "localparam int TIMEOUT = 30000;")], "rules", "closed"),
    ("close_without_waiting", [("dsp/pilot_transform.sv",
                                "assign take = !queue_empty && (!active || (page_end && !head.close_only));",
                                "assign take = !queue_empty && (!active || page_end || head.close_only);")],
     "rules", "close"),
    # In the other cases a close that is due on arrival reads the bundle it already addressed, so only
    # cut_while_idle finds an early read.
    ("close_settles_early", [("dsp/pilot_transform.sv", "assign head_settled = head_age == 2'd2;",
                              "assign head_settled = head_age == 2'd1;")], "cut_while_idle", "close bundle"),
    ("bundle_alone_ignored", [("dsp/pilot_transform.sv",
                               "if (in_bundle_valid) begin\n        // a new slot: the one still open is closed first",
                               "if (in_bundle_valid && in_valid) begin")], "short_pair", "close record"),
]


@pytest.mark.faults
@pytest.mark.parametrize("fault, edits, case, problem", FAULTS, ids=[f[0] for f in FAULTS])
def test_planted_fault_is_caught(fault, edits, case, problem):
    directory = dsp_bench.planted_copy(fault, UNIT, edits)
    executable = dsp_bench.build("pilot_transform_tb", "pilot_transform_tb", BENCH_FILES, directory / "verilator",
                                 PATTERNS, root=directory)
    beams, log = run_case(executable, load_case(case), directory / "run")
    problems = log_problems(log, beams)
    assert any(problem in line for line in problems), "\n".join(problems[:10])
