"""Framer on a throttled link: every beam keeps reporting after the frames dropped at a deadline."""
import random

import pytest

import test_framer as bench
from test_framer import Offer, Scenario, frames

GAP = 9000
CANDIDATES = 8
FIRST_SLOT = 101
LAST_SLOT = 105
DSP_PERIOD = 500_000.0 / bench.SLOT_CYCLES


def throttle_scenario(rng, first_cycle):
    """Eight candidates and the summary of slot 100 on every beam, offered at once, so the
    equalizers wait on the buffers, then one summary per beam at the end of each later slot.

    The timer starts in slot 101 at first_cycle. Started at cycle 5,000, the 24th frame
    (candidate 5 of beam 3) is the last one that finishes before the deadline, and beam 3
    still has two candidates of slot 100 to go when the others drop theirs.
    """
    scenario = Scenario(first_slot=FIRST_SLOT, first_cycle=first_cycle)
    scenario.setup(gap=GAP)
    first_end = (bench.SLOT_CYCLES - first_cycle) * DSP_PERIOD
    for beam in range(4):
        start = 5000.0 + 300 * beam
        for sequence in range(CANDIDATES):
            scenario.offers.append(Offer(beam, 0, 100, start, bench.candidate(rng, beam, 100, sequence), stall=0))
        scenario.offers.append(Offer(beam, 1, 100, start, bench.summary(rng, beam, 100, CANDIDATES), stall=0))
        for slot in range(FIRST_SLOT, LAST_SLOT + 1):
            end = first_end + (slot - FIRST_SLOT) * 500_000.0
            scenario.offers.append(Offer(beam, 1, slot, end + 10_000.0 + 300 * beam,
                                         bench.summary(rng, beam, slot), stall=0))
    scenario.add("idle", 2000)
    scenario.add("wait", 2000)
    scenario.counters()
    return scenario


def check_throttle(log, outcomes):
    """The run reaches the case it is for, and every beam reports every later slot.

    The beam that sent the last frame before the first drop must still have two or more
    candidates of slot 100 in hand. Each beam's summaries of slots 101 to 105 must be on the
    wire, and together they must report every candidate that the beam dropped.
    """
    first_drop = next((k for k, o in enumerate(outcomes) if not o.sent), None)
    if first_drop is None:
        log.problem("THROTTLE", "nothing was dropped")
        return
    last = next((o for o in reversed(outcomes[:first_drop]) if o.sent), None)
    if last is None:
        log.problem("THROTTLE", "nothing was sent before the first drop")
        return
    left = sum(1 for o in outcomes[first_drop:] if o.record.beam == last.record.beam and o.record.kind == 0)
    if left < 2:
        log.problem("THROTTLE", f"beam {last.record.beam} sent the last frame before the drops with only "
                                f"{left} candidate left")

    summaries = {beam: {} for beam in range(4)}
    for entry in log.kind("frame"):
        fields = frames.parse_frame(entry[4][8:])
        if fields["type"] == frames.SUMMARY_TYPE:
            summaries[fields["beam"]][fields["slot_count"]] = fields["dropped"]
    for beam in range(4):
        missing = [slot for slot in range(FIRST_SLOT, LAST_SLOT + 1) if slot not in summaries[beam]]
        if missing:
            log.problem("THROTTLE", f"beam {beam}: no summary of slots {missing}")
        dropped = sum(1 for o in outcomes if o.record.beam == beam and o.record.kind == 0 and not o.sent)
        reported = sum(summaries[beam].values())
        if reported != dropped:
            log.problem("THROTTLE", f"beam {beam}: summaries report {reported} drops of {dropped}")


@pytest.fixture(scope="module")
def binary():
    return bench.build(bench.BUILD / "verilator")


def run_throttle(binary, first_cycle=5000, name="throttle"):
    scenario = throttle_scenario(random.Random(GAP), first_cycle)
    log = bench.run(binary, scenario, name)
    outcomes = bench.check_against_model(log, scenario, scenario.offers, gap=GAP)
    if outcomes is not None:
        bench.check_counters(log, outcomes, status=0xD)
        check_throttle(log, outcomes)
    return log


def test_every_beam_reports_after_deadline_drops(binary):
    """The frames of slot 100 run into their deadline on a 9,000-byte gap. Every beam's dead
    records go in one burst of drops, so each beam's summaries of the later slots leave in
    time and report the beam's drops.

    Seen to fail on a buffer that returns a sent record's bytes only after the gap: beam 3's
    last candidate completes after the burst and each dead record then costs the beam a
    round-robin turn, so its summary of slot 101 is dropped (THROTTLE). Also seen to fail
    with drops cleared by a dropped summary (THROTTLE, FRAME) and, with the timer started
    at cycle 0, on a run in which the last beam served has one candidate left (THROTTLE);
    see FAULTS.
    """
    log = run_throttle(binary)
    assert not log.problems, log.summary()


# Planted faults: name, edits (file under rtl/, original, replacement), timer start and
# the checks that must report it
TRANSMIT = "eth/eth_transmit.sv"

FAULTS = [
    ("throttle_release_after_gap", [(TRANSMIT, "(state == BUSY && payload_done)", "(state == BUSY && engine_done)")],
     5000, {"THROTTLE"}),
    ("throttle_drops_cleared", [(TRANSMIT, "if (kind) dropped_summaries <= dropped_summaries + 32'd1;",
                                 "if (kind) begin\n              dropped_summaries <= dropped_summaries + 32'd1;\n"
                                 "              beam_dropped[beam] <= '0;\n            end")], 5000, {"THROTTLE", "FRAME"}),
    ("throttle_timer_at_cycle_0", [], 0, {"THROTTLE"}),
]


@pytest.mark.faults
@pytest.mark.parametrize("name, edits, first_cycle, checks", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_planted_fault_is_caught(name, edits, first_cycle, checks):
    """Each planted RTL fault, or a timer start that misses the case, is reported by its check."""
    directory, rtl = bench.planted_rtl(name, edits)
    binary = bench.build(directory / "verilator", rtl)
    log = run_throttle(binary, first_cycle, name)
    assert checks <= set(log.problems), f"expected {sorted(checks)}, got:\n{log.summary()}"
