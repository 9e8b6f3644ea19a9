"""RTL stimulus from a scenario file, and the model's half of the two-pass frame check."""
import argparse
import json
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from cetara import channel, frames, registers
from cetara import profile as pf
from cetara.params import BEAMS, ParameterSet
from cetara.receiver import BEAMS_PER_SIDE, Receiver

TRANSCEIVERS = ("a", "b")
BEAM_BASE = 0x080
BEAM_STRIDE = 16
SLOT_OFFSET = 0x0C0
SET_SLOT = 0x0C1
SET_COMMIT = 0x0C2
ANCHOR_TOLERANCE = 1


@dataclass
class Scenario:
    name: str
    slots: int
    first_slot_count: int
    seed: int
    noise_rms: float
    lead: int
    destination: str
    source: str
    transceivers: list            # per transceiver: sample_rate_ppm, clock_ppm, clock_drift, outages, beams
    schedule: list                # (effective slot count, ParameterSet)
    restart_slot: int = None      # slot in which the core PLL loses lock
    realign: dict = None          # slot that the timer ends early, and its length in ns

    def receiver(self):
        return Receiver(self.schedule)

    def set_in_force(self, slot_count):
        chosen = ParameterSet()
        for slot, pset in sorted(self.schedule, key=lambda entry: entry[0]):
            if slot <= slot_count:
                chosen = pset
        return chosen

    def boundaries(self, side):
        """Stream positions of the slot boundaries on one transceiver's clock, one past the last slot."""
        description = self.transceivers[side]
        ppm = float(description.get("clock_ppm", 0.0))
        positions = channel.boundary_positions(self.slots, self.lead, ppm, float(description.get("clock_drift", 0.0)))
        if self.realign is None:
            return positions

        # The count goes on by one at the early end, so every later slot
        # starts one stream slot sooner, as late as the strobe that moved.
        slot = int(self.realign["slot"])
        late = float(self.realign["delay_ns"]) * 1e-9 * pf.SAMPLE_RATE * (1 + ppm * 1e-6)
        moved = positions.copy()
        moved[slot + 1:] = positions[slot:-1] + late
        return moved

    def realigned(self, slot_count):
        """True for the slot that the slot timer ends early when it realigns."""
        return self.realign is not None and slot_count == self.first_slot_count + int(self.realign["slot"])


def load(path):
    path = Path(path)
    data = json.loads(path.read_text())
    schedule = []
    for entry in data.get("parameters", []):
        pset = ParameterSet(slot_offset=int(entry.get("slot_offset", 0)) & 0xFFFF_FFFF)
        for beam, changes in enumerate(entry.get("beams", [{}] * BEAMS)):
            pset = pset.beam(beam, **changes)
        schedule.append((int(entry["slot"]), pset))
    if len(schedule) > registers.QUEUE_DEPTH:
        raise ValueError(f"{path.name}: at most {registers.QUEUE_DEPTH} parameter sets can wait in the queue")

    transceivers = data.get("transceivers", [{}, {}])
    if len(transceivers) != len(TRANSCEIVERS):
        raise ValueError(f"{path.name}: a scenario describes both transceivers")
    for side, description in enumerate(transceivers):
        beams = description.get("beams", [{}, {}])
        if len(beams) != BEAMS_PER_SIDE:
            raise ValueError(f"{path.name}: transceiver {TRANSCEIVERS[side]} has two beams")

    restart_slot = data.get("restart_slot")
    if restart_slot is not None and not 0 < int(restart_slot) < int(data["slots"]):
        raise ValueError(f"{path.name}: restart_slot {restart_slot} is not inside the streams")
    realign = data.get("realign")
    if realign is not None:
        if not 0 <= int(realign["slot"]) < int(data["slots"]) - 1:
            raise ValueError(f"{path.name}: the realigned slot must be followed by another in the streams")
        if not 0 < float(realign["delay_ns"]) < 500_000:
            raise ValueError(f"{path.name}: a realigned slot lasts more than 0 and less than 500,000 ns")
        if restart_slot is not None:
            raise ValueError(f"{path.name}: a realigned slot and a restart cannot be combined")

    return Scenario(
        name=data.get("name", path.stem),
        slots=int(data["slots"]),
        first_slot_count=int(data.get("first_slot_count", 0)),
        seed=int(data.get("seed", 1)),
        noise_rms=float(data.get("noise_rms", channel.NOISE_RMS)),
        lead=int(data.get("lead", channel.LEAD)),
        destination=data.get("destination", "02:00:00:00:00:01"),
        source=data.get("source", "02:00:00:00:00:02"),
        transceivers=transceivers,
        schedule=schedule,
        restart_slot=None if restart_slot is None else int(restart_slot),
        realign=realign,
    )


def beam_capture(scenario, beam):
    """The 12-bit stream of one beam, from the scenario's links."""
    side = scenario.transceivers[beam // BEAMS_PER_SIDE]
    description = side["beams"][beam % BEAMS_PER_SIDE]
    links = []
    for item in description.get("links", []):
        item = dict(item)
        if "slot_number" not in item:
            count = scenario.first_slot_count + int(item.get("slot", 0))
            item["slot_number"] = (count + scenario.set_in_force(count).slot_offset) & 0xFFFF_FFFF
        links.append(channel.Link(**item))
    rng = np.random.default_rng([scenario.seed, beam])
    return channel.receive(links, slots=scenario.slots, noise_rms=scenario.noise_rms,
                           sample_rate_ppm=float(side.get("sample_rate_ppm", 0.0)),
                           rng=rng, lead=scenario.lead, clock_ppm=float(side.get("clock_ppm", 0.0)),
                           clock_drift=float(side.get("clock_drift", 0.0)))


def sample_lines(captures, beams):
    """One line per sample, beams alternating: beam, I and Q as 12-bit hex."""
    length = len(captures[0].samples)
    stacked = np.stack([c.samples for c in captures], axis=1) & 0xFFF
    lines = []
    for n in range(length):
        for position, beam in enumerate(beams):
            i, q = stacked[n, position]
            lines.append(f"{beam:x} {i:03x} {q:03x}")
    return lines


def register_writes(scenario):
    """(address, data) pairs that stage and commit every set of the schedule, in order."""
    writes = []
    for slot, pset in scenario.schedule:
        for beam, params in enumerate(pset.beams):
            base = BEAM_BASE + BEAM_STRIDE * beam
            frequency = params.doppler_frequency & ((1 << 48) - 1)
            writes += [
                (base + 0, frequency & 0xFFFF_FFFF),
                (base + 1, frequency >> 32),
                (base + 2, params.doppler_ramp & 0xFFFF_FFFF),
                (base + 3, params.offset_step & 0xFFFF),
                (base + 4, params.drift_step & 0xFFFF),
                (base + 5, params.threshold & 0xFFFF),
                (base + 6, (params.offset_bins & 0xF) | (int(params.enable) << 8)),
                (base + 7, (params.loop_gain_phase & 0xF) | ((params.loop_gain_frequency & 0xF) << 8)),
                (base + 8, params.llr_offset & 0xFF),
            ]
        writes += [(SLOT_OFFSET, pset.slot_offset), (SET_SLOT, slot & 0xFFFF_FFFF), (SET_COMMIT, 1)]
    return writes


def write(scenario_path, folder):
    scenario = load(scenario_path)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    captures = [beam_capture(scenario, beam) for beam in range(BEAMS)]

    for side, letter in enumerate(TRANSCEIVERS):
        beams = [BEAMS_PER_SIDE * side + k for k in range(BEAMS_PER_SIDE)]
        lines = sample_lines([captures[b] for b in beams], beams)
        (folder / f"transceiver_{letter}.hex").write_text("\n".join(lines) + "\n")

    registers = [f"{address:03x} {data:08x}" for address, data in register_writes(scenario)]
    (folder / "registers.hex").write_text("\n".join(registers) + ("\n" if registers else ""))

    timing = {
        "samples": len(captures[0].samples),
        "first_boundary": scenario.lead,
        "slots": scenario.slots,
        "first_slot_count": scenario.first_slot_count,
        "destination": scenario.destination,
        "source": scenario.source,
    }
    for side, letter in enumerate(TRANSCEIVERS):
        for number, (start, stop) in enumerate(scenario.transceivers[side].get("outages", [])):
            timing[f"outage_{letter}{number}"] = f"{int(start)} {int(stop)}"
    (folder / "timing.txt").write_text("".join(f"{key} {value}\n" for key, value in timing.items()))
    return folder


def read_frames(path):
    """Frames recorded by the testbench, one per line as hex bytes from destination to FCS."""
    out = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        try:
            out.append(bytes.fromhex(text))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}") from None
    return out


def outage_end(side, anchor):
    """First sample lost to an outage that starts at or after the anchor, or None."""
    starts = [int(start) for start, _ in side.get("outages", []) if int(start) >= anchor]
    return min(starts) if starts else None


def cut_at(side, anchor, following=None):
    """First sample of an outage that cuts the slot at ``anchor`` short, or None.

    A slot that ends first, at its full length or at the next slot's first
    sample (``following``, after a realigning strobe), is not cut by an
    outage that comes later.
    """
    end = outage_end(side, anchor)
    if end is None or end >= anchor + pf.SLOT_SAMPLES:
        return None
    if following is not None and anchor < following <= end:
        return None
    return end


def placed(scenario, summaries):
    """Epoch (0, or 1 after a restart) and stream slot of each summary, in the lists' order.

    Before a restart the slot count gives the stream slot. The register
    block's reset starts the count again, so after it the first slot of each
    beam is placed at the boundary nearest its anchor and the others follow
    by count.
    """
    out = {}
    for beam, items in summaries.items():
        positions = scenario.boundaries(beam // BEAMS_PER_SIDE)
        later = [s for s in items
                 if scenario.restart_slot is not None and s["anchor"] > positions[scenario.restart_slot]]
        base = min(later, key=lambda s: s["slot_count"]) if later else None
        if base is not None:
            base_slot = int(np.argmin(np.abs(positions - base["anchor"])))
        places = []
        for s in items:
            if any(s is item for item in later):
                places.append((1, base_slot + ((s["slot_count"] - base["slot_count"]) & 0xFFFF_FFFF)))
            else:
                places.append((0, (s["slot_count"] - scenario.first_slot_count) & 0xFFFF_FFFF))
        out[beam] = places
    return out


def restarted_receiver(scenario, summaries, places):
    """The receiver after a restart, with the set in force and the slot offset that the
    payload computer writes so that terminal slot numbers go on from before."""
    later = [(s["slot_count"], place[1]) for beam, items in summaries.items()
             for s, place in zip(items, places[beam]) if place[0] == 1]
    first_count, first_slot = min(later)
    shift = (scenario.first_slot_count + first_slot - first_count) & 0xFFFF_FFFF
    schedule = []
    for count in sorted({first_count} | {(slot - shift) & 0xFFFF_FFFF for slot, _ in scenario.schedule
                                         if slot > scenario.first_slot_count + first_slot}):
        pset = scenario.set_in_force((count + shift) & 0xFFFF_FFFF)
        schedule.append((count, replace(pset, slot_offset=(pset.slot_offset + shift) & 0xFFFF_FFFF)))
    return Receiver(schedule)


def required_slots(scenario, beam):
    """Slot counts that the RTL must report: all but those that meet an outage or follow one.

    The slot after an outage is excused as well, so that relock may take up to a slot.
    From a restart on, slots are numbered afresh and none is required here.
    """
    outages = scenario.transceivers[beam // BEAMS_PER_SIDE].get("outages", [])
    positions = scenario.boundaries(beam // BEAMS_PER_SIDE)

    def overlaps(slot):
        start = int(positions[slot]) - 1
        stop = int(positions[slot + 1]) + 1
        return any(int(first) <= stop and int(last) >= start for first, last in outages)

    last = scenario.slots if scenario.restart_slot is None else min(scenario.restart_slot, scenario.slots)
    return [scenario.first_slot_count + slot for slot in range(last)
            if not overlaps(slot) and not (slot > 0 and overlaps(slot - 1))]


def expected_frames(scenario, summaries):
    """Model frames per beam, computed from the anchors that the RTL's summaries report.

    ``summaries`` holds the parsed summary frames of one beam in arrival order.
    A slot the RTL cut short is cut at the outage that the scenario declares.
    The mixer takes every sample up to the next slot's first sample, so a slot
    followed by the next one in the same lock period is mixed up to that
    slot's anchor, which may be 15,360 samples away give or take a few.
    """
    captures = [beam_capture(scenario, beam) for beam in range(BEAMS)]
    summaries = {beam: summaries.get(beam, []) for beam in range(BEAMS)}
    places = placed(scenario, summaries)
    receivers = [scenario.receiver()]
    if any(place[0] for items in places.values() for place in items):
        receivers.append(restarted_receiver(scenario, summaries, places))
    expected = {beam: [] for beam in range(BEAMS)}
    anchors = {(place[0], beam, s["slot_count"]): s["anchor"]
               for beam in range(BEAMS) for s, place in zip(summaries[beam], places[beam])}

    # every beam's slots in slot order, interleaved like the hardware
    work = sorted((place[0], s["slot_count"], s["beam"], s)
                  for beam in range(BEAMS) for s, place in zip(summaries[beam], places[beam]))
    for epoch, slot_count, beam, summary in work:
        receiver = receivers[epoch]
        side = scenario.transceivers[beam // BEAMS_PER_SIDE]
        anchor = summary["anchor"]
        stop = anchor + pf.SLOT_SAMPLES
        following = anchors.get((epoch, beam, (slot_count + 1) & 0xFFFF_FFFF))
        end = cut_at(side, anchor, following)
        cut = end is not None
        if cut:
            stop = end
        elif following is not None and following > anchor:
            stop = following
        samples = captures[beam].samples[anchor:stop]
        strobe_fault = bool(summary["flags"] & 4)
        realigned = not cut and epoch == 0 and scenario.realigned(slot_count)
        result = receiver.slot(beam, slot_count, samples, anchor=anchor, strobe_fault=strobe_fault,
                               realigned=realigned, lock_lost=cut)
        payloads = result.payloads()
        payloads[-1] = frames.with_dropped(payloads[-1], summary["dropped"])
        expected[beam].append((slot_count, anchor, summary["dropped"], payloads))
    return expected


def check_anchors(scenario, summaries):
    """Anchor spacing per beam against the stream's slot boundaries.

    A boundary falls between two samples and the tag may come a sample late,
    so a spacing is allowed to differ from the boundaries' by less than
    ANCHOR_TOLERANCE + 1 samples.
    """
    problems = []
    places = placed(scenario, summaries)
    for beam, items in summaries.items():
        positions = scenario.boundaries(beam // BEAMS_PER_SIDE)
        for k, (before, after) in enumerate(zip(items, items[1:])):
            if places[beam][k][0] != places[beam][k + 1][0]:
                continue
            slots = (after["slot_count"] - before["slot_count"]) & 0xFFFF_FFFF
            spacing = after["anchor"] - before["anchor"]
            first = places[beam][k][1]
            last = first + slots
            if 0 <= first and last < len(positions):
                expected = positions[last] - positions[first]
            else:
                expected = pf.SLOT_SAMPLES * slots
            if abs(spacing - expected) >= ANCHOR_TOLERANCE + 1:
                problems.append(f"beam {beam}: anchors {before['anchor']} and {after['anchor']} for "
                                f"slots {before['slot_count']} and {after['slot_count']}")
    return problems


def check(scenario_path, frames_path):
    """Second pass: compare every recorded frame with the model's, bit for bit.

    Returns a list of problems, empty when the RTL matched.
    """
    scenario = load(scenario_path)
    recorded = read_frames(frames_path)
    problems = []
    per_beam = {beam: [] for beam in range(BEAMS)}
    summaries = {beam: [] for beam in range(BEAMS)}

    for index, frame in enumerate(recorded):
        try:
            fields = frames.parse_frame(frame)
        except ValueError as error:
            problems.append(f"frame {index}: {error}")
            continue
        if not fields["fcs_ok"]:
            problems.append(f"frame {index}: bad FCS")
        if fields["destination"] != frames.mac_address(scenario.destination) or \
                fields["source"] != frames.mac_address(scenario.source):
            problems.append(f"frame {index}: wrong addresses")
        if any(fields["padding"]):
            problems.append(f"frame {index}: padding is not zero")
        if fields["beam"] not in per_beam:
            problems.append(f"frame {index}: beam {fields['beam']} does not exist")
            continue
        per_beam[fields["beam"]].append((index, fields))
        if fields["type"] == frames.SUMMARY_TYPE:
            summaries[fields["beam"]].append(fields)

    if not recorded:
        problems.append("no frames recorded")
    problems += check_anchors(scenario, summaries)
    places = placed(scenario, summaries)
    for beam in range(BEAMS):
        reported = {s["slot_count"] for s, place in zip(summaries[beam], places[beam]) if place[0] == 0}
        for slot_count in required_slots(scenario, beam):
            if slot_count not in reported:
                problems.append(f"beam {beam} slot {slot_count}: no summary frame")
    expected = expected_frames(scenario, summaries)

    for beam in range(BEAMS):
        queue = list(per_beam[beam])
        for slot_count, anchor, dropped, payloads in expected[beam]:
            summary_at = next(k for k, (_, f) in enumerate(queue)
                              if f["type"] == frames.SUMMARY_TYPE and f["slot_count"] == slot_count)
            got = queue[:summary_at + 1]
            queue = queue[summary_at + 1:]
            matched = match_slot([f["payload"] for _, f in got], payloads, dropped_allowed=dropped)
            if matched:
                problems.append(f"beam {beam} slot {slot_count} (anchor {anchor}): {matched}")
        for index, fields in queue:
            problems.append(f"frame {index}: beam {beam} frame after its last summary")
    return problems


def match_slot(got, want, dropped_allowed=0):
    """Compare one slot's recorded payloads with the model's; '' when they agree."""
    if got == want:
        return ""
    # the framer may have dropped candidate frames, which the summary counts
    if got and got[-1] == want[-1] and 0 < len(want) - len(got) <= dropped_allowed:
        remaining = iter(want[:-1])
        if all(payload in remaining for payload in got[:-1]):
            return ""
    for k, (a, b) in enumerate(zip(got, want)):
        if a != b:
            first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
            return f"frame {k} of the slot differs from payload byte {first}"
    return f"{len(got)} frames recorded, {len(want)} expected"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m cetara.stimulus")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="sample streams and register writes for the testbench")
    writer.add_argument("scenario")
    writer.add_argument("folder")
    checker = commands.add_parser("check", help="compare recorded frames with the model")
    checker.add_argument("scenario")
    checker.add_argument("frames")
    args = parser.parse_args(argv)

    if args.command == "write":
        print(f"wrote {write(args.scenario, args.folder)}")
        return 0
    problems = check(args.scenario, args.frames)
    for problem in problems:
        print(problem)
    count = len(read_frames(args.frames))
    print(f"{count} frames checked, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
