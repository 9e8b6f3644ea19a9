"""Equalizer (rtl/loop/equalizer.sv) against cetara.equalizer, record for record.

The scenarios are JSON files in tests/cases/unit/equalizer. Each names slots with
synthetic candidates (a single path with known delay, offset and drift, or random
field values) and the bench's traffic settings. The model writes the descriptors
and grid elements, the bench plays them through the unit, and every candidate and
summary record must equal the model's payload byte for byte.

Each check was seen to fail on a planted fault or a bad input, see
test_planted_fault_is_caught and the tests after it.
"""
import json
import math
import re
from dataclasses import asdict

import numpy as np
import pytest

from cetara import equalizer, frames, profile
from cetara.combiner import Descriptor
from cetara.fixed import sat
from cetara.params import BeamParams, SlotBundle

import dsp_bench
from dsp_bench import REPO

UNIT = "equalizer"
BUILD = dsp_bench.BUILD / UNIT
CASES = REPO / "tests" / "cases" / "unit" / UNIT
BENCH_FILES = ["tb/unit/equalizer/equalizer_tb.sv", "tb/assertions/equalizer_buffer_assertions.sv"]
PATTERNS = ["rtl/loop/*.sv", "rtl/common/reset_fanout.sv"]
NOISE_RMS = 48.0
STATUS = {"ok": 0, "corrected": 1, "uncorrectable": 2, "missing": 3}

# Unit document, Timing and load: loop cycles
DOCUMENT_PHASES = {"fit": 430, "first_pass": 936, "scale_and_record": 265 + 821, "candidate": 2450}
DOCUMENT_RECURRENCE = 14
DOCUMENT_SLOT = 19700
SLOT_CYCLES = 38400
# Sizes and margins, Loads: two passes of 792 elements and 11 symbol bubbles of 12 cycles
BUDGET_BUBBLE = 12
BUDGET_CANDIDATE = 2 * 792 + 11 * BUDGET_BUBBLE


# Synthetic candidates

def seconds(time):
    return time * equalizer.SYMBOL_SAMPLES / profile.SAMPLE_RATE


def channel(subcarriers, time, delay, offset, drift, amplitude, phase):
    k = np.asarray(subcarriers) - 288
    t = seconds(time)
    rotation = 2 * np.pi * (offset * t + drift * t * t / 2)
    return amplitude * np.exp(1j * (phase + rotation - 2 * np.pi * k * delay / 1024))


def pairs(values):
    values = np.asarray(values)
    return np.stack([values.real, values.imag], axis=-1).round().astype(np.int64)


def noise(rng, shape, rms):
    return rms / math.sqrt(2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def statuses(rng, rules):
    status = np.zeros((11, 72), dtype=np.int64)
    for rule in rules:
        code = STATUS[rule["status"]]
        if "symbols" in rule:
            status[rule["symbols"], :] = code
        else:
            status[rng.random((11, 72)) < rule["fraction"]] = code
    return status.reshape(-1)


def path_candidate(rng, bundle, spec):
    """Descriptor and elements of one terminal on a single path, as the combiner would see it."""
    params = bundle.params
    sequence, delay = spec["sequence"], spec["delay"]
    offset, drift = spec.get("offset", 0.0), spec.get("drift", 0.0)
    phase = spec.get("phase", 0.4)
    amplitude = spec.get("amplitude", NOISE_RMS * 10 ** (spec.get("snr_db", 20.0) / 20))
    rms = spec.get("noise_rms", NOISE_RMS)
    offset_bin = spec.get("offset_bin", int(np.clip(round(offset / params.offset_step), -4, 3)))
    drift_index = spec.get("drift_index", int(np.clip(round(drift / 1000 / params.drift_step), -2, 2)))
    peak = spec.get("peak_bin", int(round(delay)))

    # pilot delay values around the peak and the winning hypothesis's sum
    subcarriers = np.arange(576)
    kernel = np.exp(2j * np.pi * np.outer(subcarriers - 288, [peak - 1, peak, peak + 1]) / 1024)
    combined = np.zeros(3, dtype=complex)
    pilot = np.zeros((3, 3, 2), dtype=np.int64)
    for p, time in enumerate(equalizer.PILOT_TIMES):
        x = profile.pilot_values(sequence, p)
        y = channel(subcarriers, time, delay, offset, drift, amplitude, phase) * x + noise(rng, 576, rms)
        values = (np.round(y.real) + 1j * np.round(y.imag)) * np.conj(x) @ kernel / 4
        pilot[p] = sat(pairs(values), 18)
        t = seconds(time)
        combined += values * np.exp(-2j * np.pi * (offset_bin * params.offset_step * t
                                                   + drift_index * params.drift_step * 1000 * t * t / 2))
    combined = sat(pairs(combined), 20)

    # QPSK data on the candidate's subcarriers
    bits = rng.integers(0, 2, profile.CANDIDATE_BITS)
    symbols = ((1 - 2.0 * bits[0::2]) + 1j * (1 - 2.0 * bits[1::2])) / math.sqrt(2)
    elements = np.zeros((profile.CANDIDATE_ELEMENTS, 2), dtype=np.int64)
    for d, time in enumerate(equalizer.DATA_TIMES):
        y = channel(profile.candidate_subcarriers(sequence), time, delay, offset, drift, amplitude, phase)
        y = y * symbols[72 * d:72 * d + 72] + noise(rng, 72, rms)
        elements[72 * d:72 * d + 72] = sat(pairs(y), 14)

    descriptor = Descriptor(sequence=sequence, peak_bin=peak, offset_bin=offset_bin, drift_index=drift_index,
                            pilot=pilot, combined=combined,
                            metric=int(combined[1, 0] ** 2 + combined[1, 1] ** 2),
                            floor=spec.get("floor", int(3 * 984 * 576 * rms ** 2 / 16)), bundle=bundle)
    return descriptor, elements


def random_candidate(rng, bundle, spec):
    """Field values drawn over their whole ranges, for the arithmetic's corners."""
    def draw(width, shape=None):
        bits = int(rng.integers(1, width + 1))
        return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=shape)

    sequence = spec.get("sequence", int(rng.integers(0, 8)))
    descriptor = Descriptor(
        sequence=sequence, peak_bin=spec.get("peak_bin", int(rng.integers(33, 71))),
        offset_bin=int(rng.integers(-4, 4)), drift_index=int(rng.integers(-2, 3)),
        pilot=np.stack([draw(18, (3, 3)), draw(18, (3, 3))], axis=-1).astype(np.int64),
        combined=np.stack([draw(20, 3), draw(20, 3)], axis=-1).astype(np.int64),
        metric=int(rng.integers(0, 1 << 40)), floor=int(rng.choice([0, 1, int(rng.integers(0, 1 << 48))])),
        bundle=bundle)
    elements = np.stack([draw(14, 792), draw(14, 792)], axis=-1).astype(np.int64)
    return descriptor, elements


def zero_candidate(rng, bundle, spec):
    descriptor = Descriptor(sequence=spec.get("sequence", 0), peak_bin=spec.get("peak_bin", 33), bundle=bundle)
    return descriptor, np.zeros((profile.CANDIDATE_ELEMENTS, 2), dtype=np.int64)


def random_params(rng):
    return BeamParams(offset_step=int(rng.choice([0, 65535, int(rng.integers(0, 65536))])),
                      drift_step=int(rng.choice([0, 65535, int(rng.integers(0, 65536))])),
                      offset_bins=int(rng.choice([7, 8])), threshold=int(rng.integers(0, 65536)),
                      loop_gain_phase=int(rng.integers(0, 16)), loop_gain_frequency=int(rng.integers(0, 16)),
                      llr_offset=int(rng.choice([-128, 127, int(rng.integers(-128, 128))])))


# Scenario to stimulus and expected records

def build_scenario(scenario):
    """Descriptors in link order with their elements and status, from a scenario dictionary."""
    rng = np.random.default_rng(scenario.get("seed", 1))
    items = []
    for slot in scenario["slots"]:
        params = random_params(rng) if slot.get("params") == "random" else BeamParams(**slot.get("params", {}))
        bundle = SlotBundle(beam=slot.get("beam", 0), slot_count=slot["slot_count"] & 0xFFFF_FFFF,
                            anchor=slot.get("anchor", 0), params=params, slot_offset=slot.get("slot_offset", 0),
                            flags=slot.get("flags", 0))
        candidates = list(slot.get("candidates", []))
        candidates += [{"kind": "random"}] * slot.get("random_candidates", 0)
        for spec in candidates:
            make = {"path": path_candidate, "random": random_candidate, "zero": zero_candidate}[
                spec.get("kind", "path")]
            descriptor, elements = make(rng, bundle, spec)
            if spec.get("kind") == "random" and "erase" not in spec:
                status = rng.choice(4, size=792, p=[0.85, 0.07, 0.04, 0.04])
            else:
                status = statuses(rng, spec.get("erase", []))
            items.append((descriptor, elements, status))
        end = Descriptor(end_of_slot=True, candidates=slot.get("candidates_field", len(candidates)),
                         floor=slot.get("floor", int(rng.integers(0, 1 << 48))), bundle=bundle)
        items.append((end, None, None))
    return items


def expected_records(items, restarts=()):
    """Payload bytes per descriptor; a loop reset before descriptor j clears the summary's totals."""
    records, since_summary = [], []
    for j, (descriptor, elements, status) in enumerate(items):
        if j in restarts:
            since_summary = []
        if descriptor.end_of_slot:
            fields = asdict(equalizer.summary(descriptor, since_summary))
            records.append((1, descriptor.bundle.slot_count, frames.summary_payload(**fields)))
            since_summary = []
        else:
            report, llrs = equalizer.equalize(descriptor, elements, status, descriptor.bundle)
            records.append((0, descriptor.bundle.slot_count, frames.candidate_payload(report, llrs)))
            since_summary.append(report)
    return records


def write_stimulus(items, directory, resets=()):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "descriptors.hex", "w") as out:
        for descriptor, _, _ in items:
            out.write(dsp_bench.pack_descriptor(descriptor) + "\n")
    with open(directory / "elements.hex", "w") as out:
        for descriptor, elements, status in items:
            if descriptor.end_of_slot:
                continue
            for (i, q), s in zip(elements, status):
                out.write(f"{(int(s) << 28) | ((int(i) & 0x3FFF) << 14) | (int(q) & 0x3FFF):08x}\n")
    with open(directory / "resets.txt", "w") as out:
        for descriptor, kind, after, cycles in resets:
            out.write(f"{descriptor} {dict(element=0, byte=1)[kind]} {after} {cycles}\n")


def cycle_limit(descriptors, bench):
    """Twice the cycles that the stalls and gaps of the settings should allow."""
    stall = bench.get("record_stall", 0) / 100 * (bench.get("record_stall_length", 1) + 1) / 2
    gap = (bench.get("element_gap", 0) + bench.get("read_stall", 0)) / 100
    per_descriptor = 3000 + 812 * (1 + stall) + 792 * (1 + 2 * gap) + bench.get("descriptor_gap", 0)
    return int(2 * descriptors * (per_descriptor + bench.get("close_lag", 0))) + 20000


def run_bench(binary, items, directory, bench=None, resets=(), closed_start=None, seed=1):
    bench = dict(bench or {})
    write_stimulus(items, directory, resets)
    first = items[0][0].bundle.slot_count
    if closed_start is None:
        closed_start = (first - 1) & 0xFFFF_FFFF
    plusargs = dict(descriptors="descriptors.hex", elements="elements.hex", resets="resets.txt",
                    records="records.txt", timing="timing.txt", seed=seed, closed_start=f"{closed_start:x}",
                    max_cycles=bench.pop("max_cycles", cycle_limit(len(items), bench)))
    plusargs.update(bench)
    for name in ("records.txt", "timing.txt"):
        (directory / name).unlink(missing_ok=True)
    returncode, output = dsp_bench.simulate(binary, plusargs, directory)
    (directory / "output.txt").write_text(output)
    return returncode, output


def read_records(directory):
    records = []
    path = directory / "records.txt"
    if not path.exists():
        pytest.fail(f"{path} was not written")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "RECORD":
            pytest.fail(f"unparsed record line: {line[:80]}")
        index, kind, slot, length, data = int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4]), \
            bytes.fromhex(fields[5])
        if length != len(data):
            pytest.fail(f"record {index} of {length} bytes, {len(data)} kept")
        records.append((index, kind, slot, data))
    return records


def read_timing(directory):
    timings, restarts = {}, []
    for line in (directory / "timing.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "TIMING":
            values = [int(v) for v in fields[1:]]
            timings[values[0]] = dict(end_of_slot=values[1], offer=values[2], first_element=values[3],
                                      last_element=values[4], first_byte=values[5], last_byte=values[6],
                                      ready=values[7], gaps=values[8:])
        elif fields[0] == "RESET":
            restarts.append(int(fields[1]))
        else:
            pytest.fail(f"unparsed timing line: {line[:80]}")
    return timings, restarts


HEADER_FIELDS = [("type", 1), ("beam", 1), ("slot_number", 4), ("sequence", 1), ("flags", 1), ("delay", 2),
                 ("offset_bin", 1), ("drift_index", 1), ("frequency_offset", 2), ("snr", 2), ("metric", 2),
                 ("erased", 2)]


def where(kind, offset):
    if kind == 1:
        return f"summary byte {offset}"
    position = 0
    for name, width in HEADER_FIELDS:
        if offset < position + width:
            return f"header field {name}"
        position += width
    return f"LLR byte of element {offset - position}"


def compare(records, expected):
    """Problems between recorded and expected records, one line each (empty when they match)."""
    problems = []
    seen = [r[0] for r in records]
    if seen != list(range(len(expected))):
        problems.append(f"records for descriptors {seen[:20]}, expected 0..{len(expected) - 1} once each")
    for index, kind, slot, data in records:
        if index >= len(expected):
            continue
        want_kind, want_slot, want = expected[index]
        if (kind, slot) != (want_kind, want_slot):
            problems.append(f"descriptor {index}: kind {kind} slot {slot:x}, expected {want_kind} {want_slot:x}")
        if data != want:
            if len(data) != len(want):
                problems.append(f"descriptor {index}: {len(data)} bytes, expected {len(want)}")
            differ = [k for k in range(min(len(data), len(want))) if data[k] != want[k]]
            if differ:
                problems.append(f"descriptor {index}: {len(differ)} bytes differ, first at {where(kind, differ[0])}:"
                                f" {data[differ[0]]:02x} for {want[differ[0]]:02x}")
    return problems


# Builds and scenario runs

@pytest.fixture(scope="module")
def binary():
    return dsp_bench.build("equalizer_tb", "equalizer_tb", BENCH_FILES, BUILD / "verilator", PATTERNS)


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        pytest.fail(f"{path} not found")
    return json.loads(path.read_text())


def check_case(binary, scenario, directory, bench=None, seed=1):
    items = build_scenario(scenario)
    resets = [tuple(r) for r in scenario.get("resets", [])]
    bench = scenario.get("bench", {}) if bench is None else bench
    returncode, output = run_bench(binary, items, directory, bench, resets, scenario.get("closed_start"), seed)
    assert dsp_bench.verdict(returncode, output), output[-4000:]
    _, restarts = read_timing(directory)
    assert len(restarts) == len(resets), f"{len(restarts)} resets of {len(resets)} planned"
    problems = compare(read_records(directory), expected_records(items, set(restarts)))
    assert not problems, "\n".join(problems[:20])
    return items


RECORD_CASES = ["corners", "erasures", "random_fields", "loop_reset"]


@pytest.mark.parametrize("case", RECORD_CASES)
def test_records(binary, case):
    """Every record of the scenario equals the model's payload."""
    check_case(binary, load_case(case), BUILD / case)


# Loop bubble (design review finding R12)

def cycle_counts(timings):
    """Loop cycles of each candidate, from the bench's handshake times."""
    counts = []
    for index in sorted(timings):
        t = timings[index]
        if t["end_of_slot"]:
            continue
        counts.append(dict(fit=t["first_element"] - t["offer"],
                           first_pass=t["last_element"] - t["first_element"] + DOCUMENT_RECURRENCE + 1,
                           scale_and_record=t["ready"] - t["last_element"] - DOCUMENT_RECURRENCE,
                           candidate=t["ready"] - t["offer"] + 1,
                           gaps=t["gaps"]))
    return counts


def timing_problems(timings):
    """Differences from the unit document's cycle counts (empty when they agree)."""
    problems = []
    counts = cycle_counts(timings)
    if len(counts) != 8:
        problems.append(f"{len(counts)} candidates timed, 8 expected")
    for n, count in enumerate(counts):
        if count["gaps"] != [DOCUMENT_RECURRENCE] * 10:
            problems.append(f"candidate {n}: symbol recurrences {count['gaps']}, {DOCUMENT_RECURRENCE} expected")
        for phase, figure in DOCUMENT_PHASES.items():
            tolerance = 0.05 if phase == "candidate" else 0.1
            if abs(count[phase] - figure) > tolerance * figure:
                problems.append(f"candidate {n}: {phase} {count[phase]} cycles, document {figure}")
    slot = max(t["ready"] for t in timings.values()) - min(t["offer"] for t in timings.values()) + 1
    if abs(slot - DOCUMENT_SLOT) > 0.05 * DOCUMENT_SLOT or slot >= SLOT_CYCLES:
        problems.append(f"slot of eight candidates {slot} cycles, document {DOCUMENT_SLOT}, limit {SLOT_CYCLES}")
    return problems


@pytest.fixture(scope="module")
def bubble_run(binary):
    scenario = load_case("loop_bubble")
    directory = BUILD / "loop_bubble"
    check_case(binary, scenario, directory)
    timings, _ = read_timing(directory)
    return timings


def test_loop_bubble(bubble_run):
    """R12: eight candidates with no stall, cycles per candidate and per symbol as documented."""
    counts = cycle_counts(bubble_run)
    for n, count in enumerate(counts):
        print(f"candidate {n}: " + ", ".join(f"{k} {v}" for k, v in count.items() if k != "gaps")
              + f", recurrences {sorted(set(count['gaps']))}")
    slot = max(t["ready"] for t in bubble_run.values()) - min(t["offer"] for t in bubble_run.values()) + 1
    print(f"slot of eight candidates: {slot} loop cycles, {100 * slot / SLOT_CYCLES:.1f}% of {SLOT_CYCLES}")
    problems = timing_problems(bubble_run)
    assert not problems, "\n".join(problems)


@pytest.mark.xfail(strict=True, reason="the loop update leaves 13 idle cycles between symbols and the "
                   "channel fit and scale run between the passes, so a candidate takes about 2,450 loop "
                   "cycles against the 1,716 of Sizes and margins")
def test_loop_budget(bubble_run):
    """R12 against the budget: 11 bubbles of 12 cycles and 1,716 cycles per candidate."""
    counts = cycle_counts(bubble_run)
    assert all(max(count["gaps"]) - 1 <= BUDGET_BUBBLE for count in counts)
    assert all(count["candidate"] <= BUDGET_CANDIDATE for count in counts)


# The checks on bad inputs

def test_timing_check_rejects_stalls(binary):
    """The cycle-count check fails when the returns have gaps (bad input for the R12 check)."""
    scenario = load_case("loop_bubble")
    directory = BUILD / "loop_bubble_stalled"
    check_case(binary, scenario, directory, bench=dict(element_gap=10, seed=3))
    timings, _ = read_timing(directory)
    assert timing_problems(timings)


def test_compare_rejects_bad_records(binary):
    """The record comparison reports a changed byte, a missing record and a swapped pair."""
    items = check_case(binary, load_case("corners"), BUILD / "corners_compare")
    records = read_records(BUILD / "corners_compare")
    expected = expected_records(items)
    index, kind, slot, data = records[0]
    changed = [(index, kind, slot, data[:30] + bytes([data[30] ^ 1]) + data[31:])] + records[1:]
    assert any("element 10" in p for p in compare(changed, expected))
    assert compare(records[:-1], expected)
    assert compare([records[1], records[0]] + records[2:], expected)
    flipped = list(expected)
    flipped[-1] = (flipped[-1][0], flipped[-1][1] + 1, flipped[-1][2])
    assert compare(records, flipped)


def test_bench_time_limit(binary):
    """A run cut off by the cycle limit reports TIMEOUT and no PASS."""
    scenario = load_case("corners")
    items = build_scenario(scenario)
    returncode, output = run_bench(binary, items, BUILD / "corners_timeout", dict(max_cycles=3000))
    assert "TIMEOUT" in dsp_bench.checks_reported(output)
    assert not dsp_bench.verdict(returncode, output)


# Planted faults: name, edits (file under rtl/, original, replacement), scenario, and the
# checks that must report it ("RECORDS" is the comparison with the model).
FAULTS = [
    ("peak_bin_clipped", [("loop/equalizer_estimate.sv", "delay <= {1'b0, peak_bin, 8'd0}",
                           "delay <= {1'b0, (peak_bin < 7'd36 ? 7'd36 : peak_bin), 8'd0}")],
     "corners", ["RECORDS"]),
    ("summary_totals_kept", [("loop/equalizer.sv", "slot_corrected <= saturating_add(slot_corrected, corrected);",
                              "slot_corrected <= slot_corrected;")], "erasures", ["RECORDS"]),
    ("read_before_close", [("loop/equalizer.sv", "reading && slot_closed && requested",
                            "reading && requested")], "corners", ["READ_EARLY"]),
    ("read_three_ahead", [("loop/equalizer.sv", "requested - accepted < 4'd2", "requested - accepted < 4'd3")],
     "corners", ["READ_AHEAD"]),
    ("read_wrong_subcarrier", [("loop/equalizer.sv", "{1'b0, descriptor.pilot_sequence, 6'd0} + ",
                                "{1'b0, descriptor.pilot_sequence, 6'd0} + 10'd1 + ")], "corners", ["READ_ORDER"]),
    ("record_valid_in_reset", [("loop/equalizer_output.sv", "assign record_valid = fifo_count != '0 && !reset;",
                                "assign record_valid = fifo_count != '0;"),
                               ("loop/equalizer_bank.sv", "assign record_valid = beam_record_valid & {BEAMS{!reset}};",
                                "assign record_valid = beam_record_valid;")], "loop_reset", ["RESET_PORT"]),
    ("record_first_late", [("loop/equalizer_output.sv", "tag_first <= {tag_first[STAGES-1:1], index == 10'd0};",
                            "tag_first <= {tag_first[STAGES-1:1], index == 10'd1};")],
     "corners", ["RECORD_FRAMING"]),
    ("record_slot_off_by_one", [("loop/equalizer.sv", "assign record_slot_count = bundle.slot_count;",
                               "assign record_slot_count = bundle.slot_count + 32'd1;")],
     "corners", ["RECORD_FIELDS"]),
    ("ready_before_record", [("loop/equalizer.sv", "assign descriptor_ready = state == FINISH && !reset;",
                              "assign descriptor_ready = (state == FINISH || start_summary) && !reset;")],
     "corners", ["DESCRIPTOR_READY", "RECORD_EXTRA"]),
    ("ten_symbols", [("loop/equalizer_track.sv", "          if (symbol == 4'd10) begin\n            done <= 1'b1;",
                      "          if (symbol == 4'd9) begin\n            done <= 1'b1;")],
     "corners", ["ELEMENT_COUNT"]),
]


@pytest.mark.faults
@pytest.mark.parametrize("name, edits, case, checks", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_planted_fault_is_caught(name, edits, case, checks):
    """Each bench check and the record comparison fail on a copy of the RTL with one fault."""
    directory = dsp_bench.planted_copy(name, UNIT, edits)
    faulty = dsp_bench.build("equalizer_tb", "equalizer_tb", BENCH_FILES, directory / "verilator", PATTERNS,
                             root=directory)
    scenario = load_case(case)
    items = build_scenario(scenario)
    resets = [tuple(r) for r in scenario.get("resets", [])]
    returncode, output = run_bench(faulty, items, directory / "run", scenario.get("bench", {}), resets,
                                   scenario.get("closed_start"))
    reported = dsp_bench.checks_reported(output)
    if (directory / "run" / "records.txt").exists() and (directory / "run" / "timing.txt").exists():
        _, restarts = read_timing(directory / "run")
        if compare(read_records(directory / "run"), expected_records(items, set(restarts))):
            reported.add("RECORDS")
    assert set(checks) <= reported, f"expected {checks}, reported {sorted(reported)}\n" + output[-3000:]


@pytest.mark.faults
def test_buffer_assertion_fires():
    """The buffer's no-collision assertion stops the bench when the first pass keeps its write enable
    on between elements with the address parked at row 0, which the second pass reads first."""
    edits = [("loop/equalizer_track.sv", "assign buffer_write = s5_valid;", "assign buffer_write = 1'b1;"),
             ("loop/equalizer_track.sv", "assign buffer_address = s5_address;",
              "assign buffer_address = s5_valid ? s5_address : 10'd0;")]
    directory = dsp_bench.planted_copy("buffer_written_in_second_pass", UNIT, edits)
    faulty = dsp_bench.build("equalizer_tb", "equalizer_tb", BENCH_FILES, directory / "verilator", PATTERNS,
                             root=directory)
    items = build_scenario(load_case("corners"))
    returncode, output = run_bench(faulty, items, directory / "run", {}, [], None)
    assert not dsp_bench.verdict(returncode, output), output[-3000:]
    assert "Assertion failed" in output and "no_used_read_of_written_row" in output, output[-3000:]


def test_every_check_has_a_planted_fault():
    """Every check that the bench can report is shown by a planted fault or a bad input."""
    text = (REPO / BENCH_FILES[0]).read_text()
    checks = set(re.findall(r'error\("(\w+)"', text))
    shown = {check for fault in FAULTS for check in fault[3]} | {"TIMEOUT"}
    assert checks and checks <= shown, f"no fault shows {sorted(checks - shown)}"


@pytest.mark.slow
@pytest.mark.parametrize("seed", range(1, 101))
def test_random_sweep(binary, seed):
    """Random field values, traffic and loop resets, two slots of six candidates each."""
    rng = np.random.default_rng(1000 + seed)
    scenario = dict(seed=seed, slots=[
        dict(slot_count=int(rng.integers(0, 1 << 32)), slot_offset=int(rng.integers(0, 1 << 32)),
             beam=int(rng.integers(0, 4)), anchor=int(rng.integers(0, 1 << 32)), flags=int(rng.integers(0, 16)),
             params="random", random_candidates=6) for _ in range(2)])
    scenario["slots"][1]["slot_count"] = (scenario["slots"][0]["slot_count"] + 1) & 0xFFFF_FFFF
    bench = dict(element_gap=int(rng.integers(0, 40)), read_stall=int(rng.integers(0, 40)),
                 record_stall=int(rng.integers(0, 20)), record_stall_length=int(rng.integers(1, 200)),
                 descriptor_gap=int(rng.integers(0, 5)), close_lag=int(rng.integers(0, 3000)),
                 return_depth=int(rng.choice([0, 72, 144])))
    resets = []
    for descriptor in sorted(rng.choice(14, size=int(rng.integers(0, 3)), replace=False)):
        if descriptor in (6, 13) or rng.random() < 0.5:
            resets.append([int(descriptor), "byte", int(rng.integers(0, 46 if descriptor in (6, 13) else 812)),
                           int(rng.integers(1, 20))])
        else:
            resets.append([int(descriptor), "element", int(rng.integers(0, 792)), int(rng.integers(1, 20))])
    scenario["resets"] = resets
    check_case(binary, scenario, BUILD / f"sweep_{seed}", bench=bench, seed=seed)
