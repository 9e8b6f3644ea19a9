#!/usr/bin/env python3
"""Top-level testbench runs: build once, run scenarios side by side, check every frame."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))

VERILATOR = "/usr/local/bin/verilator"
# another build folder, binary or RTL tree can stand in, for example a snapshot under build
BUILD = REPO / os.environ.get("TOP_BUILD", "build/top")
BINARY = Path(os.environ.get("TOP_BINARY", BUILD / "obj" / "Vtb_top"))
RTL = Path(os.environ.get("TOP_RTL", REPO / "rtl"))
# extra plusargs for every run, for example to select a fault planted in a copied RTL tree
PLUSARGS = os.environ.get("TOP_PLUSARGS", "").split()

TB_SOURCES = ["xcvr_model.sv", "oscillator_model.sv", "sram_model.sv", "phy_model.sv",
              "payload_model.sv", "tb_probes.sv", "tb_top.sv"]
TB_HEADERS = ["tb_registers.svh", "tb_probe_paths.svh"]
SIM_MODELS = ["ecp5_prims.sv", "DP16KD.sv", "MULT18X18D.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-O3", "--x-assign", "fast",
                   "--x-initial", "fast", "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
                   "-Wno-INITIALDLY", "-Wno-ZERODLY"]

CAPTURE_PERIOD_PS = 1e6 / 61.44
DSP_PERIOD_PS = 1e6 / 122.88
DEADLINE_PS = 2_000_000_000
LLR_BITS_PER_CANDIDATE = 1584 * 4

# The first sample of a slot is at the pins between the timer's boundary plus
# 2 x SAMPLE_OFFSET capture cycles and three capture cycles and a dsp cycle
# later (Receiver interface, Transceiver LVDS format). The timer's boundary
# follows the strobe pin by the synchronizer and the in-place window, up to
# eight dsp cycles, and 5 ns each side cover the model's clock shift and the
# input delays.
ANCHOR_WINDOW_PS = (-5000, 3 * CAPTURE_PERIOD_PS + 9 * DSP_PERIOD_PS + 5000)

# A boundary falls between two samples and the model's clock offset and shift
# move the pins by a fraction of one, so a tag may land a sample either way.
ANCHOR_TOLERANCE_SAMPLES = 2

# Training starts within 25 us of the end of a frame or clock outage and takes
# at most 39,500 capture cycles and two SPI words, 0.7 ms at 30.72 MS/s in all
RELOCK_SAMPLES = 21_504

# Detections against the scenario's links: delay in samples, offset in Hz (half an offset bin)
DETECTED_DELAY_SAMPLES = 0.5
DETECTED_OFFSET_HZ = 250


def rtl_sources():
    packages = [RTL / "common" / "cetara_pkg.sv"]
    packages += sorted(p for p in RTL.glob("*/*_pkg.sv") if p not in packages)
    others = sorted(p for p in RTL.glob("*/*.sv") if p not in packages)
    return packages + others


def sources():
    return (rtl_sources() + [REPO / "tb" / "sim_models" / name for name in SIM_MODELS]
            + [REPO / "tb" / "top" / name for name in TB_SOURCES]
            + sorted((REPO / "tb" / "assertions").glob("*.sv")))


def build(jobs=2, force=False):
    """Verilate the receiver with its testbench; returns the binary or raises."""
    top = RTL / "top" / "cetara_top.sv"
    if not top.exists():
        raise RuntimeError(f"{top} does not exist")
    inputs = sources() + [REPO / "tb" / "top" / name for name in TB_HEADERS]
    inputs += list(RTL.glob("*/*.svh"))
    for path in inputs:
        if not path.exists():
            raise RuntimeError(f"{path} does not exist")
    if not force and BINARY.exists() and BINARY.stat().st_mtime > max(p.stat().st_mtime for p in inputs):
        return BINARY
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [VERILATOR, *VERILATOR_FLAGS, "--top-module", "tb_top", "-j", str(jobs), "-Mdir", str(BINARY.parent),
               f"-I{RTL / 'top'}", f"-I{RTL / 'common'}", f"-I{REPO / 'tb' / 'top'}",
               *[str(p) for p in sources()]]
    started = time.time()
    done = subprocess.run(command, capture_output=True, text=True, cwd=REPO,
                          env=dict(os.environ, PATH="/usr/local/bin:" + os.environ.get("PATH", "")))
    (BUILD / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not BINARY.exists():
        errors = [line for line in done.stderr.splitlines() if "rror" in line and "Command Failed" not in line]
        raise RuntimeError(f"Verilator build failed, see {BUILD / 'build.log'}:\n" + "\n".join(errors[-20:]))
    print(f"built {BINARY} in {time.time() - started:.0f} s")
    return BINARY


# ---------------------------------------------------------------------------
# First pass: the testbench configuration from the scenario and the model's files

def read_timing(folder):
    timing = {}
    for line in (folder / "timing.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        timing[key] = value.strip()
    return timing


def sram_address(slot_count, beam, symbol, subcarrier):
    from cetara import sram
    return sram.address(slot_count, beam, symbol, subcarrier)


def lap_mask():
    """Check and data bits that turn a stored word into a valid word of the other lap."""
    from cetara import sram
    return sram.LAP_CODEWORD


def sram_faults(scenario, first_slot_count):
    """(side, address, mask, slot_count, beam, bits) of every planted SRAM fault."""
    items = list(scenario.get("tb", {}).get("sram_faults", []))
    for sweep in scenario.get("tb", {}).get("sram_bit_sweep", []):
        for bit in range(int(sweep["first_bit"]), int(sweep["last_bit"]) + 1):
            items.append(dict(slot=sweep["slot"], beam=sweep["beam"], symbol=bit % 11,
                              subcarrier=72 * int(sweep["sequence"]) + (7 * bit) % 72, bits=[bit]))
    faults = []
    for item in items:
        slot_count = first_slot_count + int(item["slot"])
        beam = int(item["beam"])
        if item.get("lap"):
            mask = lap_mask()
        else:
            mask = 0
            for bit in item["bits"]:
                mask |= 1 << int(bit)
        address = sram_address(slot_count, beam % 2, int(item["symbol"]), int(item["subcarrier"]))
        faults.append(("ab"[beam // 2], address, mask, slot_count, beam))
    return faults


def expand(scenario):
    """The scenario with the links that its tb.load asks for added to every beam and slot.

    A loaded beam carries all eight sequences in each slot, spread over the
    delay window, the offset bins and the drift steps.
    """
    load = scenario.get("tb", {}).get("load")
    if not load:
        return scenario
    scenario = json.loads(json.dumps(scenario))
    for side, description in enumerate(scenario["transceivers"]):
        for position, beam in enumerate(description.setdefault("beams", [{}, {}])):
            number = 2 * side + position
            links = beam.setdefault("links", [])
            for slot in load.get("slots", range(int(scenario["slots"]))):
                turn = 4 * slot + number
                for sequence in range(8):
                    links.append({"sequence": sequence, "slot": slot,
                                  "snr_db": float(load.get("snr_db", 12.0)) + sequence % 3,
                                  "delay": round(1.0 + 3.9 * sequence + 0.37 * (turn % 5), 2),
                                  "offset": float((370 * sequence + 130 * turn) % 2400 - 1200),
                                  "drift": float(((sequence + turn) % 5 - 2) * 40000),
                                  "phase": round(0.7 * sequence + 0.3 * turn, 2)})
    return scenario


def write_configuration(scenario_path, folder):
    from cetara import stimulus
    scenario = expand(json.loads(Path(scenario_path).read_text()))
    expanded = folder / "scenario.json"
    expanded.write_text(json.dumps(scenario, indent=1) + "\n")
    stimulus.write(expanded, folder)
    timing = read_timing(folder)
    tb = scenario.get("tb", {})
    first = int(timing["first_slot_count"])
    lines = [f"first_slot_count {first}", f"slots {timing['slots']}",
             f"first_boundary {timing['first_boundary']}",
             f"tail_slots {int(tb.get('tail_slots', 5))}",
             "destination " + timing["destination"].replace(":", ""),
             "source " + timing["source"].replace(":", "")]
    if "sclk_mhz" in tb:
        lines.append(f"sclk_mhz {float(tb['sclk_mhz'])}")
    if "strobe_control" in tb:
        lines.append(f"strobe_control {int(tb['strobe_control'])}")
    if "phy_ppm" in tb:
        lines.append(f"phy_ppm {float(tb['phy_ppm'])}")

    for side, letter in enumerate("ab"):
        description = scenario.get("transceivers", [{}, {}])[side]
        settings = tb.get("transceivers", [{}, {}])[side]
        lines.append(f"xcvr {letter} ppm {float(description.get('clock_ppm', 0.0))}")
        if "drift" in settings:
            raise ValueError("a transceiver's clock drift is its clock_drift, which the model follows too")
        lines.append(f"xcvr {letter} drift {float(description.get('clock_drift', 0.0))}")
        lines.append(f"xcvr {letter} shift {float(settings.get('clock_shift', 2.0))}")
        for pair, skew in enumerate(settings.get("skew", [])):
            lines.append(f"xcvr {letter} skew {pair} {float(skew)}")
        kinds = settings.get("outage_kind", [])
        for number, (start, stop) in enumerate(description.get("outages", [])):
            # an outage of kind "none" is only declared to the model, for a cut that a reset makes
            kind = kinds[number] if number < len(kinds) else "frame"
            if kind not in ("frame", "clock", "none"):
                raise ValueError(f"outage kind {kind!r}")
            if kind != "none":
                lines.append(f"xcvr {letter} outage {int(start)} {int(stop)} {1 if kind == 'clock' else 0}")
        lines.append(f"sample_offset {letter} {int(tb.get('sample_offset', [0, 0])[side])}")

    # parameter sets, split at each commit, with the slot they take effect at
    writes = [line.split() for line in (folder / "registers.hex").read_text().splitlines() if line.strip()]
    group = []
    for address, data in writes:
        group.append((address, data))
        if int(address, 16) == stimulus.SET_COMMIT:
            effective = next(int(d, 16) for a, d in group if int(a, 16) == stimulus.SET_SLOT)
            lines += [f"set {effective} {a} {d}" for a, d in group]
            group = []
    if group:
        raise ValueError("registers.hex ends without a commit")

    for side, address, mask, _, _ in sram_faults(scenario, first):
        lines.append(f"sram_arm {side} {address} {mask:x}")
    for item in tb.get("register_checks", []):
        if item[0] == "write":
            # an optional fourth item repeats the write
            lines += [f"regwrite {item[1]} {item[2]}"] * (int(item[3]) if len(item) > 3 else 1)
        elif item[0] == "sram_loop":
            lines.append(f"regloop {item[1]} {float(item[2])}")
        else:
            lines.append(f"regcheck {item[1]} {item[2]} {item[3]}")
    if tb.get("registers_only"):
        lines.append("registers_only")
    if "realign" in scenario:
        lines.append(f"realign {int(scenario['realign']['slot'])} {float(scenario['realign']['delay_ns'])}")
    for item in tb.get("strobes", []):
        lines.append(f"strobe {int(item['slot'])} {int(item.get('shift', 0))}")
    for item in tb.get("events", []):
        lines.append(f"event {int(item['slot'])} {int(item.get('sample', 0))} {item['command']}")
    (folder / "tb.cfg").write_text("\n".join(lines) + "\n")
    return scenario, timing


# ---------------------------------------------------------------------------
# Checks on what the testbench recorded

def read_results(folder):
    results = {"boundary": {}, "occupancy": {}, "register": {}}
    path = folder / "tb_results.txt"
    if not path.exists():
        raise RuntimeError("the testbench wrote no tb_results.txt")
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "boundary":
            results["boundary"][int(words[1])] = int(words[2])
        elif words[0] == "occupancy":
            results["occupancy"][int(words[1])] = [int(w) for w in words[2:]]
        elif words[0] == "occupancy_end":
            results["occupancy_end"] = [int(w) for w in words[1:]]
        elif words[0] == "register":
            results["register"][words[1]] = int(words[3], 16)
        else:
            results[words[0]] = words[1:]
    return results


def read_anchors(folder, restart=None):
    """Tags by side and slot count, with a count after a restart moved back as in check_frames."""
    anchors = {}
    path = folder / "anchors.txt"
    if not path.exists():
        raise RuntimeError("the testbench wrote no anchors.txt")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 10 or words[0] != "anchor":
            raise RuntimeError(f"anchors.txt: cannot parse {line!r}")
        side, slot_count, anchor, brk, number, index, pin, write, latency = words[1:]
        count = int(slot_count)
        if restart and int(pin) >= restart[0]:
            count = (count + restart[1]) & 0xFFFF_FFFF
        if (side, count) in anchors:
            raise RuntimeError(f"anchors.txt: two tags of slot {count} on side {side}")
        anchors[(side, count)] = dict(anchor=int(anchor), brk=int(brk), number=int(number),
                                                index=int(index), pin=int(pin), write=int(write),
                                                latency=int(latency))
    return anchors


def read_recorded(folder):
    """Frames as the PHY model wrote them: bytes, start and end in ps, and its notes."""
    recorded = []
    for number, line in enumerate((folder / "frames_raw.hex").read_text().splitlines(), 1):
        text, _, comment = line.partition("#")
        match = re.match(r"\s*start_ps (\d+) end_ps (\d+)(.*)", comment)
        if not text.strip() or not match:
            raise RuntimeError(f"frames_raw.hex line {number} does not parse")
        recorded.append(dict(data=bytes.fromhex(text.strip()), start=int(match.group(1)),
                             end=int(match.group(2)), notes=match.group(3).strip(), line=number))
    return recorded


class Slots:
    """Slot boundary times from the testbench, extended at the slot period."""

    def __init__(self, boundaries):
        if len(boundaries) < 2:
            raise RuntimeError("the testbench recorded fewer than two slot boundaries")
        self.known = boundaries
        counts = sorted(boundaries)
        self.first = counts[0]
        self.period = (boundaries[counts[-1]] - boundaries[counts[0]]) / (counts[-1] - counts[0])

    def start(self, count):
        return self.known.get(count, self.known[self.first] + (count - self.first) * self.period)


def check_frames(scenario, timing, recorded, slots, anchors, restart=None):
    """Form, order, deadline and anchor checks; returns (problems, per-beam slots, metrics).

    After a restart (its time in ps and the slots that the count lost), a
    summary's slot count is moved back to the count of the scenario's slot.
    """
    from cetara import frames
    problems = []
    first = int(timing["first_slot_count"])
    last = first + int(timing["slots"]) - 1
    destination = frames.mac_address(timing["destination"])
    source = frames.mac_address(timing["source"])
    per_beam = {beam: [] for beam in range(4)}

    # the PHY notes "cut" on a frame that ended while a transmit reset was written
    cut = [frame for frame in recorded if frame["notes"].split()[:1] == ["cut"]]
    wanted = int(scenario.get("tb", {}).get("expect", {}).get("cut_frames", 0))
    if len(cut) != wanted:
        problems.append(f"{len(cut)} frames cut short by a transmit reset, expected {wanted}")
    recorded = [frame for frame in recorded if frame not in cut]

    for frame in recorded:
        where = f"frame on line {frame['line']}"
        if frame["notes"]:
            problems.append(f"{where}: PHY reports {frame['notes']}")
        try:
            fields = frames.parse_frame(frame["data"])
        except ValueError as error:
            problems.append(f"{where}: {error}")
            continue
        if not fields["fcs_ok"]:
            problems.append(f"{where}: bad FCS")
        if fields["destination"] != destination or fields["source"] != source:
            problems.append(f"{where}: wrong addresses")
        if any(fields["padding"]):
            problems.append(f"{where}: padding is not zero")
        if not 0 <= fields["beam"] < 4:
            problems.append(f"{where}: beam {fields['beam']}")
            continue
        if restart and fields["type"] == frames.SUMMARY_TYPE and frame["end"] >= restart[0]:
            fields["slot_count"] = (fields["slot_count"] + restart[1]) & 0xFFFF_FFFF
        per_beam[fields["beam"]].append((frame, fields))

    # Order: per beam, slots in order, the candidates of a slot in sequence
    # order and then its summary. A summary that was dropped leaves its
    # candidates ahead of a later slot's summary, and they are set aside.
    beam_slots = {beam: [] for beam in range(4)}
    for beam, items in per_beam.items():
        pending = []
        previous = None
        closed = None
        for frame, fields in items:
            if fields["type"] == frames.CANDIDATE_TYPE:
                if closed is not None and (fields["slot_number"] - closed) & 0xFFFF_FFFF >= 0x8000_0000 \
                        or fields["slot_number"] == closed:
                    problems.append(f"beam {beam}: candidate of slot number {fields['slot_number']} after the "
                                    f"summary of slot number {closed}")
                if pending:
                    before = pending[-1][1]
                    step = (fields["slot_number"] - before["slot_number"]) & 0xFFFF_FFFF
                    if step >= 0x8000_0000 or (step == 0 and fields["sequence"] <= before["sequence"]):
                        problems.append(f"beam {beam}: candidate {fields['sequence']} of slot number "
                                        f"{fields['slot_number']} after candidate {before['sequence']} of slot "
                                        f"number {before['slot_number']}")
                pending.append((frame, fields))
                continue
            count = fields["slot_count"]
            if previous is not None and ((count - previous) & 0xFFFF_FFFF >= 0x8000_0000 or count == previous):
                problems.append(f"beam {beam}: summary of slot {count} after slot {previous}")
            own = [(f, c) for f, c in pending if c["slot_number"] == fields["slot_number"]]
            for _, candidate in pending:
                step = (fields["slot_number"] - candidate["slot_number"]) & 0xFFFF_FFFF
                if step >= 0x8000_0000:
                    problems.append(f"beam {beam}: candidate of slot number {candidate['slot_number']} "
                                    f"before the summary of slot number {fields['slot_number']}")
            beam_slots[beam].append(dict(count=count, summary=fields, frame=frame, candidates=own))
            pending = []
            previous = count
            closed = fields["slot_number"]
        for frame, fields in pending:
            if frame["end"] < slots.start(last + 1) + DEADLINE_PS:
                problems.append(f"beam {beam}: candidate frame on line {frame['line']} without a summary")

    # deadline: the last byte before the end of the slot plus 2 ms
    for beam, items in beam_slots.items():
        for item in items:
            limit = slots.start(item["count"] + 1) + DEADLINE_PS
            for frame, _ in item["candidates"] + [(item["frame"], item["summary"])]:
                if frame["end"] > limit:
                    problems.append(f"beam {beam} slot {item['count']}: frame on line {frame['line']} ends "
                                    f"{(frame['end'] - limit) / 1e6:.3f} us after its deadline")

    # anchors: the summary carries the tagger's anchor, whose first sample was at
    # the pins within the window after the slot boundary
    for beam, items in beam_slots.items():
        side = "ab"[beam // 2]
        offset = int(scenario.get("tb", {}).get("sample_offset", [0, 0])[beam // 2])
        for item in items:
            probe = anchors.get((side, item["count"]))
            if probe is None:
                problems.append(f"beam {beam} slot {item['count']}: no tag seen at the capture FIFO")
                continue
            if probe["anchor"] != item["summary"]["anchor"]:
                problems.append(f"beam {beam} slot {item['count']}: summary anchor {item['summary']['anchor']}, "
                                f"tagged {probe['anchor']}")
            late = probe["pin"] - slots.start(item["count"]) - 2 * offset * CAPTURE_PERIOD_PS
            if not ANCHOR_WINDOW_PS[0] <= late <= ANCHOR_WINDOW_PS[1]:
                problems.append(f"beam {beam} slot {item['count']}: first sample at the pins {late / 1000:.1f} ns "
                                f"after the boundary")
            if probe["brk"] and not item["summary"]["flags"] & 8:
                problems.append(f"beam {beam} slot {item['count']}: first slot after a break not flagged resumed")

    # a grid SRAM reset loses the written symbols of the slot in progress, so
    # its summaries must count missing elements wherever there are candidates
    for side, numbers in scenario.get("tb", {}).get("expect", {}).get("missing_elements", {}).items():
        for beam in ("ab".index(side) * 2, "ab".index(side) * 2 + 1):
            for item in beam_slots[beam]:
                detected = item["summary"]["candidates"] or item["candidates"]
                if item["count"] - first in numbers and detected and not item["summary"]["missing"]:
                    problems.append(f"beam {beam} slot {item['count']}: no missing elements after a grid SRAM reset")
            found = {item["count"] - first for item in beam_slots[beam]}
            for number in numbers:
                if number not in found:
                    problems.append(f"beam {beam}: no summary of slot {first + number} to show missing elements")

    # A complete slot is summarised on both beams of its side, not cut short,
    # with candidates, none of which has an erased element, and none missing.
    # It may be flagged lock lost only where the scenario expects that.
    expect = scenario.get("tb", {}).get("expect", {})
    lock_lost = side_slots(expect.get("lock_lost_slots", []))
    for side, numbers in side_slots(expect.get("complete_slots", [])).items():
        for beam in ("ab".index(side) * 2, "ab".index(side) * 2 + 1):
            counts = {item["count"] - first: item for item in beam_slots[beam]}
            for number in sorted(numbers):
                item = counts.get(number)
                if item is None:
                    problems.append(f"beam {beam}: no summary of slot {first + number}, which must be complete")
                    continue
                summary = item["summary"]
                where = f"beam {beam} slot {first + number}"
                if summary["flags"] & (1 if number in lock_lost[side] else 3):
                    problems.append(f"{where}: flags {summary['flags']}, expected complete")
                if not item["candidates"]:
                    problems.append(f"{where}: no candidate frame to show the slot complete")
                erased = [fields["erased"] for _, fields in item["candidates"] if fields["erased"]]
                if erased:
                    problems.append(f"{where}: {len(erased)} of {len(item['candidates'])} candidates with erased "
                                    f"elements ({max(erased)} at most)")
                if summary["missing"]:
                    problems.append(f"{where}: summary counts {summary['missing']} missing elements")

    # a slot in progress at a lock loss is summarised on both beams of its side
    # with the lock-lost flag, which its candidate frames carry as well
    for side, numbers in lock_lost.items():
        for beam in ("ab".index(side) * 2, "ab".index(side) * 2 + 1):
            counts = {item["count"] - first: item for item in beam_slots[beam]}
            for number in sorted(numbers):
                item = counts.get(number)
                if item is None:
                    problems.append(f"beam {beam}: no summary of slot {first + number}, which must be lock lost")
                    continue
                where = f"beam {beam} slot {first + number}"
                if not item["summary"]["flags"] & 2:
                    problems.append(f"{where}: flags {item['summary']['flags']}, expected lock lost")
                unflagged = [fields["sequence"] for _, fields in item["candidates"] if not fields["flags"] & 2]
                if unflagged:
                    problems.append(f"{where}: candidates {unflagged} not flagged lock lost")

    # a cut slot is summarised on both beams of its side with the cut-short flag
    for side, numbers in side_slots(expect.get("cut_slots", [])).items():
        for beam in ("ab".index(side) * 2, "ab".index(side) * 2 + 1):
            counts = {item["count"] - first: item for item in beam_slots[beam]}
            for number in sorted(numbers):
                item = counts.get(number)
                if item is None:
                    problems.append(f"beam {beam}: no summary of slot {first + number}, which must be cut short")
                elif not item["summary"]["flags"] & 1:
                    problems.append(f"beam {beam} slot {first + number}: flags {item['summary']['flags']}, "
                                    f"expected cut short")

    # coverage: every beam reports every slot of the scenario, apart from gaps
    # that follow a slot cut short
    allowed = scenario.get("tb", {}).get("expect", {}).get("absent_slots", {})
    for beam, items in beam_slots.items():
        counts = {item["count"]: item for item in items}
        for count in range(first, last + 1):
            if count in counts:
                continue
            if count - first in allowed.get("ab"[beam // 2], []):
                continue
            problems.append(f"beam {beam}: no summary for slot {count}")
    return problems, beam_slots


def model_check(scenario_path, scenario, timing, beam_slots, anchors, folder):
    """Second pass on the frames of the scenario's slots, with file-index anchors.

    When every slot that a capture tagged has its summary, the model's own
    check (cetara.stimulus check) runs on frames.hex. Otherwise the model still
    has to run through the slots whose frames were lost, to keep its NCO and
    grid SRAM in step, and the slots are compared here one by one with the
    model's matching rule.
    """
    from cetara import stimulus
    first = int(timing["first_slot_count"])
    last = first + int(timing["slots"]) - 1
    expect = scenario.get("tb", {}).get("expect", {})
    skipped = side_slots(expect.get("unchecked_slots", []))
    unprocessed = side_slots(expect.get("unprocessed_slots", []))

    recorded = {}
    for beam, items in beam_slots.items():
        for item in items:
            if first <= item["count"] <= last:
                recorded[(beam, item["count"])] = item
    work = []
    for (side, count), probe in anchors.items():
        if first <= count <= last and count - first not in unprocessed[side]:
            for beam in ("ab".index(side) * 2, "ab".index(side) * 2 + 1):
                work.append((count, beam, probe, recorded.get((beam, count))))
    work.sort(key=lambda entry: (entry[0], entry[1]))

    lines = []
    for count, beam, probe, item in work:
        if item is None or count - first in skipped["ab"[beam // 2]]:
            continue
        lines += [frame["data"].hex() for frame, _ in item["candidates"]]
        lines.append(with_index(item, probe["index"]).hex())
    path = folder / "frames.hex"
    path.write_text("\n".join(lines) + ("\n" if lines else ""))

    # the planted faults stay in the model for this scenario only, because a
    # worker process goes on to other scenarios
    faults = sram_faults(scenario, first)
    original = stimulus.Scenario.receiver
    if faults:
        patch_faults(stimulus, faults)
    try:
        if all(item is not None for _, _, _, item in work) and not any(skipped.values()):
            problems = stimulus.check(scenario_path, path)
            return excused(problems, stimulus.load(scenario_path), scenario), len(lines)
        if scenario.get("restart_slot") is not None:
            return ["slots without summaries around a restart cannot be checked slot by slot"], len(lines)
        return slot_by_slot(scenario_path, work, first, skipped), len(lines)
    finally:
        stimulus.Scenario.receiver = original


def relocking(model, scenario, side, slot):
    """True for a slot that starts while its side may still be training after a frame or clock outage."""
    kinds = scenario.get("tb", {}).get("transceivers", [{}, {}])[side].get("outage_kind", [])
    start = model.boundaries(side)[slot]
    for number, (first, last) in enumerate(model.transceivers[side].get("outages", [])):
        kind = kinds[number] if number < len(kinds) else "frame"
        if kind != "none" and int(first) <= start < int(last) + RELOCK_SAMPLES:
            return True
    return False


def excused(problems, model, scenario):
    """The model check's problems less the missing summaries of slots that started during relock.

    The model's own check excuses only the slot after the one an outage hits,
    but a lock loss late in a slot keeps the capture training past the next
    two boundaries. Such a slot is excused where the scenario lets it be absent.
    """
    first = model.first_slot_count
    absent = side_slots(scenario.get("tb", {}).get("expect", {}).get("absent_slots", {}))
    kept = []
    for problem in problems:
        match = re.fullmatch(r"beam (\d) slot (\d+): no summary frame", problem)
        if match:
            side = int(match.group(1)) // 2
            slot = int(match.group(2)) - first
            if slot in absent["ab"[side]] and 0 <= slot < model.slots and relocking(model, scenario, side, slot):
                continue
        kept.append(problem)
    return kept


def restarted(scenario, results):
    """(time in ps, slots the count lost) of a core PLL lock loss, or None; raises on a mismatch."""
    line = results.get("restart")
    if (line is None) != (scenario.get("restart_slot") is None):
        raise RuntimeError("the scenario's restart_slot and the testbench's restart disagree")
    return (int(line[0]), int(line[1])) if line else None


def side_slots(value):
    """Scenario slots per side, from a list that holds for both sides or from a per-side object."""
    if isinstance(value, dict):
        unknown = set(value) - {"a", "b"}
        if unknown:
            raise ValueError(f"slot lists for unknown sides {sorted(unknown)}")
        return {side: set(value.get(side, [])) for side in "ab"}
    return {side: set(value) for side in "ab"}


def with_index(item, index):
    """A summary frame with its anchor field holding the stream file index, FCS recomputed."""
    from cetara import frames
    data = item["frame"]["data"]
    body = data[:24] + index.to_bytes(4, "big") + data[28:-4]
    return body + frames.fcs(body)


def slot_by_slot(scenario_path, work, first, skipped):
    from cetara import frames, stimulus
    from cetara import profile as pf
    scenario = stimulus.load(scenario_path)
    captures = [stimulus.beam_capture(scenario, beam) for beam in range(4)]
    receiver = scenario.receiver()
    spacing = {beam: [dict(slot_count=count, anchor=probe["index"]) for count, b, probe, item in work
                      if b == beam and item is not None] for beam in range(4)}
    problems = stimulus.check_anchors(scenario, spacing)
    following = {(beam, count): probe for count, beam, probe, _ in work}
    for count, beam, probe, item in work:
        side = scenario.transceivers[beam // 2]
        anchor = probe["index"]
        stop = anchor + pf.SLOT_SAMPLES
        # as in the model's own check, the mixer runs on up to the next slot's first sample
        after = following.get((beam, count + 1))
        if after is not None and not after["brk"]:
            stop = after["index"]
        end = stimulus.cut_at(side, anchor, after["index"] if after is not None else None)
        cut = end is not None
        if cut:
            stop = end
        strobe_fault = bool(item["summary"]["flags"] & 4) if item else False
        result = receiver.slot(beam, count, captures[beam].samples[anchor:stop], anchor=anchor,
                               strobe_fault=strobe_fault, realigned=not cut and scenario.realigned(count),
                               lock_lost=cut)
        if item is None or count - first in skipped["ab"[beam // 2]]:
            continue
        want = result.payloads()
        dropped = item["summary"]["dropped"]
        want[-1] = frames.with_dropped(want[-1], dropped)
        got = [fields["payload"] for _, fields in item["candidates"]]
        got.append(frames.parse_frame(with_index(item, anchor))["payload"])
        mismatch = stimulus.match_slot(got, want, dropped_allowed=dropped)
        if mismatch:
            problems.append(f"beam {beam} slot {count} (anchor {anchor}): {mismatch}")
    return problems


def patch_faults(stimulus, faults):
    """Make the model's receiver store the planted SRAM faults with the words they hit."""
    from cetara.receiver import Receiver

    class FaultyReceiver(Receiver):
        def slot(self, beam, slot_count, samples, **options):
            self.current = (beam, slot_count)
            return super().slot(beam, slot_count, samples, **options)

        def read_candidate(self, memory, slot_count, port, sequence):
            beam = self.current[0]
            for _, address, mask, count, fault_beam in faults:
                if (count, fault_beam) == (slot_count, beam) and (address, mask) not in self.applied:
                    for bit in range(36):
                        if mask >> bit & 1:
                            memory.flip(address, bit)
                    self.applied.add((address, mask))
            return Receiver.read_candidate(memory, slot_count, port, sequence)

    def receiver(self):
        made = FaultyReceiver(self.schedule)
        made.applied = set()
        return made

    stimulus.Scenario.receiver = receiver


def metrics(timing, beam_slots, slots, results):
    """LLR rate on the wire, worst slot latency and occupancy over the scenario's slots."""
    first = int(timing["first_slot_count"])
    last = first + int(timing["slots"]) - 1
    candidates = 0
    worst = 0
    for items in beam_slots.values():
        for item in items:
            if first <= item["count"] <= last:
                candidates += len(item["candidates"])
                end = max(frame["end"] for frame, _ in item["candidates"] + [(item["frame"], None)])
                worst = max(worst, end - slots.start(item["count"] + 1))
    seconds = (last - first + 1) * 0.5e-3
    # a slot's work runs into the next one, so the windows are the slots after
    # each of the scenario's slots, the last one cut at the end of the run
    occupancy = results["occupancy"]
    equalizer = [0.0] * 4
    pilot = [0.0, 0.0]
    engine = [0.0, 0.0]
    for count in range(first + 1, last + 2):
        after = occupancy.get(count + 1, results.get("occupancy_end"))
        if count in occupancy and after is not None:
            before = occupancy[count]
            loop = after[0] - before[0]
            dsp = after[5] - before[5]
            for beam in range(4):
                equalizer[beam] = max(equalizer[beam], (after[1 + beam] - before[1 + beam]) / max(loop, 1))
            for side in range(2):
                pilot[side] = max(pilot[side], (after[6 + side] - before[6 + side]) * 1024 / max(dsp, 1))
                engine[side] = max(engine[side], (after[8 + side] - before[8 + side]) / max(loop, 1))
    return dict(llr_rate=candidates * LLR_BITS_PER_CANDIDATE / seconds, candidates=candidates,
                worst_latency_us=worst / 1e6, equalizer=equalizer, pilot=pilot, engine=engine)


def check_registers(scenario, results):
    problems = []
    for name, (mask, value) in scenario.get("tb", {}).get("expect", {}).get("registers", {}).items():
        got = results["register"].get(name)
        if got is None:
            problems.append(f"register {name} not read")
        elif got & int(mask, 16) != int(value, 16):
            problems.append(f"register {name} is {got:08x}, expected {value} under mask {mask}")
    return problems


def check_counts(scenario, results, recorded):
    """Every timed register check ran, and the PHY's count of cut frames agrees with the recording."""
    problems = []
    events = scenario.get("tb", {}).get("events", [])
    wanted = sum(1 for item in events if item["command"].split()[0] == "check")
    ran = results.get("event_checks")
    if ran is None or int(ran[0]) != wanted:
        problems.append(f"{ran[0] if ran else 'no'} timed register checks ran, the scenario has {wanted}")
    cut = results.get("phy_cut")
    if cut is None or int(cut[0]) != sum(1 for frame in recorded if frame["notes"].split()[:1] == ["cut"]):
        problems.append(f"the PHY counted {cut[0] if cut else 'no'} cut frames, the recording differs")
    return problems


def check_stream_positions(model, scenario, anchors, slots):
    """Each tagged sample sits in the stream where its pin time says, counted from the model's slot boundary.

    The model puts slot k's boundary at stream position boundaries[k]. The
    testbench plays that position at the pins SAMPLE_OFFSET samples after the
    slot timer's boundary, so the tagged sample's file index must follow from
    its pin time to within the sample that the boundary falls in.
    """
    problems = []
    first = model.first_slot_count
    offsets = scenario.get("tb", {}).get("sample_offset", [0, 0])
    for (side, count), probe in sorted(anchors.items()):
        number = "ab".index(side)
        positions = model.boundaries(number)
        slot = count - first
        if not 0 <= slot < len(positions) - 1:
            continue
        late = probe["pin"] - slots.start(count) - 2 * int(offsets[number]) * CAPTURE_PERIOD_PS
        expected = positions[slot] + late / (2 * CAPTURE_PERIOD_PS)
        if abs(probe["index"] - expected) >= ANCHOR_TOLERANCE_SAMPLES:
            problems.append(f"side {side} slot {count}: tagged stream sample {probe['index']}, "
                            f"expected {expected:.1f} from its pin time")
    return problems


def doppler_hz(model, count, beam):
    """NCO frequency of a beam at the first sample of a slot, in Hz, with its ramp since the set took effect."""
    from cetara import nco
    effective = max((slot for slot, _ in model.schedule if slot <= count), default=0)
    params = model.set_in_force(count).beams[beam]
    value = nco.advance(params.doppler_frequency, params.doppler_ramp, count - effective)
    return value * 30.72e6 / 2 ** nco.FREQUENCY_WIDTH


def check_detections(model, scenario, beam_slots, anchors):
    """Every link of the scenario's slots is found, with its delay and its offset less the beam's Doppler.

    The reported delay counts from the tagged sample, so a link's delay moves
    by the tag's distance from the model's slot boundary, and it is clipped to
    the field's range. The offset estimate is the bin times OFFSET_STEP plus
    the residual field.
    """
    problems = []
    first = model.first_slot_count
    for beam, items in beam_slots.items():
        side = beam // 2
        links = scenario["transceivers"][side]["beams"][beam % 2].get("links", [])
        positions = model.boundaries(side)
        for item in items:
            slot = item["count"] - first
            probe = anchors.get(("ab"[side], item["count"]))
            if not 0 <= slot < model.slots or probe is None:
                continue
            where = f"beam {beam} slot {item['count']}"
            wanted = {int(link["sequence"]): link for link in links if int(link.get("slot", 0)) == slot}
            found = {fields["sequence"]: fields for _, fields in item["candidates"]}
            for sequence in sorted(set(found) - set(wanted)):
                problems.append(f"{where}: sequence {sequence} detected without a link")
            step = model.set_in_force(item["count"]).beams[beam].offset_step
            shift = probe["index"] - positions[slot]
            for sequence, link in sorted(wanted.items()):
                fields = found.get(sequence)
                if fields is None:
                    problems.append(f"{where}: sequence {sequence} not detected")
                    continue
                delay = min(max(float(link.get("delay", 0.0)) - shift, 0.0), 8191 / 256)
                if abs(fields["delay"] / 256 - delay) > DETECTED_DELAY_SAMPLES:
                    problems.append(f"{where}: sequence {sequence} at delay {fields['delay'] / 256:.2f}, "
                                    f"expected {delay:.2f}")
                residual = float(link.get("offset", 0.0)) - doppler_hz(model, item["count"], beam)
                estimate = fields["offset_bin"] * step + fields["frequency_offset"]
                if abs(estimate - residual) > DETECTED_OFFSET_HZ:
                    problems.append(f"{where}: sequence {sequence} at {estimate} Hz after the Doppler mixer, "
                                    f"expected {residual:.0f}")
    return problems


# ---------------------------------------------------------------------------

class Finished(Exception):
    """A run whose checks are all done before the frame checks."""


def run_scenario(scenario_path, limit_seconds=1800, limit_ms=None, simulate=True):
    scenario_path = Path(scenario_path)
    name = scenario_path.stem
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    report = [f"scenario {name}"]
    problems = []
    started = time.time()
    outcome = dict(name=name, passed=False, seconds=0.0, simulated_ms=0.0, report=folder / "report.txt")
    try:
        if simulate:
            scenario, timing = write_configuration(scenario_path, folder)
            command = [str(BINARY), f"+run={folder}", *PLUSARGS]
            if limit_ms is not None:
                command.append(f"+limit_ms={limit_ms}")
            with open(folder / "simulation.log", "w") as log:
                done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO, timeout=limit_seconds)
            if done.returncode != 0:
                problems.append(f"simulation exited with {done.returncode}")
        else:
            scenario = json.loads((folder / "scenario.json").read_text())
            timing = read_timing(folder)
        text = (folder / "simulation.log").read_text(errors="replace")
        outcome["sim_seconds"] = time.time() - started
        if not re.search(r"^TB DONE errors 0 ", text, re.M):
            problems.append("the testbench did not finish cleanly")
        problems += [line for line in text.splitlines() if "ERROR" in line][:50]

        results = read_results(folder)
        if "end_ps" in results:
            outcome["simulated_ms"] = int(results["end_ps"][0]) / 1e9
        if scenario.get("tb", {}).get("registers_only"):
            checked = int(results.get("register_checks", ["0"])[0])
            report.append(f"register checks {checked}")
            if checked != sum(1 for item in scenario["tb"].get("register_checks", []) if item[0] == "read"):
                problems.append("not every register check ran")
            raise Finished
        slots = Slots(results["boundary"])
        restart = restarted(scenario, results)
        anchors = read_anchors(folder, restart)
        recorded = read_recorded(folder)
        found, beam_slots = check_frames(scenario, timing, recorded, slots, anchors, restart)
        problems += found
        problems += check_registers(scenario, results)
        problems += check_counts(scenario, results, recorded)
        from cetara import stimulus
        model = stimulus.load(folder / "scenario.json")
        problems += check_stream_positions(model, scenario, anchors, slots)
        if scenario.get("tb", {}).get("expect", {}).get("detected"):
            problems += check_detections(model, scenario, beam_slots, anchors)
        figures = metrics(timing, beam_slots, slots, results)
        outcome["metrics"] = figures
        report.append(f"frames recorded {len(recorded)}, candidates in the scenario's slots {figures['candidates']}")
        report.append(f"LLR rate on the wire {figures['llr_rate'] / 1e6:.1f} Mb/s")
        report.append(f"worst slot latency {figures['worst_latency_us']:.1f} us after the slot end")
        report.append("equalizer occupancy " + " ".join(f"{x:.1%}" for x in figures["equalizer"])
                      + ", estimate engines " + " ".join(f"{x:.1%}" for x in figures["engine"]))
        report.append("pilot transform occupancy " + " ".join(f"{x:.1%}" for x in figures["pilot"]))

        found, checked = model_check(folder / "scenario.json", scenario, timing, beam_slots, anchors, folder)
        report.append(f"model check: {checked} frames, {len(found)} problems")
        problems += found
    except Finished:
        pass
    except subprocess.TimeoutExpired:
        problems.append(f"simulation ran past {limit_seconds} s")
    except Exception as error:  # a crash of the harness or the model is a failure
        problems.append(f"{type(error).__name__}: {error}")

    outcome["seconds"] = time.time() - started
    outcome["passed"] = not problems
    report += [f"problem: {p}" for p in problems]
    report.append(f"{'PASS' if not problems else 'FAIL'} in {outcome['seconds']:.0f} s, "
                  f"{outcome['simulated_ms']:.2f} ms simulated")
    outcome["report"].write_text("\n".join(report) + "\n")
    outcome["problems"] = problems
    return outcome


# Scenarios that fail on a receiver issue listed in the README's known issues, as
# name: (pattern, reason). Such a run is an expected failure only while every
# problem it reports matches the pattern, so any other problem still fails it.
# The failure is strict: a listed scenario that passes fails until its entry goes.
KNOWN = {}


def known_issue(outcome):
    """The known issue that explains every problem of a failed run, or None."""
    if outcome["passed"] or outcome["name"] not in KNOWN:
        return None
    pattern, reason = KNOWN[outcome["name"]]
    if all(re.search(pattern, problem) for problem in outcome["problems"]):
        return reason
    return None


def unexpected_pass(outcome):
    """True for a run that passed while KNOWN lists it as failing."""
    return outcome["passed"] and outcome["name"] in KNOWN


def suite(name):
    """Scenario files of a suite, longest first: each names its own in tb.suite, "ci" when it does not."""
    chosen = []
    for path in sorted((REPO / "tests" / "cases" / "top").glob("*.json")):
        data = json.loads(path.read_text())
        if name == "all" or data.get("tb", {}).get("suite", "ci") == name:
            chosen.append((-int(data["slots"]), path))
    return [path for _, path in sorted(chosen)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="*", help="scenario files, instead of a suite")
    parser.add_argument("--suite", default="ci", choices=["ci", "full", "all"])
    parser.add_argument("--jobs", type=int, default=4, help="scenarios run side by side")
    parser.add_argument("--build-jobs", type=int, default=2)
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--check-only", action="store_true",
                        help="check the recordings already in the build folder, without building or simulating")
    parser.add_argument("--limit-seconds", type=int, default=1800)
    parser.add_argument("--limit-ms", type=float, default=None, help="simulated time limit per run")
    args = parser.parse_args(argv)

    try:
        if not args.check_only:
            build(args.build_jobs)
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1
    if args.build_only:
        return 0

    scenarios = [Path(s) for s in args.scenarios] or suite(args.suite)
    if not scenarios:
        print("FAIL: no scenarios")
        return 1
    started = time.time()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run_scenario, scenarios, [args.limit_seconds] * len(scenarios),
                                 [args.limit_ms] * len(scenarios), [not args.check_only] * len(scenarios)))
    failed = expected = 0
    for outcome in outcomes:
        print((REPO / outcome["report"]).read_text().rstrip())
        reason = known_issue(outcome)
        if reason:
            print(f"expected failure: {reason}")
            expected += 1
        elif unexpected_pass(outcome):
            print(f"unexpected pass: {outcome['name']} is listed in KNOWN")
            failed += 1
        elif not outcome["passed"]:
            failed += 1
        print()
    passed = len(outcomes) - failed - expected
    print(f"{passed} passed, {expected} expected failures, {failed} failed, {time.time() - started:.0f} s wall time")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
