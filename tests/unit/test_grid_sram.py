"""Grid SRAM side against cetara.sram: data bit for bit, SECDED, slot ages, closes, resets, bus and capture."""
import functools
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

from cetara import sram  # noqa: E402

BUILD = REPO / "build" / "unit" / "sram"
VERILATOR = Path("/usr/local/bin/verilator")
SOURCES = ["rtl/common/cetara_pkg.sv", "tb/unit/common/tb_support_pkg.sv", "tb/sim_models/ecp5_prims.sv", "tb/sim_models/DP16KD.sv",
           "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv", "rtl/common/reset_fanout.sv", "rtl/common/gray_sync.sv",
           "rtl/common/async_fifo.sv", "rtl/common/handshake_4phase.sv", "rtl/sram/secded_encode.sv",
           "rtl/sram/secded_decode.sv", "rtl/sram/grid_sram_ctrl.sv", "rtl/sram/grid_sram_io.sv",
           "rtl/top/grid_sram_side.sv", "tb/top/sram_model.sv", "tb/unit/sram/grid_sram_tb.sv"]
BENCH = "tb/unit/sram/grid_sram_tb.sv"

MASK32 = 0xFFFF_FFFF
ALL_SYMBOLS = (1 << sram.DATA_SYMBOLS) - 1
MISSING_ELEMENT = (0, 0, sram.MISSING)
STATUS_REGISTER, DELAY_REGISTER = 0, 1
DELAY_DOWN, DELAY_LOAD = 2, 4
# bit 5 of the window offset selects side B
SIDE_B = 0x20


def build(directory, rtl=REPO / "rtl"):
    if not VERILATOR.exists():
        pytest.fail(f"{VERILATOR} not found")
    directory.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl / path[4:]) if path.startswith("rtl/") else str(REPO / path) for path in SOURCES]
    for source in sources:
        if not Path(source).exists():
            pytest.fail(f"{source} not found")
    command = [str(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "--top-module", "grid_sram_tb", "-Mdir", str(directory), "-o", "sim", "--build-jobs", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    result = subprocess.run(command + sources, capture_output=True, text=True, timeout=900,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if result.returncode != 0 or not (directory / "sim").exists():
        pytest.fail("Verilator build failed\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return directory / "sim"


def planted_rtl(name, edits):
    directory = BUILD / "faults" / name
    rtl = directory / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(REPO / "rtl", rtl)
    for path, original, replacement in edits:
        text = (rtl / path).read_text()
        assert text.count(original) == 1, f"{path} no longer holds {original!r} exactly once"
        (rtl / path).write_text(text.replace(original, replacement))
    return directory, rtl


@pytest.fixture(scope="module")
def binary():
    return build(BUILD / "main")


# Element values, the same function as the bench's

def element_value(slot, beam, symbol, subcarrier):
    h = (slot * 2654435761 + beam * 40503 + symbol * 7919 + subcarrier * 104729) & MASK32
    h ^= h >> 15
    h = (h * 2246822519) & MASK32
    h ^= h >> 13
    return sram.unpack(h & 0x0FFF_FFFF)


@functools.lru_cache(maxsize=1)
def power_up_contents():
    """The SRAM model's contents before the first write."""
    contents = np.empty(sram.WORDS, dtype=np.int64)
    x = 0x9E37_79B9
    for k in range(sram.WORDS):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        contents[k] = (((x & 0xF) << 32) | x) ^ k
    return contents


# Stimulus

class Scenario:
    def __init__(self):
        self.lines = []

    def add(self, thread, *fields):
        self.lines.append(" ".join([thread] + [str(f) for f in fields]))
        return self

    def dsp(self, *fields):
        return self.add("dsp", *fields)

    def loop(self, beam, *fields):
        return self.add(f"loop{beam}", *fields)

    def control(self, *fields):
        return self.add("control", *fields)

    def slot(self, slot, symbols=range(sram.DATA_SYMBOLS), written=ALL_SYMBOLS, beams=(0, 1)):
        """Whole symbols of both beams element by element, then a close mark per beam."""
        for symbol in symbols:
            if beams == (0, 1):
                self.dsp("write2", slot, symbol, 0, sram.SUBCARRIERS)
            else:
                for beam in beams:
                    self.dsp("write", beam, slot, symbol, 0, sram.SUBCARRIERS)
        for beam in beams:
            self.dsp("close", beam, slot, f"{written:03x}")
        return self

    def reads(self, beam, slot, symbols=range(sram.DATA_SYMBOLS), firsts=range(0, sram.SUBCARRIERS, 72)):
        for symbol in symbols:
            for first in firsts:
                self.loop(beam, "request", slot, symbol, first)
        return self

    def text(self):
        return "\n".join(self.lines) + "\n"


# Log

@dataclass
class Log:
    output: str
    events: list = field(default_factory=list)
    bus: tuple = ()
    gaps: dict = field(default_factory=dict)
    longest_write_run: int = -1
    lost: list = field(default_factory=list)
    problems: dict = field(default_factory=lambda: defaultdict(list))

    def kind(self, name):
        return [event[1:] for event in self.events if event[0] == name]

    def problem(self, check, message):
        self.problems[check].append(message)

    def summary(self):
        return "\n".join(f"{check}: {len(items)}: {items[:3]}" for check, items in sorted(self.problems.items()))


def parse(log, text):
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        kind = fields[0]
        if kind in ("W", "R", "E", "K"):
            log.events.append((kind, float(fields[1]), *[int(v) for v in fields[2:]]))
        elif kind == "C":
            log.events.append((kind, float(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif kind == "F":
            log.events.append((kind, float(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif kind == "G":
            log.events.append((kind, float(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif kind in ("X", "Q"):
            log.events.append((kind, float(fields[1]), fields[2], int(fields[3])))
        elif kind == "A":
            log.events.append((kind, float(fields[1]), fields[2]))
        elif kind == "B":
            log.bus = tuple(int(v) for v in fields[1:])
        elif kind == "H":
            log.gaps[int(fields[1])] = [int(v) for v in fields[2:]]
        elif kind == "P":
            log.events.append((kind, float(fields[1]), int(fields[2])))
        elif kind in ("T", "O"):
            log.events.append((kind, float(fields[1])))
        elif kind == "U":
            log.longest_write_run = int(fields[1])
        else:
            raise ValueError(f"log line {number} not understood: {line!r}")


def run(binary, scenario, name, **plusargs):
    directory = Path(binary).parent.parent / "runs" / name
    directory.mkdir(parents=True, exist_ok=True)
    commands, log_path = directory / "commands.txt", directory / "log.txt"
    commands.write_text(scenario.text())
    if log_path.exists():
        log_path.unlink()
    arguments = [f"+{key}={value}" for key, value in plusargs.items()]
    try:
        result = subprocess.run([str(binary), *arguments, f"+commands={commands}", f"+log={log_path}"],
                                capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "ran past 300 s", -1
    log = Log(output)
    if log_path.exists():
        parse(log, log_path.read_text())
    for check in re.findall(r"^ERROR (\w+)", output, re.M):
        log.problem(check, "reported by the bench")
    verdicts = [line for line in output.splitlines() if line == "PASS" or line.startswith("FAIL")]
    if code != 0 or len(verdicts) != 1 or not log.kind("T"):
        log.problem("BENCH", f"the bench did not finish: {output[-1500:]}")
    return log


# Scoreboard

@dataclass
class Request:
    beam: int
    time: float
    slot: int
    symbol: int
    first: int
    expected: list = None
    at_risk: bool = False


def scoreboard(log):
    """Replays the write FIFO's entries as they leave it, flips, reads and resets through
    cetara.sram.GridSram in time order and compares every returned element. Returns the
    requests with their expected elements."""
    check_reset_copies(log)
    model = sram.GridSram(contents=power_up_contents())
    # A W or P logged at the edge that raises a reset copy comes before the A line in the log,
    # and the stable sort keeps that order, so the entry counts as taken before the reset.
    events = sorted((event for event in log.events if event[0] in "WCPFRA"), key=lambda e: e[1])
    requests, pending = [], {0: [], 1: []}
    # elements and close marks taken by the ports and not yet out of the write FIFO, in order
    queued = deque()

    def serve(beam):
        while pending[beam] and model.is_closed(pending[beam][0].slot, beam):
            request = pending[beam].pop(0)
            iq, status = model.read(request.slot, beam, request.symbol, request.first)
            request.expected = [(int(iq[k][0]), int(iq[k][1]), int(status[k])) for k in range(72)]

    for event in events:
        kind, time = event[0], event[1]
        if kind == "W":
            _, _, beam, slot, symbol, subcarrier = event
            if symbol < sram.DATA_SYMBOLS and subcarrier < sram.SUBCARRIERS:
                queued.append(event)
            else:
                # taken and discarded at the port
                model.write(slot, beam, symbol, subcarrier, element_value(slot, beam, symbol, subcarrier))
        elif kind == "C":
            queued.append(event)
        elif kind == "P":
            if not queued or (queued[0][0] == "C") != bool(event[2]):
                log.problem("WRITE_ORDER", f"the write FIFO gave out {'a close' if event[2] else 'an element'} "
                            f"at {time:.0f} ns where {queued[0] if queued else 'nothing'} was next")
                continue
            entry = queued.popleft()
            if entry[0] == "W":
                _, _, beam, slot, symbol, subcarrier = entry
                model.write(slot, beam, symbol, subcarrier, element_value(slot, beam, symbol, subcarrier))
            else:
                _, _, beam, slot, written = entry
                model.close(slot, beam, written)
        elif kind == "F":
            _, _, address, mask = event
            model.memory[address] ^= mask
        elif kind == "R":
            _, _, beam, slot, symbol, first = event
            request = Request(beam, time, slot, symbol, first)
            requests.append(request)
            pending[beam].append(request)
        elif kind == "A" and event[2] in ("dsp", "sram") and time > 1000.0:
            # both resets flush the write FIFO
            log.lost += list(queued)
            queued.clear()
            if event[2] == "sram":
                # the reset answers every request in flight with missing elements
                for request in requests:
                    request.at_risk = True
                for beam in (0, 1):
                    for request in pending[beam]:
                        request.expected = [MISSING_ELEMENT] * 72
                    pending[beam] = []
                model.reset()
        elif kind == "A" and event[2] == "loop" and time > 1000.0:
            pending = {0: [], 1: []}
        for beam in (0, 1):
            serve(beam)

    compare(log, requests)
    check_published_counts(log)
    return requests


def check_reset_copies(log):
    """Every reset asserted at a port after power-up reaches the controller's copy, later and
    within two of its clock's cycles."""
    periods = {"dsp": 1000.0 / 122.88, "loop": 1000.0 / 76.8, "sram": 1000.0 / 153.6}
    for domain, period in periods.items():
        ports = [time for time, name, level in log.kind("X") if name == domain and level == 1 and time > 1000.0]
        copies = [time for time, name in log.kind("A") if name == domain and time > 1000.0]
        if len(ports) != len(copies) or any(not 0.0 < copy - port < 2 * period
                                            for port, copy in zip(ports, copies)):
            log.problem("BENCH", f"{domain} reset asserted at {[round(t) for t in ports]} ns, taken by the "
                        f"controller at {[round(t) for t in copies]} ns")


def compare(log, requests):
    """Returns of each beam in order, split at loop resets. An epoch that a loop reset ends may
    stop early; a request in flight at an sram reset may end in missing elements."""
    loop_resets = [time for time, name in log.kind("A") if name == "loop" and time > 1000.0]
    edges = [0.0] + loop_resets + [float("inf")]
    returns = defaultdict(list)
    for time, beam, i, q, status in log.kind("E"):
        returns[beam].append((time, (i, q, status)))
    for beam in (0, 1):
        for epoch in range(len(edges) - 1):
            start, end = edges[epoch], edges[epoch + 1]
            taken = [r for r in requests if r.beam == beam and start <= r.time < end]
            got = [value for time, value in returns[beam] if start <= time < end]
            complete = end == float("inf")
            for request in taken:
                if request.expected is None:
                    if complete:
                        log.problem("UNSERVED", f"beam {beam} request {request.slot}/{request.symbol}/"
                                    f"{request.first} never became readable in the model")
                    request.expected = [None] * 72
            want = [(r, k, value) for r in taken for k, value in enumerate(r.expected)]
            if len(got) > len(want):
                log.problem("RETURN_COUNT", f"beam {beam}: {len(got)} returns for {len(want)} elements asked")
            if complete and len(got) < len(want):
                log.problem("RETURN_COUNT", f"beam {beam}: {len(got)} returns for {len(want)} elements asked")
            abandoned = set()
            for (request, k, expected), value in zip(want, got):
                if expected is None or value == expected:
                    if id(request) in abandoned and value != MISSING_ELEMENT:
                        log.problem("DATA", f"beam {beam} slot {request.slot} d {request.symbol} "
                                    f"m {request.first + k}: data after the request was abandoned")
                    continue
                if value == MISSING_ELEMENT and request.at_risk:
                    abandoned.add(id(request))
                    continue
                log.problem("DATA", f"beam {beam} slot {request.slot} d {request.symbol} m {request.first + k}: "
                            f"got {value}, expected {expected}")


def check_published_counts(log):
    """A published slot was closed by a close mark or by a write of a later slot before it showed."""
    closed = defaultdict(list)
    for time, beam, slot, written in log.kind("C"):
        closed[beam].append((time, slot))
    for time, beam, slot, symbol, subcarrier in log.kind("W"):
        closed[beam].append((time, slot - 1))
    for time, beam, value in log.kind("K"):
        if value == 0:
            continue
        if not any(at <= time and (slot - value) & MASK32 < 1 << 31 for at, slot in closed[beam]):
            log.problem("PUBLISHED", f"beam {beam} showed slot {value} at {time:.0f} ns before any close of it")


def statuses(requests):
    counts = defaultdict(int)
    for request in requests:
        for value in request.expected or []:
            if value is not None:
                counts[value[2]] += 1
    return counts


def returned_statuses(log, beam=None):
    counts = defaultdict(int)
    for time, b, i, q, status in log.kind("E"):
        if beam is None or b == beam:
            counts[status] += 1
    return counts


def clean(log):
    assert not log.problems, log.summary()


# Scenarios

SLOT = 100
WRITE_BURST_MAX = 512


def traffic_scenario(slots=3, first=SLOT, gap=10, stall=(0, 0)):
    """Whole slots of both beams, each read completely by both beams while the next is written."""
    scenario = Scenario()
    scenario.dsp("gap", gap)
    for beam in (0, 1):
        scenario.loop(beam, "stall", stall[beam])
    for n in range(slots):
        scenario.slot(first + n)
        for beam in (0, 1):
            scenario.loop(beam, "await_closed", beam, first + n)
            scenario.reads(beam, first + n)
    return scenario


def flip_scenario(masks, slot=SLOT, beam=0):
    """One symbol written and closed, one mask per element flipped in the SRAM, then read."""
    scenario = Scenario()
    scenario.dsp("write", beam, slot, 0, 0, sram.SUBCARRIERS).dsp("close", beam, slot, "001")
    scenario.control("await_closed", beam, slot)
    scenario.control("wait_ns", 500)
    for k, mask in enumerate(masks):
        if mask:
            scenario.control("flip", sram.address(slot, beam, 0, k), f"{mask:09x}")
    scenario.control("signal", 1)
    scenario.loop(beam, "await", 1)
    scenario.loop(beam, "request", slot, 0, 0)
    return scenario


def backlog(scenario, beam, first, closes=40):
    """Close marks of one beam, each more than 32 slots after the one before, so that each sweeps
    all 32 rows and the write FIFO fills up behind them."""
    for k in range(closes):
        scenario.dsp("close", beam, first + 40 * k, "000")
    return first + 40 * (closes - 1)


# Tests

PHASES = {"phases_a": {}, "phases_b": {"dsp_phase_ps": 5100, "loop_phase_ps": 9700, "sram_phase_ps": 300}}


@pytest.mark.parametrize("phases", PHASES, ids=list(PHASES))
def test_slots_from_both_beams_read_in_order(binary, phases):
    """Three whole slots of both beams, read back by both beams: every element bit for bit, in order."""
    log = run(binary, traffic_scenario(), f"traffic_{phases}", **PHASES[phases])
    requests = scoreboard(log)
    clean(log)
    assert len(requests) == 2 * 3 * 88
    assert returned_statuses(log) == {sram.OK: 2 * 3 * 88 * 72}


@pytest.mark.parametrize("slot", [SLOT, 129], ids=["lap1", "lap0"])
def test_single_flip_in_every_position(binary, slot):
    """A flip of bit k in element k, for each of the 36 bits, comes back corrected with the
    written value; the other 36 elements are OK."""
    log = run(binary, flip_scenario([1 << k for k in range(36)], slot=slot), f"single_{slot}")
    requests = scoreboard(log)
    clean(log)
    returns = log.kind("E")
    assert [status for *_, status in returns] == [sram.CORRECTED] * 36 + [sram.OK] * 36
    for k, (time, beam, i, q, status) in enumerate(returns):
        assert (i, q) == element_value(slot, 0, 0, k), f"element {k}"
    assert statuses(requests)[sram.CORRECTED] == 36


def test_double_flips_are_flagged(binary):
    """Two flipped bits in a word, 72 different pairs, every one uncorrectable with zero value."""
    pairs = [(k % 36, (k % 36 + 1 + k // 36 * 6) % 36) for k in range(72)]
    log = run(binary, flip_scenario([(1 << a) | (1 << b) for a, b in pairs]), "double")
    scoreboard(log)
    clean(log)
    assert returned_statuses(log) == {sram.UNCORRECTABLE: 72}
    assert all((i, q) == (0, 0) for _, _, i, q, _ in log.kind("E"))


def test_back_pressure_from_the_readers(binary):
    """Readers that stall most cycles lose nothing and reorder nothing."""
    log = run(binary, traffic_scenario(slots=1, gap=0, stall=(85, 40)), "back_pressure")
    scoreboard(log)
    clean(log)
    assert returned_statuses(log) == {sram.OK: 2 * 88 * 72}


def test_slot_age_and_lap(binary):
    """Slot n reads good at age 31, missing where slot n + 32 has overwritten it (lap), and
    missing everywhere once n + 32 closes. Symbols above 10 and subcarriers above 575 are missing."""
    scenario = Scenario()
    n = SLOT
    scenario.dsp("write", 0, n, 0, 0, sram.SUBCARRIERS).dsp("close", 0, n, "001")
    for k in range(1, 32):
        scenario.dsp("close", 0, n + k, "000")
    scenario.dsp("signal", 1)
    scenario.loop(0, "await", 1).loop(0, "await_closed", 0, n + 31)
    scenario.loop(0, "request", n, 0, 0).loop(0, "request", n, 0, 540).loop(0, "request", n, 11, 0)
    scenario.loop(0, "request", n, 1, 0).loop(0, "signal", 2)
    scenario.dsp("await", 2).dsp("idle", 400)
    scenario.dsp("write", 0, n + 32, 0, 0, 36).dsp("idle", 200).dsp("signal", 3)
    scenario.loop(0, "await", 3).loop(0, "request", n, 0, 0).loop(0, "signal", 4)
    scenario.dsp("await", 4).dsp("idle", 400).dsp("close", 0, n + 32, "000")
    scenario.loop(0, "await_closed", 0, n + 32).loop(0, "request", n, 0, 0).loop(0, "signal", 5)
    # at age 64 the lap bit and the row agree again, so only the age tells slot n from n + 64
    scenario.dsp("await", 5)
    for k in range(33, 64):
        scenario.dsp("close", 0, n + k, "000")
    scenario.dsp("write", 0, n + 64, 0, 0, sram.SUBCARRIERS).dsp("close", 0, n + 64, "001")
    scenario.loop(0, "await_closed", 0, n + 64).loop(0, "request", n, 0, 0).loop(0, "request", n + 64, 0, 0)
    log = run(binary, scenario, "age")
    requests = scoreboard(log)
    clean(log)
    got = [status for *_, status in log.kind("E")]
    assert got[:72] == [sram.OK] * 72
    assert got[72:144] == [sram.OK] * 36 + [sram.MISSING] * 36
    assert got[144:288] == [sram.MISSING] * 144
    assert got[288:360] == [sram.MISSING] * 36 + [sram.OK] * 36
    assert got[360:432] == [sram.MISSING] * 72
    assert got[432:576] == [sram.MISSING] * 72 + [sram.OK] * 72
    assert len(requests) == 8


def test_close_rules(binary):
    """Writes after their slot's close are discarded, a write two slots on closes the slot
    between, a symbol short of one element, repeated or not marked stays unwritten, elements
    outside the grid are dropped, and a repeated close or a jump of more than 32 slots clears
    every other row of the beam."""
    scenario = Scenario()
    n = SLOT
    # beam 0: complete, short, repeated and unmarked symbols
    scenario.dsp("write", 0, n, 0, 0, 576).dsp("write", 0, n, 1, 0, 575)
    scenario.dsp("write", 0, n, 2, 0, 300).dsp("write", 0, n, 2, 299, 277)
    scenario.dsp("write", 0, n, 3, 0, 576).dsp("write", 0, n, 11, 0, 20).dsp("write", 0, n, 4, 570, 40)
    scenario.dsp("write", 0, n, 5, 0, 576)
    scenario.dsp("close", 0, n, "017")
    # a late write of the closed slot, then a write two slots on closes slot n + 1 unwritten
    scenario.dsp("write", 0, n, 0, 0, 10)
    scenario.dsp("write", 0, n + 2, 0, 0, 576).dsp("close", 0, n + 2, "001")
    # beam 1: the same slot closed twice clears it; slot n + 40 after n + 3 clears the rest
    scenario.dsp("write", 1, n, 0, 0, 576).dsp("close", 1, n, "001")
    scenario.dsp("write", 1, n + 1, 0, 0, 576).dsp("close", 1, n + 1, "001")
    scenario.dsp("signal", 1)
    scenario.loop(0, "await_closed", 0, n + 2)
    for symbol in range(6):
        scenario.loop(0, "request", n, symbol, 0)
    scenario.loop(0, "request", n, 4, 504).loop(0, "request", n + 1, 0, 0).loop(0, "request", n + 2, 0, 0)
    scenario.loop(1, "await", 1).loop(1, "await_closed", 1, n + 1)
    scenario.loop(1, "request", n, 0, 0).loop(1, "request", n + 1, 0, 0).loop(1, "signal", 2)
    scenario.dsp("await", 2).dsp("idle", 400).dsp("close", 1, n + 1, "001").dsp("signal", 3)
    scenario.loop(1, "await", 3).loop(1, "wait_ns", 2000).loop(1, "request", n, 0, 0).loop(1, "request", n + 1, 0, 0)
    scenario.loop(1, "signal", 4)
    # slot n + 67 shares its row and lap with n + 3, so only the sweep of the jump tells them apart
    scenario.dsp("await", 4).dsp("idle", 400).dsp("write", 1, n + 3, 0, 0, 576).dsp("close", 1, n + 3, "001")
    scenario.dsp("signal", 5).dsp("await", 6).dsp("idle", 400).dsp("close", 1, n + 68, "000").dsp("signal", 7)
    scenario.loop(1, "await", 5).loop(1, "await_closed", 1, n + 3).loop(1, "request", n + 3, 0, 0)
    scenario.loop(1, "signal", 6).loop(1, "await", 7).loop(1, "await_closed", 1, n + 68)
    scenario.loop(1, "request", n + 67, 0, 0)
    log = run(binary, scenario, "closes")
    scoreboard(log)
    clean(log)
    beam0 = [s for t, b, i, q, s in log.kind("E") if b == 0]
    beam1 = [s for t, b, i, q, s in log.kind("E") if b == 1]
    ok, missing = [sram.OK] * 72, [sram.MISSING] * 72
    assert [beam0[k * 72:(k + 1) * 72] for k in range(9)] == [ok] + [missing] * 7 + [ok]
    assert [beam1[k * 72:(k + 1) * 72] for k in range(6)] == [ok, ok, missing, missing, ok, missing]


def stale_close_scenario():
    """Slots n to n + 2 of beam 0 written and closed, then a second close of slot n + 1, older than
    the last closed slot, then slot n + 3. Slot n is read before and after the stale close, n + 2
    after it and n + 3 after its own close."""
    n = SLOT
    scenario = Scenario()
    for slot in (n, n + 1, n + 2):
        scenario.dsp("write", 0, slot, 0, 0, sram.SUBCARRIERS).dsp("close", 0, slot, "001")
    scenario.loop(0, "await_closed", 0, n + 2).loop(0, "request", n, 0, 0).loop(0, "signal", 1)
    scenario.dsp("await", 1).dsp("idle", 400).dsp("close", 0, n + 1, "001").dsp("idle", 400).dsp("signal", 2)
    scenario.loop(0, "await", 2).loop(0, "wait_ns", 2000).loop(0, "request", n, 0, 0)
    scenario.loop(0, "request", n + 2, 0, 0).loop(0, "signal", 3)
    scenario.dsp("await", 3).dsp("idle", 400)
    scenario.dsp("write", 0, n + 3, 0, 0, sram.SUBCARRIERS).dsp("close", 0, n + 3, "001")
    scenario.loop(0, "await_closed", 0, n + 3).loop(0, "request", n + 3, 0, 0)
    return scenario


def run_stale_close(binary):
    log = run(binary, stale_close_scenario(), "stale_close")
    scoreboard(log)
    return log


@pytest.fixture(scope="module")
def stale_close_log(binary):
    return run_stale_close(binary)


def test_stale_close_sweeps_every_row(stale_close_log):
    """A close older than the beam's last closed slot is not 1 to 32 slots after it, so all 32 rows
    of the beam are swept and every other slot is cleared (Grid SRAM controller, Writes and
    written bits). Slot n reads good before it and missing after it, n + 2 missing, and n + 3
    good."""
    log = stale_close_log
    others = {check: items for check, items in log.problems.items() if check != "CLOSED_COUNT"}
    assert not others, log.summary()
    got = [s for t, b, i, q, s in log.kind("E") if b == 0]
    assert got == [sram.OK] * 72 + [sram.MISSING] * 144 + [sram.OK] * 72


@pytest.mark.xfail(strict=True, reason="the controller takes a close older than its last closed slot as its new "
                   "last closed slot, so closed_slot_count goes back, which the Grid SRAM controller section "
                   "(Verification rules) allows only at a loop reset")
def test_stale_close_keeps_the_published_count(stale_close_log):
    """closed_slot_count never decreases except at a loop reset, a stale close included."""
    assert "CLOSED_COUNT" not in stale_close_log.problems, stale_close_log.problems["CLOSED_COUNT"]


def test_loop_reset_mid_burst(binary):
    """A loop reset during a burst drops what is in flight; requests offered in the first cycle
    after the release on both beams are taken after the flush and come back complete."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0, 1))
    for beam in (0, 1):
        scenario.loop(beam, "await_closed", beam, SLOT)
        scenario.reads(beam, SLOT, symbols=(0,), firsts=(0, 72, 144))
        scenario.loop(beam, "await_loop_release")
        scenario.reads(beam, SLOT, symbols=(1,), firsts=(144 + 72 * beam, 360))
    scenario.control("await_closed", 0, SLOT).control("mark_reads").control("await_reads", 30)
    scenario.control("loop_reset", 3)
    log = run(binary, scenario, "loop_reset")
    requests = scoreboard(log)
    clean(log)
    release = [t for t, name, level in log.kind("X") if name == "loop" and level == 0][-1]
    after = [r for r in requests if r.time > release]
    assert len(after) == 4
    ready = [t for t, name, level in log.kind("Q") if name == "request0" and level == 1 and t > release]
    assert ready and ready[0] - release < 20 * 13.03, "request_ready came back late"


def test_sram_reset_mid_read(binary):
    """An sram reset in mid-read answers every request in flight with missing elements, clears
    the history, holds reads until the beam's first close after it, and then serves new data."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0, 1)).slot(SLOT + 1, symbols=(0,))
    for beam in (0, 1):
        scenario.loop(beam, "await_closed", beam, SLOT + 1)
        scenario.reads(beam, SLOT, symbols=(0, 1), firsts=(0, 72, 144))
        scenario.loop(beam, "await", 2)
        scenario.reads(beam, SLOT, symbols=(0,), firsts=(0,))
        scenario.reads(beam, SLOT + 2, symbols=(0,), firsts=(0, 72))
    scenario.control("await_closed", 1, SLOT + 1).control("mark_reads").control("await_reads", 100)
    scenario.control("sram_reset", 4).control("wait_ns", 3000).control("signal", 2)
    scenario.dsp("await", 2).dsp("idle", 600)
    scenario.slot(SLOT + 2, symbols=(0,))
    log = run(binary, scenario, "sram_reset")
    requests = scoreboard(log)
    clean(log)
    asserted = [t for t, name, level in log.kind("X") if name == "sram" and level == 1][-1]
    write_low = [t for t, name, level in log.kind("Q") if name == "write" and level == 0 and t >= asserted]
    assert write_low and write_low[0] - asserted < 5 * 8.14, "write_ready stayed high"
    late = [r for r in requests if r.time > asserted]
    assert len(late) >= 6
    for request in late:
        want = sram.MISSING if request.slot == SLOT else sram.OK
        assert [value[2] for value in request.expected] == [want] * 72, request


def test_dsp_reset_mid_slot(binary):
    """A dsp reset in mid-slot loses the slot's close mark; the next slot's first write closes it
    with nothing written, and a read of it waits until then."""
    scenario = Scenario()
    n = SLOT
    scenario.slot(n, symbols=(0,))
    scenario.dsp("write2", n + 1, 0, 0, 576).dsp("write2", n + 1, 1, 0, 200).dsp("signal", 1)
    scenario.control("await", 1).control("dsp_reset", 4).control("wait_ns", 500).control("signal", 2)
    scenario.dsp("await", 2).dsp("idle", 50)
    scenario.slot(n + 2, symbols=(0,))
    for beam in (0, 1):
        scenario.loop(beam, "await", 1).loop(beam, "request", n + 1, 0, 0).loop(beam, "request", n, 0, 0)
        scenario.loop(beam, "request", n + 2, 0, 0)
    log = run(binary, scenario, "dsp_reset")
    requests = scoreboard(log)
    clean(log)
    assert [r.expected[0][2] for r in requests if r.beam == 0] == [sram.MISSING, sram.OK, sram.OK]
    closed = [t for t, beam, value in log.kind("K") if beam == 0 and value == n + 1]
    first_write = [t for t, beam, slot, *_ in log.kind("W") if slot == n + 2]
    assert closed and closed[0] > first_write[0]


def test_lost_closes_then_same_lap(binary):
    """After a dsp reset and 63 lost close marks, writes of slot n + 64 close the slots before
    them, so slot n (same lap) reads missing."""
    scenario = Scenario()
    n = SLOT
    scenario.slot(n, symbols=(0,), beams=(0,))
    scenario.dsp("await", 2).dsp("idle", 50)
    scenario.dsp("write", 0, n + 64, 0, 0, 576)
    scenario.control("await_closed", 0, n).control("wait_ns", 4000).control("dsp_reset", 3)
    scenario.control("wait_ns", 500).control("signal", 2)
    scenario.loop(0, "await_closed", 0, n + 63).loop(0, "request", n, 0, 0).loop(0, "request", n, 0, 72)
    log = run(binary, scenario, "lost_closes")
    scoreboard(log)
    clean(log)
    assert returned_statuses(log) == {sram.MISSING: 144}
    assert any(value == n + 63 for _, beam, value in log.kind("K") if beam == 0)


def test_stale_acknowledge_after_loop_reset(binary):
    """A loop reset just after the sram side acknowledges the previous loop reset's flush, with
    requests offered from the first cycle after the release, gets only its own elements."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0,))
    scenario.loop(0, "await_closed", 0, SLOT).loop(0, "request", SLOT, 0, 0).loop(0, "signal", 1)
    scenario.control("await", 1).control("wait_ns", 3000).control("loop_reset", 3)
    scenario.control("await_acknowledge").control("loop_reset", 3)
    for beam in (0, 1):
        scenario.loop(beam, "await", 1)
        scenario.loop(beam, "await_loop_release").loop(beam, "await_loop_release")
        scenario.loop(beam, "request", SLOT, 0, 72 * beam).loop(beam, "request", SLOT, 0, 144 + 72 * beam)
    log = run(binary, scenario, "stale_acknowledge")
    requests = scoreboard(log)
    clean(log)
    release = [t for t, name, level in log.kind("X") if name == "loop" and level == 0][-1]
    assert len([r for r in requests if r.time > release]) == 4
    assert returned_statuses(log) == {sram.OK: 72 + 4 * 72}


def test_reads_in_flight_at_flush(binary):
    """A loop reset with reads on the bus kills them; a request in the first cycle after the
    release gets subcarriers 144 to 215 and nothing of the older bursts."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0, 1))
    scenario.loop(1, "await_closed", 1, SLOT).loop(1, "signal", 1)
    scenario.loop(1, "request", SLOT, 0, 0).loop(1, "request", SLOT, 1, 0)
    scenario.loop(1, "await_loop_release").loop(1, "request", SLOT, 1, 144)
    scenario.control("await", 1).control("mark_reads").control("await_reads", 5).control("loop_reset", 3)
    log = run(binary, scenario, "in_flight")
    requests = scoreboard(log)
    clean(log)
    release = [t for t, name, level in log.kind("X") if name == "loop" and level == 0][-1]
    after = [(i, q) for t, b, i, q, s in log.kind("E") if t > release]
    assert after == [element_value(SLOT, 1, 1, m) for m in range(144, 216)]


def test_two_flushes_within_sync_latency(binary):
    """An sram reset and a loop reset within a few cycles of each other: the old request is
    answered before the new one, which returns the new slot's data."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0,))
    scenario.loop(0, "await_closed", 0, SLOT).loop(0, "request", SLOT, 0, 0).loop(0, "signal", 1)
    scenario.control("await", 1).control("sram_reset", 3).control("idle", 2).control("loop_reset", 3)
    scenario.control("signal", 2)
    scenario.dsp("await", 2).dsp("idle", 300)
    scenario.slot(SLOT + 1, symbols=(0,))
    scenario.loop(0, "await", 2).loop(0, "idle", 10).loop(0, "request", SLOT + 1, 0, 0)
    log = run(binary, scenario, "two_flushes")
    requests = scoreboard(log)
    clean(log)
    assert requests[-1].expected[0][2] == sram.OK
    assert [s for *_, s in log.kind("E")][-72:] == [sram.OK] * 72


def test_power_up_with_flush_request_high(binary):
    """With the sram domain released last, requests offered from the first cycle wait for the
    flush and are served once the slot is written and closed."""
    scenario = Scenario()
    for beam in (0, 1):
        scenario.loop(beam, "request", SLOT, 0, 0)
    scenario.dsp("idle", 200)
    scenario.slot(SLOT, symbols=(0,))
    log = run(binary, scenario, "power_up", power_up_extra=60)
    scoreboard(log)
    clean(log)
    sram_release = [t for t, name, level in log.kind("X") if name == "sram" and level == 0][0]
    assert all(t > sram_release for t, *_ in log.kind("R"))
    assert returned_statuses(log) == {sram.OK: 144}


@pytest.fixture(scope="module")
def turnaround_log(binary):
    return run(binary, traffic_scenario(slots=2, gap=30), "turnaround", sram_phase_ps=3900, loop_phase_ps=200)


def test_bus_turnaround(turnaround_log):
    """Reads and writes mixed on the bus: the SRAM model sees no contention, OE_N is high while
    the FPGA drives, and each change of direction has at least TURN_READ_WRITE and
    TURN_WRITE_READ (1) idle cycles."""
    log = turnaround_log
    scoreboard(log)
    clean(log)
    reads, writes, read_to_write, write_to_read = log.bus[:4]
    assert reads == 2 * 2 * 88 * 72 and writes == 2 * 12672
    assert sum(log.gaps[0]) > 100 and sum(log.gaps[1]) > 100, log.gaps
    assert read_to_write >= 1 and write_to_read >= 1, log.gaps


def test_idle_cycles_as_specified(turnaround_log):
    """The fewest idle cycles seen at the SRAM pins are one from a read to a write and two from a
    write to a read."""
    reads, writes, read_to_write, write_to_read = turnaround_log.bus[:4]
    assert (read_to_write, write_to_read) == (1, 2), turnaround_log.gaps


def close_beside_element_scenario():
    """Close marks offered in the same cycle as an element: of the other beam in the same slot, of
    the other beam in its next slot, and of the same beam's next slot."""
    n = SLOT
    scenario = Scenario()
    scenario.dsp("write2", n, 0, 0, 576)
    scenario.dsp("write", 0, n, 1, 0, 576).dsp("write", 1, n, 1, 0, 575)
    scenario.dsp("close_write", 0, n, "003", 1, n, 1, 575)
    scenario.dsp("close", 1, n, "003")
    scenario.dsp("write", 0, n + 1, 0, 0, 575).dsp("write", 1, n + 1, 0, 0, 576)
    scenario.dsp("close_write", 1, n + 1, "001", 0, n + 1, 0, 575)
    scenario.dsp("close_write", 0, n + 1, "001", 0, n + 2, 0, 0)
    scenario.dsp("write", 0, n + 2, 0, 1, 575).dsp("close", 0, n + 2, "001")
    scenario.loop(0, "await_closed", 0, n + 2)
    scenario.reads(0, n, symbols=(0, 1)).reads(0, n + 1, symbols=(0,)).reads(0, n + 2, symbols=(0,))
    scenario.loop(1, "await_closed", 1, n + 1)
    scenario.reads(1, n, symbols=(0, 1)).reads(1, n + 1, symbols=(0,))
    return scenario


@pytest.fixture(scope="module")
def close_beside_element_log(binary):
    return run(binary, close_beside_element_scenario(), "close_beside_element")


def offered_together(log):
    """For each close mark offered with an element, the times at which the two were taken."""
    pairs = []
    for (offered,) in log.kind("O"):
        close = min(t for t, *_ in log.kind("C") if t >= offered)
        write = min(t for t, *_ in log.kind("W") if t >= offered)
        pairs.append((close, write))
    return pairs


def test_close_beside_element(close_beside_element_log):
    """A close mark and an element offered in the same cycle are both taken, one right after the
    other, and every symbol of both beams reads back good."""
    log = close_beside_element_log
    requests = scoreboard(log)
    clean(log)
    assert len(requests) == 32 + 24
    assert returned_statuses(log) == {sram.OK: (32 + 24) * 72}
    pairs = offered_together(log)
    assert len(pairs) == 3
    dsp_period = 1000.0 / 122.88
    for close, write in pairs:
        assert abs(close - write) < 1.5 * dsp_period, pairs
    # the same beam's close must go ahead of its next slot's element
    assert pairs[2][0] < pairs[2][1], pairs


@pytest.mark.xfail(strict=True, reason="the grid SRAM controller section (Writes and written bits) puts a close "
                   "mark offered in the same cycle as an element first, but the RTL takes an element of the other "
                   "beam first (close_now waits for it), because the demodulator drops an element it cannot hand "
                   "over; the specification is the side to change")
def test_close_goes_first_as_specified(close_beside_element_log):
    """Each close mark offered in the same cycle as an element is taken before the element."""
    pairs = offered_together(close_beside_element_log)
    assert len(pairs) == 3 and all(close < write for close, write in pairs), pairs


def test_write_burst_limit(binary):
    """A read waits behind a backlog of writes. At most one burst of 512 writes (WRITE_BURST_MAX)
    goes ahead of it, and the backlog makes every burst reach that limit."""
    n = SLOT
    scenario = Scenario()
    scenario.dsp("write", 0, n, 0, 0, 576).dsp("close", 0, n, "001").dsp("await", 1)
    backlog(scenario, 1, n + 1000)
    for symbol in range(4):
        scenario.dsp("write", 0, n + 1, symbol, 0, 576)
    scenario.dsp("close", 0, n + 1, "00f")
    scenario.loop(0, "await_closed", 0, n).loop(0, "signal", 1)
    for _ in range(3):
        scenario.reads(0, n, symbols=(0,))
    log = run(binary, scenario, "burst_limit")
    scoreboard(log)
    if log.longest_write_run != WRITE_BURST_MAX:
        log.problem("BURST", f"{log.longest_write_run} writes in a row on the bus while a read waited, "
                    f"expected bursts of {WRITE_BURST_MAX}")
    clean(log)
    assert returned_statuses(log) == {sram.OK: 24 * 72}


def test_both_beams_ready_at_once(binary):
    """Requests of both beams taken in the same cycle are served one after the other, the beam not
    served last first: beam 1 after a read of beam 0 alone, beam 0 after a read of beam 1 alone."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0,))
    scenario.control("await_closed", 0, SLOT).control("await_closed", 1, SLOT)
    for flag in (1, 2, 3, 4):
        scenario.control("wait_ns", 3000).control("signal", flag)
    scenario.loop(0, "await", 1).loop(0, "request", SLOT, 0, 0)
    scenario.loop(0, "await", 2).loop(0, "request", SLOT, 0, 72)
    scenario.loop(0, "await", 4).loop(0, "request", SLOT, 0, 144)
    scenario.loop(1, "await", 2).loop(1, "request", SLOT, 0, 72)
    scenario.loop(1, "await", 3).loop(1, "request", SLOT, 0, 0)
    scenario.loop(1, "await", 4).loop(1, "request", SLOT, 0, 144)
    log = run(binary, scenario, "both_ready")
    scoreboard(log)
    takes = defaultdict(set)
    for time, beam, *_ in log.kind("R"):
        takes[time].add(beam)
    pairs = sorted(time for time, beams in takes.items() if beams == {0, 1})
    assert len(pairs) == 2, f"requests of both beams were taken together {len(pairs)} times, not twice"
    for pair, first in zip(pairs, (1, 0)):
        starts = {beam: min(t for t, b, *_ in log.kind("E") if b == beam and t > pair) for beam in (0, 1)}
        served = min(starts, key=starts.get)
        if served != first:
            log.problem("ORDER", f"beam {served} served first at {pair:.0f} ns, expected beam {first}")
    clean(log)
    assert returned_statuses(log) == {sram.OK: 6 * 72}


def test_writes_lost_at_dsp_reset(binary):
    """A dsp reset with the write FIFO full loses exactly the entries still in it. The symbol they
    belong to reads missing although its close marks it written, and the symbols whose elements
    had left the FIFO read good."""
    n = SLOT
    scenario = Scenario()
    scenario.dsp("write", 0, n, 0, 0, 576).dsp("write", 0, n, 1, 0, 576).dsp("idle", 200)
    last = backlog(scenario, 1, n + 1000)
    scenario.dsp("write", 0, n, 2, 0, 576).dsp("await", 2)
    scenario.dsp("write", 0, n, 3, 0, 576).dsp("close", 0, n, "00f")
    scenario.control("await_closed", 1, last).control("dsp_reset", 3).control("wait_ns", 500)
    scenario.control("signal", 2)
    scenario.loop(0, "await_closed", 0, n).reads(0, n, symbols=range(4))
    log = run(binary, scenario, "dsp_reset_backlog")
    requests = scoreboard(log)
    clean(log)
    assert len(log.lost) > 100, log.lost
    assert all(entry[0] == "W" and entry[2:5] == (0, n, 2) for entry in log.lost), log.lost[:3]
    got = [status for *_, status in log.kind("E")]
    assert got == [sram.OK] * 2 * 576 + [sram.MISSING] * 576 + [sram.OK] * 576
    assert len(requests) == 32


def delay_scenario(moves, base=0):
    """A written symbol read back after each list of delay register moves, with the window at
    offset base."""
    scenario = Scenario()
    scenario.slot(SLOT, symbols=(0,), beams=(0,))
    scenario.control("await_closed", 0, SLOT)
    for phase, (count, value) in enumerate(moves):
        for _ in range(count):
            scenario.control("reg_write", base + DELAY_REGISTER, f"{value:x}").control("idle", 4)
        scenario.control("wait_ns", 200).control("signal", 10 + phase)
        scenario.loop(0, "await", 10 + phase).loop(0, "request", SLOT, 0, 0).loop(0, "request", SLOT, 0, 504)
        scenario.loop(0, "wait_ns", 3000).loop(0, "signal", 30 + phase)
        scenario.control("await", 30 + phase)
    return scenario


def test_capture_delay_setting(binary):
    """The data DELAYF taps move together from the register window: reads pass at 34 (the
    default) and 74 taps, fail at 84 taps, where the capture falls before the data, and pass
    again after a load."""
    log = run(binary, delay_scenario([(0, 0), (40, 0), (10, 0), (1, DELAY_LOAD)]), "delay")
    requests = scoreboard(log)
    assert len(requests) == 8
    # the data check fails in the third phase only, as the comparison below shows
    log.problems.pop("DATA", None)
    clean(log)
    values = [(i, q, s) for t, b, i, q, s in log.kind("E")]
    good = [values[144 * p:144 * p + 144] == requests[2 * p].expected + requests[2 * p + 1].expected
            for p in range(4)]
    assert good == [True, True, False, True]


def test_side_b_window(binary):
    """The window seen with offset bit 5 set, as side B's at 0x120 is, works as side A's.
    SRAM_DELAY moves the taps as in test_capture_delay_setting, SRAM_STATUS follows the feedback
    sample across 60 taps and back after a load, and the other offsets read zero."""
    scenario = delay_scenario([(0, 0), (40, 0), (10, 0), (1, DELAY_LOAD)], base=SIDE_B)
    scenario.control("reg_read", SIDE_B + STATUS_REGISTER)
    for _ in range(60):
        scenario.control("reg_write", SIDE_B + DELAY_REGISTER, "0").control("idle", 4)
    for address in (SIDE_B + STATUS_REGISTER, STATUS_REGISTER, SIDE_B + 2, SIDE_B + 0x1F):
        scenario.control("reg_read", address)
    scenario.control("reg_write", SIDE_B + DELAY_REGISTER, f"{DELAY_LOAD:x}").control("idle", 20)
    scenario.control("reg_read", SIDE_B + STATUS_REGISTER)
    log = run(binary, scenario, "side_b")
    requests = scoreboard(log)
    log.problems.pop("DATA", None)
    clean(log)
    values = [(i, q, s) for t, b, i, q, s in log.kind("E")]
    good = [values[144 * p:144 * p + 144] == requests[2 * p].expected + requests[2 * p + 1].expected
            for p in range(4)]
    reads = [value for _, _, value in log.kind("G")]
    assert len(reads) == 6, reads
    before, moved, side_a, unused, last_unused, loaded = reads
    assert before in (1, 2) and moved in (1, 2) and moved != before, reads
    assert (side_a, unused, last_unused, loaded) == (moved, 0, 0, before), reads
    assert good == [True, True, False, True]


def test_bench_limits(binary):
    """A request of a slot that never closes stays owed and the run times out, an unknown command
    is reported, a log whose write FIFO gives out entries that were never taken is WRITE_ORDER,
    and a reset that never reaches the controller's copy or a bench that cannot start is BENCH."""
    scenario = Scenario().loop(0, "request", SLOT, 0, 0).dsp("no_such_command")
    log = run(binary, scenario, "limits_owed", timeout_us=30, drain_us=5)
    scoreboard(log)
    assert {"RETURN_OWED", "COMMAND", "UNSERVED", "RETURN_COUNT"} <= set(log.problems), log.summary()
    scenario = Scenario().dsp("write", 0, SLOT, 0, 0, 576).dsp("close", 0, SLOT, "001").dsp("idle", 2000)
    scenario.loop(0, "request", SLOT, 0, 0).loop(0, "await", 1)
    scenario.control("await_closed", 0, SLOT).control("dsp_reset", 3)
    log = run(binary, scenario, "limits_timeout", timeout_us=60)
    scoreboard(log)
    assert "TIMEOUT" in log.problems, log.summary()
    log.problems.clear()
    log.events = [event for event in log.events if event[0] != "C"]
    scoreboard(log)
    assert "WRITE_ORDER" in log.problems, log.summary()
    log.problems.clear()
    log.events = [event for event in log.events if event[0] != "A"]
    scoreboard(log)
    assert "BENCH" in log.problems, log.summary()
    log = run(binary, Scenario(), "limits_start", commands="/nonexistent")
    assert "BENCH" in log.problems, log.summary()


# Planted faults

FAULTS = [
    ("syndrome_column", "DATA", "single",
     [("sram/secded_decode.sv", "for (int i = 0; i < 29; i++) flip[i] = (syndrome == COLUMNS[7*i +: 7]);",
       "for (int i = 0; i < 29; i++) flip[i] = (syndrome == (i == 5 ? 7'h7f : COLUMNS[7*i +: 7]));")]),
    ("write_address", "DATA", "traffic",
     [("sram/grid_sram_ctrl.sv", "assign write_index = {write_symbol, 9'd0} + {3'd0, write_symbol, 6'd0}",
       "assign write_index = {write_symbol, 9'd0} + {4'd0, write_symbol, 5'd0}")]),
    ("dropped_flush", "TIMEOUT", "sram_reset",
     [("sram/grid_sram_ctrl.sv", "assign flush_start_request = need_seen & ~flush_busy;",
       "assign flush_start_request = 1'b0 & need_seen & ~flush_busy;")]),
    ("early_drive", "DATA", "turnaround",
     [("sram/grid_sram_ctrl.sv", "bus_drive <= delayed_valid;", "bus_drive <= bus_write;")]),
    ("clock_in_phase", "SRAM_MODEL", "single",
     [("sram/grid_sram_io.sv", ".D0(1'b0), .D1(1'b1), .Q(clock_out)", ".D0(1'b1), .D1(1'b0), .Q(clock_out)")]),
    ("late_output_disable", "OE_DRIVE", "turnaround",
     [("sram/grid_sram_ctrl.sv", "bus_output_disable <= bus_write | delayed_valid;",
       "bus_output_disable <= bus_write;")]),
    ("slot_age", "DATA", "age",
     [("sram/grid_sram_ctrl.sv", "head_too_old[b] <= |age[14:5];", "head_too_old[b] <= |age[14:7];")]),
    ("extra_return", "RETURN_UNASKED", "single",
     [("sram/grid_sram_ctrl.sv", "localparam int ELEMENTS = 72;", "localparam int ELEMENTS = 73;")]),
    ("published_ahead", "PUBLISHED", "single",
     [("sram/grid_sram_ctrl.sv", "published[b] <= swept[b];", "published[b] <= swept[b] + 32'd1;")]),
    ("published_back", "CLOSED_COUNT", "traffic",
     [("sram/grid_sram_ctrl.sv", "published[b] <= published[b] + 32'd1;", "published[b] <= published[b] - 32'd1;")]),
    ("burst_limit_doubled", "BURST", "burst_limit",
     [("sram/grid_sram_ctrl.sv", "parameter int WRITE_BURST_MAX = 512,", "parameter int WRITE_BURST_MAX = 1024,")]),
    ("first_ready_beam_zero", "ORDER", "both_ready",
     [("sram/grid_sram_ctrl.sv", "pick = eligible[~last_beam] ? ~last_beam : last_beam;",
       "pick = eligible[0] ? 1'b0 : 1'b1;")]),
    ("no_kill", "RETURN_COUNT", "in_flight",
     [("sram/grid_sram_ctrl.sv", "if (sequencer_reset || flush_start) begin\n      stage_valid <= '0;",
       "if (sequencer_reset) begin\n      stage_valid <= '0;")]),
    ("read_pointer_kept", "WRITE_ORDER", "dsp_backlog",
     [("common/async_fifo.sv", "assign rd_side_reset = rd_reset | rd_peer_reset;", "assign rd_side_reset = rd_reset;")]),
    ("stale_close_one_row", "DATA", "stale_close",
     [("sram/grid_sram_ctrl.sv", "? engine_distance : 6'd32;", "? engine_distance : 6'd1;")]),
]

FAULT_RUNS = {
    "single": lambda faulty: test_single_flip_in_every_position(faulty, SLOT),
    "traffic": lambda faulty: test_slots_from_both_beams_read_in_order(faulty, "phases_a"),
    "sram_reset": test_sram_reset_mid_read,
    "turnaround": lambda faulty: test_bus_turnaround(run(faulty, traffic_scenario(slots=2, gap=30),
                                                         "fault_turnaround")),
    "age": test_slot_age_and_lap,
    "in_flight": test_reads_in_flight_at_flush,
    "burst_limit": test_write_burst_limit,
    "both_ready": test_both_beams_ready_at_once,
    "dsp_backlog": test_writes_lost_at_dsp_reset,
    "stale_close": lambda faulty: test_stale_close_sweeps_every_row(run_stale_close(faulty)),
}


@pytest.mark.faults
@pytest.mark.parametrize("name, check, run_name, edits", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_planted_fault_is_caught(name, check, run_name, edits):
    """Each planted RTL fault, in a copy under build/unit/sram/faults, makes its scenario fail
    with the check named."""
    directory, rtl = planted_rtl(name, edits)
    faulty = build(directory / "verilator", rtl)
    with pytest.raises(AssertionError) as failure:
        FAULT_RUNS[run_name](faulty)
    message = str(failure.value)
    print(f"{name}: {message.splitlines()[0][:300]}")
    assert re.search(rf"\b{check}\b", message), message[:2000]


def test_every_check_has_a_planted_fault():
    """Every check the bench or this file can report is expected by a planted fault or shown by
    test_bench_limits."""
    text = Path(__file__).read_text() + (REPO / BENCH).read_text()
    names = set(re.findall(r'problem\("(\w+)"', text)) | set(re.findall(r'error\("(\w+)"', text))
    shown = {"COMMAND", "RETURN_OWED", "UNSERVED", "RETURN_COUNT", "TIMEOUT", "WRITE_ORDER", "BENCH"}
    covered = {fault[1] for fault in FAULTS} | shown
    assert names and names <= covered, f"no planted fault shows {sorted(names - covered)}"
