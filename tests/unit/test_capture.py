"""Beam capture and Doppler mixer against transceiver models and cetara.nco."""
import copy
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

from cetara.nco import BeamMixer  # noqa: E402
from cetara.params import FLAG_RESUMED, FLAG_STROBE_FAULT, BeamParams, ParameterSet  # noqa: E402

BUILD = REPO / "build" / "unit" / "capture"
SCHEDULE = REPO / "tests" / "cases" / "unit" / "capture" / "schedule.txt"
VERILATOR = Path("/usr/local/bin/verilator")
SOURCES = ["rtl/common/cetara_pkg.sv", "tb/unit/common/tb_support_pkg.sv", "tb/sim_models/ecp5_prims.sv",
           "tb/sim_models/DP16KD.sv", "tb/sim_models/MULT18X18D.sv",
           "rtl/common/reset_sync.sv", "rtl/common/sync_bits.sv", "rtl/common/gray_sync.sv",
           "rtl/common/async_fifo.sv", "rtl/common/handshake_4phase.sv",
           "rtl/common/reset_fanout.sv"]
BENCH = ["tb/unit/capture/xcvr_lvds_model.sv", "tb/unit/capture/capture_tb.sv"]

SLOT_CYCLES = 8192
FIRST_SLOT = 0xFFFF_FFFA
CAPTURE_PERIOD = 16.276      # ns, nominal transceiver clock
DSP_PERIOD = 8.138
SAMPLE_OFFSET = (5, 0)
# A beam-0 sample is written into the FIFO 5 transceiver cycles after its launch edge on both
# sides. Side A (tap 127, pairing 0) takes its first bit at the next rising edge, one cycle
# after launch, and the sample reaches the tagger 3 cycles later. Side B (tap 0, pairing 1)
# takes it at the falling edge, half a cycle after launch, and the sample reaches the tagger
# 3.5 cycles later (the unit document's four, counted from the rising edge). The write is
# the edge that ends that cycle.
LAUNCH_TO_WRITE = 5.0
MASK32 = 0xFFFF_FFFF


def rtl_sources(rtl=REPO / "rtl"):
    capture = sorted(str(path) for path in (rtl / "capture").glob("*.sv"))
    common = [str(REPO / path) if not path.startswith("rtl/") else str(rtl / path[4:]) for path in SOURCES]
    return common + capture + [str(REPO / path) for path in BENCH]


def build(directory, rtl=REPO / "rtl"):
    if not VERILATOR.exists():
        pytest.fail(f"{VERILATOR} not found")
    directory.mkdir(parents=True, exist_ok=True)
    command = [str(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "capture_tb",
               "-Mdir", str(directory), "-o", "sim", "--build-jobs", "2"] + rtl_sources(rtl)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return directory / "sim"


def simulate(binary, scenario, directory, *plusargs):
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("*.txt"):
        stale.unlink()
    # the bench takes the first of repeated plusargs, so the extra ones go first
    command = [str(binary), *plusargs, f"+scenario={scenario}", f"+log_directory={directory}",
               f"+schedule={SCHEDULE}", f"+slot_cycles={SLOT_CYCLES}", f"+first_slot={FIRST_SLOT}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def bench_passed(returncode, output):
    verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    return returncode == 0 and verdict == ["PASS"] and "ERROR" not in output


# schedule and model inputs

def read_schedule(path=SCHEDULE):
    sets = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "set":
            sets.append([int(fields[1]) & MASK32, int(fields[2]) & MASK32, []])
        elif fields[0] == "beam":
            values = [int(value) for value in fields[1:]]
            if len(values) != 10:
                raise ValueError(f"bad schedule line: {line}")
            sets[-1][2].append(BeamParams(doppler_frequency=values[0], doppler_ramp=values[1],
                                          offset_step=values[2], drift_step=values[3], offset_bins=values[4],
                                          enable=bool(values[5]), threshold=values[6],
                                          loop_gain_phase=values[7], loop_gain_frequency=values[8],
                                          llr_offset=values[9]))
        else:
            raise ValueError(f"bad schedule line: {line}")
    return [(effective, ParameterSet(beams=tuple(beams), slot_offset=offset)) for effective, offset, beams in sets]


def set_in_force(schedule, slot):
    """The last set of the file whose effective slot is reached, modulo 2**32, as the bench answers."""
    found = schedule[0]
    for effective, parameter_set in schedule:
        if (slot - effective) & MASK32 < (1 << 31):
            found = (effective, parameter_set)
    return found


def sample_value(side, beam, m):
    """The transceiver model's sample m of a beam, as (I, Q) in two's complement."""
    v = (m * 0x9E3779B1 + (2 * side + beam + 1) * 0x85EBCA77) & MASK32
    v ^= v >> 15
    v = (v * 0x2C1B3C6D) & MASK32
    v ^= v >> 12
    v = (v * 0x297A2D39) & MASK32
    v ^= v >> 15
    i, q = v & 0xFFF, (v >> 12) & 0xFFF
    return i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)


def samples(side, beam, first, count):
    """sample_value over a run of sample numbers, as an array of (I, Q)."""
    v = (np.arange(first, first + count, dtype=np.uint64) * 0x9E3779B1 + (2 * side + beam + 1) * 0x85EBCA77) & MASK32
    v ^= v >> np.uint64(15)
    v = (v * 0x2C1B3C6D) & MASK32
    v ^= v >> np.uint64(12)
    v = (v * 0x297A2D39) & MASK32
    v ^= v >> np.uint64(15)
    i, q = (v & 0xFFF).astype(np.int64), ((v >> np.uint64(12)) & 0xFFF).astype(np.int64)
    return np.stack([i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)], axis=1)


# Log replay. The bench logs every output sample, bundle, abort and lock change; we replay
# them through BeamMixer bit for bit, tie each slot's anchor to the transceiver's own sample
# counter, and measure the tag delay against the slot timer.

FIRST_FIELDS = ["beam_field", "slot_count", "slot_number", "anchor", "flags", "enable", "offset_step",
                "drift_step", "offset_bins", "threshold", "loop_gain_phase", "loop_gain_frequency",
                "llr_offset", "sample_number", "strobe_fault"]


def read_outputs(path):
    events = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "v" and len(fields) == 4:
            events.append(("v", int(fields[1]), int(fields[2]), int(fields[3])))
        elif kind == "first" and len(fields) == 3 + len(FIRST_FIELDS):
            values = dict(zip(FIRST_FIELDS, (int(value) for value in fields[3:])))
            events.append(("first", int(fields[1]), int(fields[2]), values))
        elif kind == "abort" and len(fields) == 3:
            events.append(("abort", int(fields[1]), int(fields[2])))
        elif kind in ("up", "down", "reset") and len(fields) == 2:
            events.append((kind, int(fields[1])))
        else:
            raise ValueError(f"{path.name} line {number} not understood: {line!r}")
    return events


def read_events(path):
    boundaries, launches = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "boundary" and len(fields) == 3:
            boundaries[int(fields[1])] = float(fields[2])
        elif fields and fields[0] == "launch" and len(fields) == 4:
            launches[(int(fields[1]), int(fields[2]))] = float(fields[3])
        else:
            raise ValueError(f"{path.name} line {number} not understood: {line!r}")
    return boundaries, launches


class Slot:
    def __init__(self, beam, cycle, bundle, lock_period, after_reset):
        self.beam, self.cycle, self.bundle = beam, cycle, bundle
        self.lock_period, self.after_reset = lock_period, after_reset
        self.values = []
        self.end = None      # "abort", "reset", "next" or "open"


def split_slots(events):
    """Slots per beam in log order, with the problems of the event sequence itself."""
    problems, slots = [], {0: [], 1: []}
    open_slot = {0: None, 1: None}
    lock_period, resets, down = 0, 0, False
    abort_due = {0: False, 1: False}
    for event in events:
        kind = event[0]
        if kind == "v":
            slot = open_slot[event[1]]
            if slot is None:
                problems.append(f"beam {event[1]} sample outside a slot")
            else:
                slot.values.append((event[2], event[3]))
        elif kind == "first":
            beam = event[1]
            if down:
                problems.append(f"beam {beam} slot started at cycle {event[2]} while the capture is down")
            if open_slot[beam] is not None:
                open_slot[beam].end = "next"
            open_slot[beam] = Slot(beam, event[2], event[3], lock_period, resets)
            slots[beam].append(open_slot[beam])
        elif kind == "abort":
            beam = event[1]
            if not abort_due[beam]:
                problems.append(f"beam {beam} abort at cycle {event[2]} without a lost capture")
            else:
                open_slot[beam].end = "abort"
            open_slot[beam] = None
            abort_due[beam] = False
        elif kind == "down":
            down = True
            for beam in (0, 1):
                abort_due[beam] = open_slot[beam] is not None
        elif kind == "up":
            for beam in (0, 1):
                if abort_due[beam]:
                    problems.append(f"beam {beam} slot in progress at a lost capture got no abort")
                abort_due[beam] = False
            down = False
            lock_period += 1
        elif kind == "reset":
            resets += 1
            for beam in (0, 1):
                if open_slot[beam] is not None:
                    open_slot[beam].end = "reset"
                open_slot[beam] = None
                abort_due[beam] = False
    for beam in (0, 1):
        if open_slot[beam] is not None:
            open_slot[beam].end = "open"
    return slots, problems


def model_run(side, beam, slots, schedule, slot_samples):
    """Replays one beam's slots through BeamMixer; returns problems and per-slot first sample numbers."""
    problems, first_samples = [], []
    mixer = BeamMixer(2 * side + beam)
    offset, lock_period, resets, previous = None, None, 0, None
    for slot in slots:
        bundle = slot.bundle
        where = f"side {side} beam {beam} slot {bundle['slot_count']}"
        if slot.after_reset != resets:
            mixer = BeamMixer(2 * side + beam)
            resets = slot.after_reset
            previous = None
        if slot.lock_period != lock_period:
            mixer.abort()
            lock_period, offset, previous = slot.lock_period, None, None
        effective, parameter_set = set_in_force(schedule, bundle["slot_count"])
        strobe = bool(bundle["strobe_fault"])
        values = np.array(slot.values, dtype=np.int64).reshape(-1, 2)
        if len(values) == 0:
            problems.append(f"{where}: no samples")
            continue

        # A new lock period has a new sample index, so its offset to the transceiver's
        # counter is found from the samples; within the period it must stay.
        if offset is None:
            for candidate in range(bundle["sample_number"], bundle["sample_number"] - 257, -1):
                trial = copy.deepcopy(mixer)
                head = min(len(values), 32)
                out, _ = trial.slot(samples(side, beam, candidate, head), bundle["slot_count"],
                                    bundle["anchor"], parameter_set, effective, strobe)
                if np.array_equal(out, values[:head]):
                    offset = candidate - bundle["anchor"]
                    break
            if offset is None:
                problems.append(f"{where}: no transceiver samples match the output")
                continue
        first = bundle["anchor"] + offset
        if previous is not None:
            if previous.end == "next" and first != previous_first + len(previous.values):
                problems.append(f"{where}: starts at sample {first}, the previous slot ended at "
                                f"{previous_first + len(previous.values)}")
            if previous.end == "next" and bundle["slot_count"] != (previous.bundle["slot_count"] + 1) & MASK32:
                problems.append(f"{where}: follows slot {previous.bundle['slot_count']}")
            if previous.end == "next" and abs(len(previous.values) - slot_samples) > 2:
                problems.append(f"{where}: the previous slot held {len(previous.values)} samples")

        out, expected = mixer.slot(samples(side, beam, first, len(values)), bundle["slot_count"],
                                   bundle["anchor"], parameter_set, effective, strobe)
        mismatches = np.nonzero(np.any(out != values, axis=1))[0]
        if len(mismatches):
            index = mismatches[0]
            problems.append(f"{where}: {len(mismatches)} of {len(values)} samples differ, first at {index}: "
                            f"{tuple(values[index])} instead of {tuple(out[index])}")
        params = expected.params
        wanted = {"beam_field": 2 * side + beam, "slot_count": expected.slot_count,
                  "slot_number": expected.slot_number, "anchor": expected.anchor, "flags": expected.flags,
                  "enable": int(params.enable), "offset_step": params.offset_step,
                  "drift_step": params.drift_step, "offset_bins": params.offset_bins,
                  "threshold": params.threshold, "loop_gain_phase": params.loop_gain_phase,
                  "loop_gain_frequency": params.loop_gain_frequency, "llr_offset": params.llr_offset & 0xFF}
        for name, value in wanted.items():
            if bundle[name] != value:
                problems.append(f"{where}: bundle {name} {bundle[name]}, model {value}")
        first_samples.append((slot, first))
        previous, previous_first = slot, first
    return problems, first_samples


def tag_delay_problems(side, first_samples, boundaries, launches):
    """Beam-0 first samples against the slot timer.

    The unit document has a first sample written more than 2 x SAMPLE_OFFSET + 4 and at most
    2 x SAMPLE_OFFSET + 6 cycles, plus one dsp_clk cycle, after the boundary. The delay
    returned is the write in transceiver cycles after the boundary, less 2 x SAMPLE_OFFSET.
    """
    problems, delays = [], []
    for slot, first in first_samples:
        count = slot.bundle["slot_count"]
        if count not in boundaries:
            continue
        if (side, first) not in launches:
            problems.append(f"side {side} slot {count}: launch of sample {first} not logged")
            continue
        written = launches[(side, first)] + LAUNCH_TO_WRITE * CAPTURE_PERIOD
        delay = (written - boundaries[count]) / CAPTURE_PERIOD - 2 * SAMPLE_OFFSET[side]
        delays.append(delay)
        if not 4.0 < delay <= 6.0 + DSP_PERIOD / CAPTURE_PERIOD:
            problems.append(f"side {side} slot {count}: first sample written {delay:.2f} cycles after "
                            f"the boundary, past 2 x SAMPLE_OFFSET")
    return problems, delays


@pytest.fixture(scope="module")
def binary():
    return build(BUILD / "verilator")


@pytest.fixture(scope="module")
def runs(binary):
    """The three scenarios, two at a time."""
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {scenario: pool.submit(simulate, binary, scenario, BUILD / scenario)
                for scenario in ("traffic", "centred", "spread")}
        return {scenario: job.result() for scenario, job in jobs.items()}


def test_traffic_bench_checks(runs):
    """Lock, frame loss, clock stop, capture_reset, datapath_reset and monitor_reset rules."""
    returncode, output = runs["traffic"]
    assert bench_passed(returncode, output), output[-5000:]


def check_traffic_log(directory):
    schedule = read_schedule()
    boundaries, launches = read_events(directory / "events.txt")
    problems, counted = [], {"slots": 0, "samples": 0, "delays": []}
    slot_samples = SLOT_CYCLES // 4
    for side in (0, 1):
        slots, sequence_problems = split_slots(read_outputs(directory / f"outputs_{side}.txt"))
        problems += [f"side {side} {problem}" for problem in sequence_problems]
        for beam in (0, 1):
            beam_problems, first_samples = model_run(side, beam, slots[beam], schedule, slot_samples)
            problems += beam_problems
            counted["slots"] += len(slots[beam])
            counted["samples"] += sum(len(slot.values) for slot in slots[beam])
            if beam == 0:
                delay_problems, delays = tag_delay_problems(side, first_samples, boundaries, launches)
                problems += delay_problems
                counted["delays"] += delays
    return problems, counted


def test_traffic_against_model(runs):
    """Every output sample and bundle of the four beams against cetara.nco.BeamMixer."""
    returncode, output = runs["traffic"]
    assert returncode == 0, output[-3000:]
    problems, counted = check_traffic_log(BUILD / "traffic")
    assert counted["slots"] >= 60 and counted["samples"] >= 100_000, counted
    assert counted["delays"], "no tag delay was measured"
    print(f"{counted['slots']} slots, {counted['samples']} samples, tag delay "
          f"{min(counted['delays']):.2f} to {max(counted['delays']):.2f} cycles past 2 x SAMPLE_OFFSET")
    assert not problems, "\n".join(problems[:30])


def test_resumed_flags_follow_outages(runs):
    """Every lock period and every datapath reset starts with a resumed slot on every beam."""
    problems = []
    for side in (0, 1):
        slots, _ = split_slots(read_outputs(BUILD / "traffic" / f"outputs_{side}.txt"))
        for beam in (0, 1):
            starts = set()
            for slot in slots[beam]:
                start = (slot.lock_period, slot.after_reset) not in starts
                starts.add((slot.lock_period, slot.after_reset))
                resumed = bool(slot.bundle["flags"] & FLAG_RESUMED)
                if resumed != start:
                    problems.append(f"side {side} beam {beam} slot {slot.bundle['slot_count']}: resumed {resumed}")
            if len(starts) < 4:
                problems.append(f"side {side} beam {beam}: only {len(starts)} lock periods and resets seen")
    assert not problems, "\n".join(problems)


def test_strobe_fault_flag_seen(runs):
    flags = [slot.bundle["flags"] for side in (0, 1)
             for slot in split_slots(read_outputs(BUILD / "traffic" / f"outputs_{side}.txt"))[0][0]]
    assert any(flag & FLAG_STROBE_FAULT for flag in flags) and not all(flag & FLAG_STROBE_FAULT for flag in flags)


def test_centred_clock_takes_tap_64(runs):
    """Side A with its clock in the middle of the eye: no edge, tap 64, and it still locks."""
    returncode, output = runs["centred"]
    assert bench_passed(returncode, output), output[-5000:]
    assert re.search(r"side 0 locked at [\d.]+ us: tap 64, edges 127 to 0 on 0 pairs", output), output[-3000:]


def test_spread_pairs_never_lock(runs):
    """One data pair 3 ns after the others: every check fails and training restarts."""
    returncode, output = runs["spread"]
    assert bench_passed(returncode, output), output[-5000:]
    assert "never locked" in output


# Bad logs: each check of the replay above must report a corrupted copy of the traffic log.
def corrupt(lines, kind, index_of, change):
    """Applies change to the index_of-th line starting with kind; None deletes it."""
    seen = -1
    for number, line in enumerate(lines):
        if line.split()[0] == kind:
            seen += 1
            if seen == index_of:
                replacement = change(line)
                if replacement is None:
                    del lines[number]
                else:
                    lines[number] = replacement
                return lines
    raise AssertionError(f"no line {index_of} of kind {kind}")


def replace_field(position, value):
    def change(line):
        fields = line.split()
        fields[position] = str(value(int(fields[position])))
        return " ".join(fields)
    return change


def insert_after(kind_of_next, text):
    def change(lines):
        for number, line in enumerate(lines):
            if line.split()[0] == kind_of_next:
                lines.insert(number, text)
                return lines
        raise AssertionError(f"no {kind_of_next} line")
    return change


def middle_of_second_slot(lines):
    firsts = [number for number, line in enumerate(lines) if line.startswith("first 0 ")]
    return firsts[1] + 100


def drop_middle_sample(lines):
    number = middle_of_second_slot(lines)
    while not lines[number].startswith("v 0 "):
        number += 1
    del lines[number]
    return lines


def sample_after_abort(lines):
    number = next(number for number, line in enumerate(lines) if line.startswith("abort 0 "))
    lines.insert(number + 1, "v 0 1 1")
    return lines


def slot_while_down(lines):
    number = next(number for number, line in enumerate(lines) if line.startswith("down "))
    first = next(line for line in lines if line.startswith("first 0 "))
    lines.insert(number + 1, first)
    return lines


def flip_sample(lines):
    number = middle_of_second_slot(lines)
    while not lines[number].startswith("v 1 "):
        number += 1
    fields = lines[number].split()
    lines[number] = f"v 1 {int(fields[2]) ^ 1} {fields[3]}"
    return lines


# field positions in a "first" line: kind, beam, cycle, then FIRST_FIELDS
FIELD = {name: 3 + index for index, name in enumerate(FIRST_FIELDS)}

def first_sample_after_lock(lines):
    number = next(number for number, line in enumerate(lines) if line.startswith("up "))
    while not lines[number].startswith("v 0 "):
        number += 1
    fields = lines[number].split()
    lines[number] = f"v 0 {int(fields[2]) ^ 1} {fields[3]}"
    return lines


def slot_without_samples(lines):
    number = next(number for number, line in enumerate(lines) if line.startswith("first 1 "))
    lines.insert(number, lines[number])
    return lines


LOG_FAULTS = [
    ("unmatched_lock", "outputs_0.txt", first_sample_after_lock, r"no transceiver samples match"),
    ("empty_slot", "outputs_1.txt", slot_without_samples, r"no samples"),
    ("launch_missing", "events.txt", lambda lines: [line for line in lines if not line.startswith("launch 0 ")],
     r"not logged"),
    ("sample", "outputs_0.txt", flip_sample, r"samples differ"),
    ("anchor", "outputs_0.txt", lambda lines: corrupt(lines, "first", 4, replace_field(FIELD["anchor"], lambda v: v + 1)),
     r"bundle anchor|starts at sample"),
    ("slot_number", "outputs_1.txt", lambda lines: corrupt(lines, "first", 3, replace_field(FIELD["slot_number"], lambda v: v + 1)),
     r"bundle slot_number"),
    ("threshold", "outputs_1.txt", lambda lines: corrupt(lines, "first", 5, replace_field(FIELD["threshold"], lambda v: v ^ 4)),
     r"bundle threshold"),
    ("beam", "outputs_0.txt", lambda lines: corrupt(lines, "first", 2, replace_field(FIELD["beam_field"], lambda v: v ^ 2)),
     r"bundle beam_field"),
    ("resumed", "outputs_0.txt", lambda lines: corrupt(lines, "first", 4, replace_field(FIELD["flags"], lambda v: v ^ 8)),
     r"bundle flags"),
    ("slot_count", "outputs_1.txt", lambda lines: corrupt(lines, "first", 6, replace_field(FIELD["slot_count"], lambda v: v + 2)),
     r"follows slot|bundle slot_count|samples differ"),
    ("lost_sample", "outputs_0.txt", drop_middle_sample, r"starts at sample|held \d+ samples"),
    ("extra_abort", "outputs_1.txt", lambda lines: corrupt(lines, "v", 5000, lambda line: line + "\nabort 0 1"),
     r"abort at cycle 1 without a lost capture"),
    ("missing_abort", "outputs_0.txt", lambda lines: corrupt(lines, "abort", 0, lambda line: None),
     r"got no abort"),
    ("sample_after_abort", "outputs_0.txt", sample_after_abort, r"sample outside a slot"),
    ("slot_while_down", "outputs_0.txt", slot_while_down, r"while the capture is down"),
    ("unknown_line", "outputs_1.txt", lambda lines: corrupt(lines, "v", 10, lambda line: line + "\nv 0 x"),
     r"not understood"),
    ("tag_delay", "events.txt", lambda lines: [re.sub(r"^(launch 0 \d+) ([\d.]+)$",
                                                      lambda m: f"{m.group(1)} {float(m.group(2)) - 40.0:.3f}", line)
                                               for line in lines], r"first sample written"),
]


@pytest.mark.parametrize("name, file_name, change, report", LOG_FAULTS, ids=[fault[0] for fault in LOG_FAULTS])
def test_replay_catches_a_bad_log(runs, name, file_name, change, report):
    source = BUILD / "traffic"
    target = BUILD / "bad_logs" / name
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.txt"):
        (target / path.name).write_text(path.read_text())
    lines = (target / file_name).read_text().splitlines()
    (target / file_name).write_text("\n".join(change(lines)) + "\n")
    try:
        problems, _ = check_traffic_log(target)
    except ValueError as failure:
        problems = [str(failure)]
    assert any(re.search(report, problem) for problem in problems), problems[:10]


def test_resumed_check_catches_a_bad_flag(runs):
    """The resumed-flag rule above, against a log whose second slot claims a resume."""
    target = BUILD / "bad_logs" / "resumed_rule"
    target.mkdir(parents=True, exist_ok=True)
    lines = (BUILD / "traffic" / "outputs_0.txt").read_text().splitlines()
    lines = corrupt(lines, "first", 2, replace_field(FIELD["flags"], lambda v: v | FLAG_RESUMED))
    (target / "outputs_0.txt").write_text("\n".join(lines) + "\n")
    slots, _ = split_slots(read_outputs(target / "outputs_0.txt"))
    assert bool(slots[0][1].bundle["flags"] & FLAG_RESUMED)
    assert slots[0][1].lock_period == slots[0][0].lock_period


# Planted RTL faults, each built from a copy of rtl/ under build/unit/capture/faults and run
# through one scenario. They take about 45 s each, so they run outside CI (make
# unit-infra-faults). Entries: name, file, (original, replacement) pairs, scenario, checks. An
# edit with three fields names its own file.
RTL_FAULTS = [
    # Both gates must go, since the handshake alone keeps the request low while its requester
    # is in reset (Capture and Doppler pre-compensation, Planted faults).
    ("request_in_reset", "capture/capture_side.sv",
     [("assign pattern_request = ack_request & ~supervisor_reset_request;", "assign pattern_request = ack_request;"),
      ("common/handshake_4phase.sv", "assign ack_side_reset = ack_reset | requester_in_reset;",
       "assign ack_side_reset = ack_reset;")],
     "traffic", ["PATTERN_DOWN"]),
    ("command_without_request", "capture/capture_side.sv",
     [("assign pattern_on = pattern_on_dsp & pattern_request;", "assign pattern_on = pattern_on_dsp;")],
     "traffic", ["PATTERN_ON"]),
    ("sent_ignored", "capture/capture_side.sv",
     [(".ack_ready(pattern_sent & pattern_request)", ".ack_ready(1'b0)")], "centred", ["PATTERN_FALL", "NOT_LOCKED"]),
    ("lock_without_off_word", "capture/capture_training.sv",
     [("REQUEST_OFF: begin\n          pattern_start <= 1'b1;", "REQUEST_OFF: begin\n          pattern_start <= 1'b0;"),
      ("PATTERN_OFF: begin\n          if (pattern_done) begin", "PATTERN_OFF: begin\n          if (1'b1) begin")],
     "centred", ["LOCK_MODE"]),
    ("output_in_reset", "capture/doppler_mixer.sv",
     [("assign out_valid = valid_pipe[STAGES-1] & ~reset;", "assign out_valid = valid_pipe[STAGES-1];"),
      ("capture/capture_side.sv", "assign mixed_valid_beam = mixed_valid & ~datapath_reset;",
       "assign mixed_valid_beam = mixed_valid;")],
     "traffic", ["RESET_OUTPUT"]),
    ("first_without_valid", "capture/doppler_mixer.sv",
     [("assign out_valid = valid_pipe[STAGES-1] & ~reset;",
       "assign out_valid = valid_pipe[STAGES-1] & ~reset & ~first_pipe[STAGES-1];")], "centred", ["FIRST_VALID"]),
    ("result_while_unlocked", "capture/capture_side.sv",
     [("assign chosen_tap = supervisor_up ? chosen_tap_dsp : '0;", "assign chosen_tap = chosen_tap_dsp;")],
     "centred", ["RESULT_UNLOCKED"]),
    ("tap_rule", "capture/capture_training.sv",
     [(">= 8'd127) chosen_tap <= 7'd0;", ">= 8'd250) chosen_tap <= 7'd0;")], "centred", ["TAP"]),
    ("edge_midpoint", "capture/capture_training.sv",
     [("assign edge_tap = 7'((8'(low_tap[pair]) + 8'(high_tap)) >> 1);",
       "assign edge_tap = 7'((8'(low_tap[pair]) + 8'(high_tap)) >> 2);")], "centred", ["EDGES"]),
    ("attempts_start_at_one", "capture/capture_training.sv", [("attempts <= '0;", "attempts <= 8'd1;")],
     "centred", ["ATTEMPTS"]),
    ("frame_ok_low", "capture/capture_side.sv",
     [("assign frame_ok = frame_ok_dsp & ~supervisor_reset_request;", "assign frame_ok = 1'b0;")],
     "centred", ["STATUS"]),
    ("window_count", "capture/capture_supervisor.sv", [("window_count <= delta;", "window_count <= delta + 12'd8;")],
     "centred", ["CLOCK_COUNT"]),
    ("frame_loss_limit", "capture/capture_training.sv",
     [("parameter int FRAME_LOSS_LIMIT = 4", "parameter int FRAME_LOSS_LIMIT = 400")], "traffic", ["FRAME_LOSS"]),
    ("clock_loss_unseen", "capture/capture_supervisor.sv",
     [("clock_ok <= (window_count >= COUNT_LOW) && (window_count <= COUNT_HIGH) && good_window;",
       "clock_ok <= 1'b1;")],
     "traffic", ["CLOCK_LOSS"]),
    ("loss_on_capture_reset", "capture/capture_supervisor.sv", [("lock_lost <= !hold;", "lock_lost <= 1'b1;")],
     "traffic", ["LOCK_LOST", "LOCK_LOSSES"]),
    ("clear_ignored", "capture/capture_supervisor.sv",
     [("else if (lock_losses_clear) lock_losses <= {15'd0, lock_lost};",
       "else if (1'b0) lock_losses <= {15'd0, lock_lost};")], "traffic", ["LOCK_CLEAR"]),
    ("capture_reset_ignored", "capture/capture_side.sv",
     [("assign cap_reset_in = capture_reset | supervisor_reset_request;",
       "assign cap_reset_in = supervisor_reset_request;"), (".hold(capture_hold),", ".hold(1'b0),")],
     "traffic", ["CAPTURE_RESET"]),
    ("datapath_reset_takes_lock", "capture/capture_side.sv",
     [(".reset(monitor_resets[1]),", ".reset(monitor_resets[1] | datapath_resets[1]),")], "traffic",
     ["DATAPATH_RESET"]),
    ("overflow_hidden", "capture/capture_side.sv",
     [("assign overflow = overflow_dsp & ~supervisor_reset_request;", "assign overflow = 1'b0;")],
     "traffic", ["OVERFLOW"]),
    ("monitor_reset_ignored", "capture/capture_side.sv", [(".reset(monitor_resets[1]),", ".reset(1'b0),")],
     "traffic", ["MONITOR_RESET"]),
    ("frame_errors_start_at_one", "capture/capture_training.sv", [("frame_errors <= '0;", "frame_errors <= 16'd1;")],
     "traffic", ["FRAME_ERRORS"]),
    ("check_ignores_pattern", "capture/capture_training.sv",
     [("if (!frame_good || {second_bits[11:0], first_bits[11:0]} != pattern) begin", "if (!frame_good) begin")],
     "spread", ["SPREAD_LOCKED"]),
    ("failed_check_keeps_pattern", "capture/capture_training.sv",
     [("pattern_on <= 1'b1;\n            state <= REQUEST_ON;\n          end else if (count == COUNT_WIDTH'(CHECK_CYCLES - 1))",
       "pattern_on <= 1'b1;\n            state <= SWEEP_LOAD;\n          end else if (count == COUNT_WIDTH'(CHECK_CYCLES - 1))")],
     "spread", ["RETRAIN"]),
]


def bench_checks(output):
    return set(re.findall(r"^(\w+): \d+ errors$", output, re.M))


@pytest.mark.faults
@pytest.mark.parametrize("name, file_name, edits, scenario, checks", RTL_FAULTS, ids=[fault[0] for fault in RTL_FAULTS])
def test_planted_fault_is_caught(name, file_name, edits, scenario, checks):
    directory = BUILD / "faults" / name
    rtl = directory / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(REPO / "rtl", rtl)
    for edit in edits:
        edited, original, replacement = edit if len(edit) == 3 else (file_name, *edit)
        path = rtl / edited
        text = path.read_text()
        assert text.count(original) == 1, f"{edited} no longer holds {original!r}"
        path.write_text(text.replace(original, replacement))
    faulty = build(directory / "verilator", rtl)
    returncode, output = simulate(faulty, scenario, directory / "logs")
    assert "PASS" not in output.splitlines(), output[-3000:]
    assert set(checks) <= bench_checks(output), f"expected {checks}\n" + output[-3000:]


def test_bench_input_errors(binary):
    """A missing schedule file and an unwritable log folder are errors, not silent passes."""
    returncode, output = simulate(binary, "centred", BUILD / "bad_inputs", "+schedule=/nonexistent/schedule.txt",
                                  "+slot_cycles=64")
    assert "SCHEDULE" in bench_checks(output), output[-2000:]
    returncode, output = simulate(binary, "centred", BUILD / "bad_inputs", "+log_directory=/nonexistent")
    assert "LOG" in bench_checks(output), output[-2000:]


def test_every_bench_check_has_a_planted_fault():
    text = (REPO / "tb" / "unit" / "capture" / "capture_tb.sv").read_text()
    checks = set(re.findall(r'error\("(\w+)"', text))
    planted = {check for fault in RTL_FAULTS for check in fault[4]} | {"SCHEDULE", "LOG"}
    assert checks and checks <= planted, f"no fault shows {sorted(checks - planted)}"


def test_sample_function_matches_scalar_form():
    block = samples(1, 0, 12345, 64)
    assert all(tuple(block[k]) == sample_value(1, 0, 12345 + k) for k in range(64))


def test_schedule_is_current():
    sys.path.insert(0, str(SCHEDULE.parent))
    from make_schedule import schedule_text
    assert SCHEDULE.read_text() == schedule_text(), "run tests/cases/unit/capture/make_schedule.py"
