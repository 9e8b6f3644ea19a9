"""Register block against the register map, the SPI protocol and cetara.registers."""
import copy
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

from cetara.params import BeamParams, ParameterSet  # noqa: E402
from cetara.registers import ID as ID_VALUE, VERSION as VERSION_VALUE, ParameterQueue, REFUSED  # noqa: E402

BUILD = Path(os.environ.get("REGS_BUILD", REPO / "build" / "unit" / "registers"))
VERILATOR = Path("/usr/local/bin/verilator")
COMMON = ["rtl/common/cetara_pkg.sv", "tb/unit/common/tb_support_pkg.sv", "rtl/common/sync_bits.sv",
          "rtl/common/reset_fanout.sv", "tb/sim_models/DP16KD.sv"]
BENCH = "tb/unit/registers/regs_tb.sv"
ASSERTIONS = "tb/assertions/regs_parameter_sets_assertions.sv"

SLOT_CYCLES = 61_440
STROBE_DELAY = 4             # clock edges from an SCLK edge to its register-bus strobe
DSP_PERIOD = 8.138
MASK32 = 0xFFFF_FFFF

# register map
ID, VERSION, RESET_CONTROL, STATUS, SLOT_COUNT, STROBE_STATUS, IRQ_STATUS, IRQ_ENABLE, STROBE_CONTROL = range(9)
STAGING = 0x080
SLOT_OFFSET, SET_SLOT, SET_COMMIT, SET_STATUS = 0x0C0, 0x0C1, 0x0C2, 0x0C3
XCVR = (0x040, 0x060)
TRAINING_ON, TRAINING_OFF, XCVR_SPI_CONTROL, XCVR_SPI_WRITE_DATA, XCVR_SPI_READ_DATA, XCVR_SPI_COMMAND = (
    0x04, 0x05, 0x08, 0x09, 0x0A, 0x0B)
IRQ_LOCK_A, IRQ_LOCK_B, IRQ_STROBE, IRQ_LATE, IRQ_DROPPED, IRQ_RESET = (1 << bit for bit in range(6))
IRQ_ALL = 0x3F

FIELD_MASKS = [MASK32, 0xFFFF, MASK32, 0xFFFF, 0xFFFF, 0xFFFF, 0x010F, 0x0F0F, 0xFF] + [0] * 7
FIELD_DEFAULTS = [0, 0, 0, 500, 100, 4352, 0x107, 0x603, 0] + [0] * 7


def window_of(address):
    """The unit window that an address is forwarded to, or None."""
    if 0x040 <= address <= 0x07F:
        offset = address & 0x1F
        if offset in (0x04, 0x05) or 0x08 <= offset <= 0x0F:
            return None
        return 0 if address < 0x060 else 1
    if 0x100 <= address <= 0x13F:
        return 2
    if 0x140 <= address <= 0x17F:
        return 3
    return None


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beam_from_words(words):
    """BeamParams from a beam's nine staging words."""
    return BeamParams(
        doppler_frequency=signed((words[1] & 0xFFFF) << 32 | words[0], 48),
        doppler_ramp=signed(words[2], 32), offset_step=words[3] & 0xFFFF, drift_step=words[4] & 0xFFFF,
        threshold=words[5] & 0xFFFF, offset_bins=words[6] & 0xF, enable=bool(words[6] >> 8 & 1),
        loop_gain_phase=words[7] & 0xF, loop_gain_frequency=words[7] >> 8 & 0xF, llr_offset=signed(words[8], 8))


def beam_from_packed(value):
    """BeamParams from the bench's hex print of a packed beam_params_t."""
    fields = []
    for width in (8, 4, 4, 16, 1, 4, 16, 16, 32, 48):
        fields.append(value & ((1 << width) - 1))
        value >>= width
    llr, gain_frequency, gain_phase, threshold, enable, bins, drift, step, ramp, frequency = fields
    return BeamParams(doppler_frequency=signed(frequency, 48), doppler_ramp=signed(ramp, 32), offset_step=step,
                      drift_step=drift, threshold=threshold, offset_bins=bins, enable=bool(enable),
                      loop_gain_phase=gain_phase, loop_gain_frequency=gain_frequency,
                      llr_offset=signed(llr, 8))


def default_staging():
    return [FIELD_DEFAULTS[address & 0xF] for address in range(64)]


def set_from_staging(staging, offset):
    return ParameterSet(beams=tuple(beam_from_words(staging[16 * b:16 * b + 9]) for b in range(4)),
                        slot_offset=offset)


# Verilator build

def build(directory, rtl=REPO / "rtl"):
    if not VERILATOR.exists():
        raise RuntimeError(f"{VERILATOR} not found")
    directory.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl / path[4:]) if path.startswith("rtl/") else str(REPO / path) for path in COMMON]
    sources += sorted(str(path) for path in (rtl / "regs").glob("*.sv"))
    sources += [str(REPO / BENCH), str(REPO / ASSERTIONS)]
    jobs = os.environ.get("UNIT_BUILD_JOBS", "2")
    command = [str(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "regs_tb",
               "-Mdir", str(directory), "-o", "sim", "--build-jobs", jobs] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(result.stdout[-3000:] + result.stderr[-3000:])
    return directory / "sim"


def planted_rtl(name, edits):
    """A copy of rtl/ under build/ with the given (file, original, replacement) edits."""
    directory = BUILD / "faults" / name
    rtl = directory / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(REPO / "rtl", rtl)
    for path, original, replacement in edits:
        text = (rtl / path).read_text()
        if text.count(original) != 1:
            raise AssertionError(f"{path} no longer holds {original!r} exactly once")
        (rtl / path).write_text(text.replace(original, replacement))
    return directory, rtl


# Command scripts

@dataclass
class Read:
    address: int
    count: int
    expect: object = None        # list of words, or a callable(words, log) returning a problem or None
    check: str = "READBACK"
    mask: int = MASK32


class Script:
    """Commands for the bench and the reads they expect, in order."""

    def __init__(self):
        self.lines = []
        self.reads = []

    def add(self, *fields):
        self.lines.append(" ".join(str(f) for f in fields))

    def write(self, address, *words, cut=0):
        self.add("write", f"{address:03x}", len(words), cut, *(f"{w & MASK32:08x}" for w in words))

    def read(self, address, count=1, expect=None, check="READBACK", mask=MASK32):
        self.add("read", f"{address:03x}", count)
        self.reads.append(Read(address, count, expect, check, mask))

    def raw(self, *data):
        self.add("raw", len(data), *(f"{b:02x}" for b in data))

    def wait(self, cycles):
        self.add("wait", int(cycles))

    def until(self, slot, cycle=0):
        self.add("until", slot & MASK32, cycle)

    def lookup(self, ages, settle=4):
        self.add("lookup", settle, *(f"{age & MASK32:x}" for age in ages))

    def text(self):
        return "\n".join(self.lines) + "\n"


# Log

@dataclass
class Log:
    lines: list
    output: str
    returncode: int
    problems: dict = field(default_factory=lambda: defaultdict(list))

    def kind(self, name):
        return [line[1:] for line in self.lines if line[0] == name]

    def problem(self, check, message):
        self.problems[check].append(message)

    def summary(self):
        return "\n".join(f"{check}: {len(items)}: {items[:3]}" for check, items in sorted(self.problems.items()))


def parse_log(text):
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "strobe" or kind == "strobe_phase":
            lines.append((kind, *fields[1:]))
        elif kind in ("bus",):
            lines.append((kind, int(fields[1]), fields[2], int(fields[3], 16), int(fields[4], 16), int(fields[5])))
        elif kind == "lookup":
            lines.append((kind, int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16),
                          int(fields[6], 16), int(fields[7], 16)))
        elif kind == "raw":
            lines.append((kind, int(fields[1]), [int(v, 16) for v in fields[2:]]))
        elif kind in ("write",):
            lines.append((kind, int(fields[1], 16), *map(int, fields[2:7]), [int(v, 16) for v in fields[7:]]))
        elif kind in ("read",):
            lines.append((kind, int(fields[1], 16), *map(int, fields[2:7]), [int(v, 16) for v in fields[7:]]))
        elif kind in ("rises",):
            lines.append((kind, [int(v) for v in fields[1:]]))
        elif kind in ("xword",):
            lines.append((kind, int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4]), int(fields[5])))
        elif kind in ("soft", "status", "event"):
            lines.append((kind, int(fields[1], 16), int(fields[2])))
        elif kind in ("slot", "sent", "fault", "irq", "reset", "release", "end", "mark", "request"):
            lines.append((kind, *map(int, fields[1:])))
        else:
            raise ValueError(f"log line {number} not understood: {line!r}")
    return lines


def run(binary, script, name, *plusargs, timeout=600):
    directory = BUILD / "runs" / name
    directory.mkdir(parents=True, exist_ok=True)
    commands = directory / "commands.txt"
    log_path = directory / "log.txt"
    commands.write_text(script.text())
    if log_path.exists():
        log_path.unlink()
    result = subprocess.run([str(binary), f"+commands={commands}", f"+log={log_path}", *plusargs],
                            capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    log = Log(parse_log(log_path.read_text()) if log_path.exists() else [], output, result.returncode)
    for check in re.findall(r"^ERROR (\w+)", output, re.M):
        log.problem(check, "reported by the bench")
    verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    if result.returncode != 0 or not verdict or not log.kind("end"):
        log.problem("BENCH", f"the bench did not finish: {output[-1500:]}")
    check_reads(log, script)
    check_bus(log)
    check_irq_after_resets(log)
    return log


def check_reads(log, script):
    reads = log.kind("read")
    if len(reads) != len(script.reads):
        log.problem("BENCH", f"{len(script.reads)} reads in the script, {len(reads)} in the log")
        return
    for entry, expected in zip(reads, script.reads):
        words = entry[6]
        if expected.expect is None:
            continue
        if callable(expected.expect):
            message = expected.expect(words, entry)
            if message:
                log.problem(expected.check, f"read {expected.address:03x}: {message}")
        else:
            got = [w & expected.mask for w in words]
            want = [got[k] if w is None else w & expected.mask for k, w in enumerate(expected.expect)]
            if got != want:
                log.problem(expected.check, f"read {expected.address:03x}: {[hex(w) for w in got]} "
                                            f"expected {[hex(w) for w in want]}")


def check_bus(log):
    """Every forwarded word reaches its window once and a read returns what the window drove.

    The SCLK edge is taken by the first synchronizer flop at the next clock edge, the second
    flop shows it one cycle later, it is detected in the cycle after that, and the strobe
    comes in the cycle after the detection: the cycle that starts at the fourth clock edge
    after the SCLK edge.
    """
    transactions = []
    resets = []
    pending = None
    for line in log.lines:
        if line[0] in ("write", "read"):
            pending = line
        elif line[0] == "rises" and pending is not None:
            transactions.append((pending, line[1]))
            pending = None
        elif line[0] == "reset":
            resets.append((line[1], line[1] + line[2]))
    bus = [line for line in log.kind("bus")]
    seen = set()
    for (kind, address, count, *rest), rises in transactions:
        if kind == "write":
            cut, start, end, _, words = rest
            if any(start <= reset_end and reset_start <= end for reset_start, reset_end in resets):
                continue
            for k, word in enumerate(words):
                target = window_of(address + k)
                matches = [b for b in bus if b[1] == "write" and start <= b[4] <= end + 4
                           and b[2] == ((address + k) & 0x3F) and b[0] == target]
                if k == count - 1 and cut:
                    cut_matches = [b for b in bus if b[1] == "write" and start <= b[4] <= end + 4
                                   and b[2] == ((address + k) & 0x3F)]
                    if cut_matches:
                        log.problem("CUT_SHORT", f"cut word at {address + k:03x} reached the bus")
                    continue
                if target is None:
                    continue
                if len(matches) != 1 or matches[0][3] != word:
                    log.problem("WINDOW", f"write {address + k:03x}: window {target} saw {matches}")
                    continue
                seen.add(matches[0])
                if k < len(rises) and matches[0][4] != rises[k] + STROBE_DELAY:
                    log.problem("BUS_TIMING", f"write strobe at {matches[0][4]}, last edge at {rises[k]}")
        else:
            start, end, _, _, words = rest
            if any(start <= reset_end and reset_start <= end for reset_start, reset_end in resets):
                continue
            for k in range(count + 1):
                target = window_of(address + k)
                matches = [b for b in bus if b[1] == "read" and start <= b[4] <= end + 4
                           and b[2] == ((address + k) & 0x3F) and b[0] == target]
                if target is None:
                    continue
                if len(matches) != 1:
                    log.problem("WINDOW", f"read {address + k:03x}: window {target} saw {matches}")
                    continue
                seen.add(matches[0])
                # the fetch may take a cycle longer than a write, as long as the word is back two
                # cycles later, well before the next edge loads it
                if not rises[k] + STROBE_DELAY - 1 <= matches[0][4] <= rises[k] + STROBE_DELAY + 1:
                    log.problem("BUS_TIMING", f"read strobe at {matches[0][4]}, fetching edge at {rises[k]}")
                if k < count and words[k] != matches[0][3]:
                    log.problem("WINDOW_READ", f"read {address + k:03x} returned {words[k]:08x}, "
                                               f"window drove {matches[0][3]:08x}")
                # a word the master clocks is taken once, as the next one is fetched; the
                # word fetched ahead is not
                taken = [b for b in bus if b[1] == "taken" and start <= b[4] <= end + 4
                         and b[2] == ((address + k) & 0x3F) and b[0] == target]
                seen.update(taken)
                following = [b for b in bus if b[1] == "read" and b[0] == window_of(address + k + 1)
                             and b[2] == ((address + k + 1) & 0x3F) and start <= b[4] <= end + 4]
                if k < count:
                    limit = following[0][4] if following else rises[k + 1] + STROBE_DELAY + 2
                    if len(taken) != 1 or not rises[k + 1] + 3 <= taken[0][4] < limit:
                        log.problem("TAKEN", f"read {address + k:03x}: taken {taken}, "
                                             f"next fetch edge {rises[k + 1]}")
                if k == count and taken:
                    log.problem("TAKEN", f"read-ahead word {address + k:03x} taken")
    for line in bus:
        if line not in seen and not any(s <= line[4] <= e + 100 for s, e in resets):
            log.problem("WINDOW", f"unexpected window access {line}")


def irq_level(log, cycle):
    """IRQ_N in the cycle with this index, from the logged changes (high before the first)."""
    level = 1
    for value, at in log.kind("irq"):
        if at > cycle:
            break
        level = value
    return level


def irq_bit_releases(log):
    """Cycles from which a logged write has cleared IRQ_STATUS bit 5 or its enable bit."""
    return sorted(cycle + 2 for cycle, kind, address, word in word_strobes(log) if kind == "write" and (
        (address == IRQ_STATUS and word & IRQ_RESET) or (address == IRQ_ENABLE and not word & IRQ_RESET)))


def check_irq_after_resets(log):
    """IRQ_N is high from the first edge in each register reset to its release, falls at the
    first edge after the release and stays low until a write clears IRQ_STATUS bit 5 or
    IRQ_ENABLE bit 5. The change logged in cycle 0 is the pin before any clock edge."""
    releases = [entry[0] for entry in log.kind("release")]
    starts = [0] + [entry[0] for entry in log.kind("reset")]
    clears = irq_bit_releases(log)
    changes = [entry for entry in log.kind("irq") if entry[1] >= 1]
    for index, (start, release) in enumerate(zip(starts, releases)):
        during = [entry for entry in changes if start + 1 < entry[1] <= release]
        if irq_level(log, start + 1) != 1 or during:
            log.problem("IRQ_RESET", f"IRQ_N not held high in the reset from {start} to {release}: {during}")
        if (0, release + 1) not in changes:
            log.problem("IRQ_RESET", f"IRQ_N did not fall at {release + 1}, after the release at {release}")
            continue
        limit = min([c for c in clears if c > release] + starts[index + 1:index + 2] + [1 << 62])
        early = [entry for entry in changes if release + 1 < entry[1] < limit]
        if early:
            log.problem("IRQ_RESET", f"IRQ_N rose at {early[0][1]} after the release at {release}, "
                                     f"before bit 5 was cleared or disabled (at {limit})")


def masked(words):
    return [w & FIELD_MASKS[a & 0xF] for a, w in enumerate(words)]


# System registers, SPI protocol and windows

RESET_DEFAULTS = {ID: ID_VALUE, VERSION: VERSION_VALUE, RESET_CONTROL: 0, STATUS: 0, SLOT_COUNT: 0,
                  STROBE_STATUS: 0, IRQ_STATUS: IRQ_RESET, IRQ_ENABLE: IRQ_RESET, STROBE_CONTROL: 3}


def defaults_script(script):
    """Reads of every register that the reset table gives, as they must be after a reset."""
    script.read(0x000, 9, expect=[RESET_DEFAULTS[a] for a in range(9)], check="DEFAULTS")
    script.read(STAGING, 64, expect=masked(default_staging()), check="DEFAULTS")
    script.read(SLOT_OFFSET, 4, expect=[0, 0, None, 0], check="DEFAULTS")
    for base in XCVR:
        script.read(base + TRAINING_ON, 2, expect=[0, 0], check="DEFAULTS")
        script.read(base + XCVR_SPI_CONTROL, 8, expect=[0x800, 0, 0, 0, 0, 0, 0, 0], check="DEFAULTS")


def system_script(rng):
    script = Script()
    defaults_script(script)

    # unused addresses read zero and ignore writes
    script.write(0x009, *[rng.getrandbits(32) for _ in range(7)])
    script.read(0x009, 0x37, expect=[0] * 0x37, check="UNUSED")
    script.write(0x0C4, 0xFFFF_FFFF, 0x1234_5678)
    script.read(0x0C4, 0x3C, expect=[0] * 0x3C, check="UNUSED")
    script.read(0x180, 16, expect=[0] * 16, check="UNUSED")
    script.read(0xFFFE, 2, expect=[0, 0], check="UNUSED")
    for base in XCVR:
        script.read(base + 0x0C, 4, expect=[0] * 4, check="UNUSED")

    # read-only registers ignore writes
    script.write(ID, 0, 0, 0xFF, 0xFF, 0x1234)
    script.read(ID, 5, expect=[ID_VALUE, VERSION_VALUE, 0xFF, 0, None], check="READBACK")

    # read-write registers, with their widths, in one burst and back
    values = [0x5A, IRQ_ALL, 0xFFFF_FFF6]
    script.write(RESET_CONTROL, 0xFFFF_FF00 | values[0])
    script.write(IRQ_ENABLE, 0xFFFF_FFC0 | values[1], values[2])
    script.read(RESET_CONTROL, 1, expect=[values[0]])
    script.read(IRQ_ENABLE, 2, expect=[values[1], 0x6])
    script.write(IRQ_ENABLE, 0, 3)
    script.write(RESET_CONTROL, 0xA5)
    script.write(RESET_CONTROL, 0)

    # status levels, through their synchronizers; bit 6 is clear while the timer is unaligned
    for level in (0x7F, 0x15, 0x6A, 0x00):
        script.add("status", f"{level:02x}")
        script.wait(10)
        expected = (level & 0x3F) | (level >> 6 & 1) << 7
        script.read(STATUS, 1, expect=[expected], check="STATUS")

    # staging registers keep only their fields; SLOT_OFFSET and SET_SLOT are whole words
    staging = [rng.getrandbits(32) for _ in range(64)]
    script.write(STAGING, *staging, 0x1357_9BDF, 0x2468_ACE0)
    script.read(STAGING, 66, expect=masked(staging) + [0x1357_9BDF, 0x2468_ACE0])
    for base, words in zip(XCVR, ([0x0BAD_F00D, 0x1234_5678], [0xCAFE_0001, 0x8000_0000])):
        script.write(base + TRAINING_ON, *words)
        script.write(base + XCVR_SPI_CONTROL, 0xFFFF_0000, 0xDEAD_BEEF)
        script.read(base + TRAINING_ON, 2, expect=words)
        script.read(base + XCVR_SPI_CONTROL, 2, expect=[0, 0xDEAD_BEEF], mask=0xFF3F_FFFF)
        script.write(base + XCVR_SPI_CONTROL, 0x800)

    # a word cut short by CS_N never lands, whatever bit it stops at
    script.write(SLOT_OFFSET, 0x1111_1111, 0x2222_2222)
    for cut in (1, 8, 16, 31):
        script.write(SLOT_OFFSET, 0x3333_3333, 0x4444_4444, cut=cut)
        script.read(SLOT_OFFSET, 2, expect=[0x3333_3333, 0x2222_2222], check="CUT_SHORT")
        script.write(SLOT_OFFSET, 0x1111_1111, 0x2222_2222)
    script.write(SET_SLOT, 0x5555_5555, cut=24)
    script.read(SLOT_OFFSET, 2, expect=[0x1111_1111, 0x2222_2222], check="CUT_SHORT")
    script.write(0x100, 0x7777_7777, 0x8888_8888, cut=31)
    script.write(0x144, 0x9999_9999, cut=4)

    # unknown commands, and valid ones that stop inside the header, change nothing
    for data in ([0x00, 0x00, 0xC0, 0xFF, 0xFF, 0xFF, 0xFF], [0x07, 0x00, 0xC1, 0, 0, 0, 1],
                 [0xFF, 0x00, 0x02, 0xAA, 0xAA, 0xAA, 0xAA], [0x0B, 0x00, 0x00, 0, 0, 0, 0, 0, 0, 0],
                 [0x01, 0x01, 0x00, 0x12, 0x34, 0x56, 0x78], [0x02, 0x00], [0x03, 0x00, 0x00]):
        script.raw(*data)
    script.read(SLOT_OFFSET, 2, expect=[0x1111_1111, 0x2222_2222], check="UNKNOWN_COMMAND")
    script.read(ID, 1, expect=[ID_VALUE], check="UNKNOWN_COMMAND")
    return script


def check_raw(log):
    for entry in log.kind("raw"):
        if any(entry[1]):
            log.problem("MISO_IDLE", f"MISO showed {entry[1]} during an ignored transfer")


def check_soft_reset(log, expected):
    values = [entry[0] for entry in log.kind("soft")]
    if values != expected:
        log.problem("SOFT_RESET", f"soft_reset went {values}, expected {expected}")


@pytest.fixture(scope="module")
def binary():
    return build(BUILD / "verilator")


def test_system_registers_and_spi(binary):
    """Reset defaults, unused addresses, widths, status levels, cut-short words and unknown commands.

    Seen to fail on a copy of the RTL with each of: THRESHOLD defaulting to 4097 (DEFAULTS), the
    LOOP_CONTROL mask widened to 0x0FFF (READBACK), a cut last word written as CS_N rises
    (CUT_SHORT), MISO left at its last bit when CS_N rises (MISO_IDLE), MISO two cycles late
    (MISO_TIMING), the status bits 4 and 5 crossed (STATUS), the system registers aliased at
    0x010 (UNUSED), command 0x07 taken as a write (UNKNOWN_COMMAND) and RESET_CONTROL bit 0
    stuck (SOFT_RESET); see FAULTS.
    """
    log = run(binary, system_script(random.Random(1)), "system")
    check_raw(log)
    check_soft_reset(log, [0xFF, 0x5A, 0xA5, 0x00])
    assert not log.problems, log.summary()


def window_script(rng):
    script = Script()
    for base in (0x040, 0x060):
        words = [rng.getrandbits(32) for _ in range(32)]
        words[XCVR_SPI_CONTROL:XCVR_SPI_COMMAND + 1] = [0x800, 0, 0, 0]    # no mailbox word
        script.write(base, *words)
        script.read(base, 32, expect=[None] * 4 + [words[4], words[5]] + [None] * 26, mask=MASK32)
    for base in (0x100, 0x140):
        script.write(base, *[rng.getrandbits(32) for _ in range(64)])
        script.read(base, 64)
    # bursts that cross into and out of a window
    script.write(0x0FE, *[rng.getrandbits(32) for _ in range(4)])
    script.read(0x0FE, 4, expect=[0, 0, None, None])
    script.write(0x17E, *[rng.getrandbits(32) for _ in range(4)])
    script.read(0x17E, 4, expect=[None, None, 0, 0])
    script.read(0x03E, 4, expect=[0, 0, None, None])
    for _ in range(20):
        address = rng.choice([0x040, 0x060, 0x100, 0x140]) + rng.randrange(64 if rng.random() < 0.5 else 32)
        script.write(address, rng.getrandbits(32))
        script.read(address, rng.randrange(1, 4))
    return script


def test_unit_windows(binary):
    """Strobes, address, data and read timing of the four windows; SPI-master offsets stay local.

    The bench drives a window's read word only in the second cycle after the strobe. Seen to
    fail with the read word taken one cycle early (WINDOW_READ), window 2 decoded at 0x180
    (WINDOW), every window strobed on a read (WINDOW_ONE) and the fetch moved to the sixth bit
    (BUS_TIMING); see FAULTS.
    """
    log = run(binary, window_script(random.Random(2)), "windows")
    assert not log.problems, log.summary()


# Interrupts

def irq_script():
    script = Script()

    # the registers-reset bit holds the pin low until it is cleared
    script.read(IRQ_STATUS, 2, expect=[IRQ_RESET, IRQ_RESET], check="IRQ")
    script.add("mark", 10)
    script.write(IRQ_STATUS, IRQ_RESET)
    script.add("mark", 11)
    script.read(IRQ_STATUS, 2, expect=[0, IRQ_RESET], check="IRQ")
    for bits, expected in ((1, IRQ_LOCK_A), (2, IRQ_LOCK_B), (4, IRQ_DROPPED)):
        script.add("event", f"{bits:x}")
        script.read(IRQ_STATUS, 1, expect=[expected], check="IRQ")
        script.write(IRQ_STATUS, expected)
    script.read(IRQ_STATUS, 1, expect=[0], check="IRQ")

    # write 1 to clear, bit by bit
    script.add("event", "7")
    script.write(IRQ_STATUS, 0)
    script.read(IRQ_STATUS, 1, expect=[IRQ_LOCK_A | IRQ_LOCK_B | IRQ_DROPPED], check="IRQ")
    script.write(IRQ_STATUS, IRQ_LOCK_B)
    script.read(IRQ_STATUS, 1, expect=[IRQ_LOCK_A | IRQ_DROPPED], check="IRQ")

    # the pin follows the enabled bits
    script.add("mark", 1)
    script.write(IRQ_ENABLE, IRQ_LOCK_B)
    script.add("mark", 2)
    script.write(IRQ_ENABLE, IRQ_LOCK_A)
    script.add("mark", 3)
    script.write(IRQ_STATUS, IRQ_LOCK_A | IRQ_DROPPED)
    script.add("mark", 4)
    script.write(IRQ_ENABLE, IRQ_ALL)
    script.add("mark", 5)
    script.add("event", "4")
    script.wait(10)
    script.add("mark", 6)
    script.write(IRQ_STATUS, IRQ_ALL)
    script.add("mark", 7)

    # an event in the cycle of its clearing write, or after it, stays set
    for offset in (-2, -1, 0, 1, 2):
        script.write(IRQ_ENABLE, 0)
        script.add("event_at_write", "1", offset)
        script.write(IRQ_STATUS, IRQ_LOCK_A)
        script.read(IRQ_STATUS, 1, expect=[IRQ_LOCK_A if offset >= 0 else 0], check="IRQ_CLEAR")
        script.write(IRQ_STATUS, IRQ_ALL)
    return script


def log_marks(log):
    """Cycle and log line index of every mark."""
    return {line[1]: (line[2], index) for index, line in enumerate(log.lines) if line[0] == "mark"}


def check_pin_after_writes(log, expected, check):
    """For each (mark, level), the write after the mark moves the pin to the level two cycles
    after the strobe of its last word, and nothing else moves it before the next mark (None
    for no change)."""
    marks = log_marks(log)
    irq = log.kind("irq")
    order = sorted(marks, key=lambda mark: marks[mark][0])
    for mark, level in expected:
        following = [line for line in log.lines[marks[mark][1]:] if line[0] == "rises"]
        later = [marks[m][0] for m in order if marks[m][0] > marks[mark][0]]
        if not following or not later:
            log.problem("BENCH", f"no write or no mark after mark {mark}")
            continue
        changes = [entry for entry in irq if marks[mark][0] <= entry[1] <= later[0]]
        want = [] if level is None else [(level, following[0][1][-1] + STROBE_DELAY + 2)]
        if changes != want:
            log.problem(check, f"write after mark {mark}: pin changes {changes}, expected {want}")


def check_irq_pin(log):
    """The pin moves two cycles after the strobe of the write, or the event, that changes the status."""
    marks = log_marks(log)
    irq = log.kind("irq")
    check_pin_after_writes(log, ((10, 1), (1, None), (2, 0), (3, 1), (4, None), (6, 1)), "IRQ_PIN")
    events = [entry for entry in log.kind("event") if marks[5][0] <= entry[1] <= marks[6][0]]
    falls = [entry for entry in irq if marks[5][0] <= entry[1] <= marks[6][0]]
    if len(events) != 1 or falls != [(0, events[0][1] + 2)]:
        log.problem("IRQ_PIN", f"event {events} moved the pin {falls}")


def test_interrupts(binary):
    """IRQ_STATUS set by events and cleared by writing 1; the pin follows status and enable one cycle later.

    The run starts with bit 5 set by the reset, and its clear lets the pin rise. An event is
    placed at cycles -2 to +2 around the strobe of the write that clears its bit. Seen to fail
    with the clear applied after the events are merged (IRQ_CLEAR), the pin a cycle late
    (IRQ_PIN) and the two lock-lost events crossed (IRQ); see FAULTS.
    """
    log = run(binary, irq_script(), "irq")
    check_irq_pin(log)
    assert not log.problems, log.summary()


# Slot timer and strobe check

LEAD = 28.5                  # ns from the strobe edge at the pin to the slot start, in place


def cycle_start(cycle):
    """Time in ns at which the bench's cycle with this index begins."""
    return DSP_PERIOD / 2 + DSP_PERIOD * (cycle - 1)


def strobe_status(missing, misplaced):
    return misplaced << 16 | missing


class StrobeScript(Script):
    """A script that keeps count of slots, so reads land mid-slot."""

    def __init__(self):
        super().__init__()
        self.slot = 0

    def next_slot(self, cycle=30_000, slots=1):
        self.slot += slots
        self.until(self.slot, cycle)

    def status(self, missing, misplaced, check="STROBE"):
        self.read(STROBE_STATUS, 1, expect=[strobe_status(missing, misplaced)], check=check)


def strobe_basic_script():
    script = StrobeScript()
    script.read(STATUS, 1, expect=[0], check="FAULT_LEVEL")
    script.add("strobe", 0, LEAD)
    script.next_slot()
    script.status(0, 0)
    script.read(STATUS, 1, expect=[0x40], check="FAULT_LEVEL")
    script.read(IRQ_STATUS, 1, expect=[IRQ_RESET], check="STROBE")
    script.next_slot(slots=2)
    script.status(0, 0)

    # one missing strobe
    script.add("strobe_off", 0)
    script.next_slot(1000)
    script.add("strobe", 0, LEAD)
    script.read(STATUS, 1, expect=[0], check="FAULT_LEVEL")
    script.next_slot()
    script.read(STATUS, 1, expect=[0x40], check="FAULT_LEVEL")
    script.status(1, 0)
    script.status(0, 0)
    script.read(IRQ_STATUS, 1, expect=[IRQ_RESET | IRQ_STROBE], check="STROBE")
    script.write(IRQ_STATUS, IRQ_STROBE)

    # one misplaced strobe 20 us into a slot, with the in-place strobe still there
    script.add("strobe", 1, -20_000.0)
    script.next_slot(25_000)
    script.add("strobe_off", 1)
    script.read(STATUS, 1, expect=[0], check="FAULT_LEVEL")
    script.next_slot()
    script.read(STATUS, 1, expect=[0x40], check="FAULT_LEVEL")
    script.status(0, 1)
    script.read(IRQ_STATUS, 1, expect=[IRQ_RESET | IRQ_STROBE], check="STROBE")
    script.write(IRQ_STATUS, IRQ_STROBE)

    # a stray periodic pulse never pulls the timer away from an in-place strobe
    script.add("strobe", 1, -5_000.0)
    script.next_slot(slots=5)
    script.add("strobe_off", 1)
    script.status(0, 5)
    script.next_slot(slots=2)
    script.status(0, 0)
    return script


def check_slot_lengths(log, short=()):
    """Every slot has 61,440 cycles except those ending at the given slot counts."""
    for count, cycle, length in log.kind("slot")[2:]:
        if count - 1 in short:
            continue
        if length != SLOT_CYCLES:
            log.problem("SLOT_LENGTH", f"slot {count - 1} lasted {length} cycles")
    counts = [entry[0] for entry in log.kind("slot")]
    if counts != list(range(len(counts))):
        log.problem("SLOT_LENGTH", f"slot counts {counts[:8]}...")


def check_fault_level(log):
    """strobe_fault falls only in the second cycle of a slot, and rises there (a missing strobe)
    or in the cycle after the detection of a strobe (a misplaced one), which begins 1 to 4
    cycles after the strobe's edge at the pin."""
    starts = {entry[1] for entry in log.kind("slot")}
    strobes = [float(entry[2]) for entry in log.lines if entry[0] == "strobe"]
    for level, cycle in log.kind("fault"):
        if cycle - 1 in starts:
            continue
        if level == 1 and any(DSP_PERIOD < cycle_start(cycle) - t <= 4 * DSP_PERIOD for t in strobes):
            continue
        log.problem("FAULT_LEVEL", f"strobe_fault went to {level} in cycle {cycle}")


def test_slot_timer_and_strobe_check(binary):
    """Slot length, in-place, missing and misplaced strobes, STATUS bit 6, IRQ bit 2, stray pulses.

    Seen to fail with the slot one cycle short (SLOT_LENGTH), slot_start a cycle early (TIMER),
    a missing strobe not raising strobe_fault (FAULT_LEVEL), the in-place strobe not restarting
    the candidate count (SLOT_LENGTH) and STROBE_STATUS not cleared by its read (STROBE); see
    FAULTS.
    """
    log = run(binary, strobe_basic_script(), "strobe_basic")
    check_slot_lengths(log)
    check_fault_level(log)
    assert not log.problems, log.summary()


def realign_script(needed, shift, gap=False, period=SLOT_CYCLES, lead=LEAD):
    """The strobe moves by shift cycles for good, or runs with another period."""
    script = StrobeScript()
    if needed != 3:
        script.write(STROBE_CONTROL, needed)
    script.add("strobe", 0, LEAD)
    script.next_slot(slots=2)
    script.status(0, 0)
    script.add("strobe_period", 0, period)
    script.add("strobe", 0, lead - shift * DSP_PERIOD)
    if gap:
        script.next_slot(40_000, slots=2)
        script.add("strobe_off", 0)
        script.next_slot(40_000)
        script.add("strobe", 0, lead - shift * DSP_PERIOD)
    script.next_slot(40_000, slots=max(needed, 1) + 2)
    return script


def realign_outcome(log):
    """The slots cut short and, for each, the lead of the strobe that ended it (ns from its
    edge at the pin to the start of the next slot)."""
    slots = log.kind("slot")
    strobes = [float(entry[2]) for entry in log.lines if entry[0] == "strobe"]
    short, leads = [], []
    for count, cycle, length in slots[1:]:
        if length != SLOT_CYCLES:
            short.append(count - 1)
            start = cycle_start(cycle)
            leads.append(start - max(t for t in strobes if t < start))
    return short, leads


@pytest.mark.parametrize("needed, shift, gap, period, missing, misplaced", [
    (3, 700, False, SLOT_CYCLES, 3, 3),
    (3, -700, False, SLOT_CYCLES, 2, 3),
    (0, 700, False, SLOT_CYCLES, 1, 1),
    (1, 20_000, False, SLOT_CYCLES, 1, 1),
    (5, 700, False, SLOT_CYCLES, 5, 5),
    (3, 700, True, SLOT_CYCLES, 6, 5),
    (3, 700, False, SLOT_CYCLES + 1, 3, 3),
    (3, 700, False, SLOT_CYCLES - 1, 3, 3),
], ids=["later", "earlier", "control0", "control1", "control5", "gap", "period+1", "period-1"])
def test_strobe_realignment(binary, needed, shift, gap, period, missing, misplaced):
    """A strobe that moves for good re-aligns the timer at the STROBE_CONTROL-th consistent strobe.

    The counts are the missing and misplaced strobes before the timer realigned, and exactly
    one slot is cut short. A gap of more than a slot without a candidate restarts the count.
    Seen to fail with the re-alignment one strobe late (REALIGN) and with 0 not acting as 1
    (REALIGN); see FAULTS.
    """
    name = f"realign_{needed}_{shift}_{int(gap)}_{period}"
    script = realign_script(needed, shift, gap, period)
    script.read(STROBE_STATUS, 1)
    script.status(0, 0, check="REALIGN")
    log = run(binary, script, name)
    short, leads = realign_outcome(log)
    words = log.kind("read")
    counts = words[-2][6][0]
    if (counts & 0xFFFF, counts >> 16) != (missing, misplaced):
        log.problem("REALIGN", f"{counts & 0xFFFF} missing and {counts >> 16} misplaced, "
                               f"expected {missing} and {misplaced}")
    if len(short) != 1:
        log.problem("REALIGN", f"short slots {short}")
    check_slot_lengths(log, short)
    assert not log.problems, log.summary()


@pytest.mark.parametrize("period", [SLOT_CYCLES + 2, SLOT_CYCLES - 2])
def test_inconsistent_strobes_never_realign(binary, period):
    """Strobes 61,442 or 61,438 cycles apart are never consistent, so the timer keeps its phase."""
    script = realign_script(3, 5000, period=period)
    log = run(binary, script, f"inconsistent_{period}")
    short, _ = realign_outcome(log)
    if short:
        log.problem("REALIGN", f"short slots {short}")
    check_slot_lengths(log)
    assert not log.problems, log.summary()


# Parameter sets against cetara.registers.ParameterQueue

RACE_LEADS = [60, 52, 48, 46, 44, 42, 40, 36, 30, 20, 8, 2, -2]


def commit_script(rng, slots, race=False):
    """Random staging writes, commits for earlier, current, near and far slots, SET_STATUS and
    IRQ reads after each commit, and lookups of every age early in each slot. With race, the
    commits' strobes fall within a few cycles of a slot boundary instead."""
    script = StrobeScript()
    for slot in range(1, slots):
        script.until(slot, 300)
        script.lookup([0, 1, 2, 3])
        script.lookup([rng.choice([4, 100, 1 << 31, MASK32, (1 << 31) + 7, 0]) for _ in range(4)])
        if race:
            # the commit's strobe comes 983 cycles after the transfer starts
            script.until(slot, 61_440 - 983 - RACE_LEADS[(slot - 1) % len(RACE_LEADS)])
            commits = 1
        else:
            commits = rng.randrange(1, 4)
        for _ in range(commits):
            if not race:
                if rng.random() < 0.3:
                    script.write(STAGING, *[rng.getrandbits(32) for _ in range(64)])
                else:
                    for _ in range(rng.randrange(1, 4)):
                        address = STAGING + 16 * rng.randrange(4) + rng.randrange(9)
                        script.write(address, rng.getrandbits(32))
            target = slot + rng.choice([-5, -1, 0, 1, 1, 2, 2, 3, 4, 5, 6, 1 << 31, (1 << 31) - 1, -(1 << 31) + 1])
            if race:
                target = slot + 1
            script.write(SLOT_OFFSET, rng.getrandbits(32), target & MASK32, 1)
            if not race:
                script.read(SET_STATUS, 1)
                script.read(IRQ_STATUS, 1)
                script.write(IRQ_STATUS, IRQ_LATE)
        if race:
            script.until(slot + 1, 2000)
            script.lookup([0, 1, 2, 3])
            script.read(SET_STATUS, 1)
            script.read(IRQ_STATUS, 1)
            script.write(IRQ_STATUS, IRQ_LATE)
    script.until(slots, 300)
    script.lookup([0, 1, 2, 3])
    script.read(SET_STATUS, 1)
    return script


def word_strobes(log):
    """(cycle of the register-bus strobe, kind, address, word) of every word the master moved,
    in time order, with the reads' words; transfers that overlap a reset are left out."""
    resets = [(entry[0], entry[0] + entry[1]) for entry in log.kind("reset")]
    items, pending = [], None
    for line in log.lines:
        if line[0] in ("write", "read"):
            pending = line
        elif line[0] == "rises" and pending is not None:
            kind, address, count, *rest = pending
            start, end = (rest[1], rest[2]) if kind == "write" else (rest[0], rest[1])
            pending_words = rest[-1]
            if not any(start <= reset_end and reset_start <= end for reset_start, reset_end in resets):
                cut = rest[0] if kind == "write" else 0
                for k, word in enumerate(pending_words):
                    if kind == "write" and cut and k == count - 1:
                        continue
                    items.append((line[1][k] + STROBE_DELAY, kind, address + k, word))
            pending = None
    return items


class SetState:
    """One reading of the run: the model queue, the late flag not yet read and cleared, and a
    commit whose decision was taken after the given boundary."""

    def __init__(self, queue, late_seen=False, deferred=None):
        self.queue, self.late_seen, self.deferred = queue, late_seen, deferred

    def copy(self):
        return SetState(copy.deepcopy(self.queue), self.late_seen, self.deferred)

    def commit(self, parameter_set, set_slot):
        result = self.queue.commit(parameter_set, set_slot)
        self.late_seen |= result.late and result.outcome != REFUSED


def replay_sets(log):
    """Replays commits, boundaries, lookups and status reads through ParameterQueue.

    A commit whose strobe comes within 100 cycles of a boundary may be decided on either side
    of it, so both readings are followed until a read or lookup tells them apart.
    """
    staging = default_staging()
    offset = set_slot = 0
    states = [SetState(ParameterQueue(initial=set_from_staging(staging, 0)))]
    events = [(cycle, 1, kind, address, word) for cycle, kind, address, word in word_strobes(log)]
    events += [(entry[1], 0, "slot", entry[0], None) for entry in log.kind("slot")]
    events += [(entry[3], 2, "lookup", entry, None) for entry in log.kind("lookup")]
    boundaries = [entry[1] for entry in log.kind("slot")]
    answers = {}

    def observe(description, check, expected_of):
        nonlocal states
        matching = [state for state in states if check(state)]
        if not matching:
            log.problem("SETS", f"{description}, model {expected_of(states[0])}")
            return
        states = matching

    for cycle, _, kind, address, word in sorted(events, key=lambda e: (e[0], e[1])):
        if kind == "slot":
            for state in states:
                while state.queue.slot_count != address:
                    state.queue.advance()
                if state.deferred is not None:
                    state.commit(*state.deferred)
                    state.deferred = None
        elif kind == "write":
            if STAGING <= address < STAGING + 64:
                staging[address - STAGING] = word & FIELD_MASKS[address & 0xF]
            elif address == SLOT_OFFSET:
                offset = word
            elif address == SET_SLOT:
                set_slot = word
            elif address == SET_COMMIT and word & 1:
                committed = (set_from_staging(staging, offset), set_slot)
                if any(cycle <= b <= cycle + 100 for b in boundaries):
                    after = [state.copy() for state in states]
                    for state in after:
                        state.deferred = committed
                    for state in states:
                        state.commit(*committed)
                    states += after
                else:
                    for state in states:
                        state.commit(*committed)
            elif address == IRQ_STATUS and word & IRQ_LATE:
                for state in states:
                    state.late_seen = False
        elif kind == "read" and address == SET_STATUS:
            observe(f"SET_STATUS {word:08x} at {cycle}",
                    lambda state: copy.deepcopy(state.queue).read_status() == word,
                    lambda state: f"{copy.deepcopy(state.queue).read_status():08x}")
            for state in states:
                state.queue.read_status()
        elif kind == "read" and address == IRQ_STATUS:
            observe(f"IRQ bit 3 {bool(word & IRQ_LATE)} at {cycle}",
                    lambda state: state.late_seen == bool(word & IRQ_LATE), lambda state: state.late_seen)
        elif kind == "lookup":
            count, beam, query, _, packed, slot_offset, effective = address
            got = (beam_from_packed(packed), slot_offset, effective)

            def answer(state):
                parameter_set, effective_model = state.queue.in_force(query)
                return parameter_set.beams[beam], parameter_set.slot_offset, effective_model

            if states[0].queue.slot_count != count:
                log.problem("BENCH", f"lookup at slot {count} while the model is at {states[0].queue.slot_count}")
                continue
            observe(f"lookup beam {beam} slot {query} at {count}: {got}", lambda state: answer(state) == got,
                    answer)
            if (count - query) & MASK32 < 3:
                if answers.setdefault((beam, query), got) != got:
                    log.problem("LOOKUP_HISTORY", f"beam {beam} slot {query} answered {got} after "
                                                 f"{answers[(beam, query)]}")
    return states


def test_parameter_sets_against_model(binary):
    """Commits (on time, late, replaced, refused), the history and every lookup age, bit for bit.

    Lookups are taken at the fourth edge after the query changes. Seen to fail with a commit
    judged late only when the set slot is behind (SETS), the history kept one slot short
    (SETS), the refused count not cleared by its read (SETS), the lookup answer registered
    once more (SETS), a beam's answer reloaded from the other beam's turn (LOOKUP_STEADY) and
    the oldest history entry frozen (LOOKUP_HISTORY); see FAULTS.
    """
    log = run(binary, commit_script(random.Random(5), 14), "sets")
    replay_sets(log)
    assert not log.problems, log.summary()


def test_commit_at_a_boundary(binary):
    """Commits whose strobe falls within a few cycles before a slot boundary.

    Either reading (decided before the boundary and due at the next slot, or decided after it
    and late) is accepted, but a slot's lookups must never change once answered. Seen to fail
    with the decision allowed in the cycle of a boundary (SETS) and, in the parameter-set run,
    the oldest history entry frozen (LOOKUP_HISTORY); see FAULTS.
    """
    log = run(binary, commit_script(random.Random(6), len(RACE_LEADS) + 1, race=True), "sets_race")
    replay_sets(log)
    assert not log.problems, log.summary()


# Transceiver SPI masters

MISO_WORDS = (0x5A3C_E187, 0xC3A5_0F96)


class XcvrScript(Script):
    """Expected words per transceiver, as (bits, value, answered training word, half period)."""

    def __init__(self):
        super().__init__()
        self.words = ([], [])
        self.bits, self.half = 0, 8

    def control(self, side, length, half):
        self.write(XCVR[side] + XCVR_SPI_CONTROL, length | half << 8)
        self.add("half_period", side, max(half, 2))
        self.bits = min(length, 32)
        self.half = max(half, 2)

    def mailbox(self, side, value, busy=False):
        self.write(XCVR[side] + XCVR_SPI_WRITE_DATA, value)
        self.write(XCVR[side] + XCVR_SPI_COMMAND, 1)
        if busy:
            self.read(XCVR[side] + XCVR_SPI_COMMAND, 1, expect=[1], mask=0x3, check="XSPI")
        self.add("wait_idle")
        self.read(XCVR[side] + XCVR_SPI_COMMAND, 1, expect=[0], mask=0x3, check="XSPI")
        if self.bits:
            self.words[side].append((self.bits, value & ((1 << self.bits) - 1), False, self.half))
            self.read(XCVR[side] + XCVR_SPI_READ_DATA, 1, expect=[MISO_WORDS[side] >> (32 - self.bits)],
                      check="XSPI")


XSPI_HALVES = ((8, 8), (1, 3), (32, 3), (40, 4), (24, 3), (17, 5), (3, 255))


def xcvr_script(rng, halves=XSPI_HALVES):
    script = XcvrScript()
    for side in (0, 1):
        base = XCVR[side]
        training = (rng.getrandbits(32), rng.getrandbits(32))
        script.write(base + TRAINING_ON, *training)
        script.add("miso_word", side, f"{MISO_WORDS[side]:08x}")

        # length 0 after reset: nothing is sent, and a training request is answered at once
        script.bits = 0
        script.mailbox(side, 0x1234)
        script.add("request", side, 1, 1)
        script.wait(20)
        script.add("request", side, 1, 0)
        script.read(base + XCVR_SPI_COMMAND, 1, expect=[0], mask=0x3, check="XSPI")

        for length, half in halves:
            script.control(side, length, half)
            script.mailbox(side, rng.getrandbits(32))
        script.control(side, 32, 8)
        script.mailbox(side, rng.getrandbits(32), busy=True)

        # training words and their handshake
        script.control(side, 24, 6)
        script.read(base + XCVR_SPI_COMMAND, 1)
        for on in (1, 0, 1):
            script.add("request", side, on, 1)
            script.add("wait_idle")
            script.add("request", side, on, 0)
            script.words[side].append((24, training[1 - on] & 0xFF_FFFF, True, 6))
            script.read(base + XCVR_SPI_COMMAND, 1, expect=[on << 2 | 1 << 8], mask=0xFF07, check="XSPI")

        # a request withdrawn during its word gets no answer; the next gets a word of its own
        script.add("request", side, 1, 1)
        script.wait(60)
        script.add("request", side, 1, 0)
        script.add("wait_idle")
        script.words[side].append((24, training[0] & 0xFF_FFFF, False, 6))

        # A training request waiting with a mailbox word goes first. A long withdrawn training
        # word keeps the master busy while both arrive, and the three words follow each other.
        script.control(side, 32, 40)
        script.add("request", side, 0, 1)
        script.wait(60)
        script.add("request", side, 0, 0)
        value = rng.getrandbits(32)
        script.write(base + XCVR_SPI_WRITE_DATA, value)
        script.add("request_at_write", side, 1, -6)
        script.write(base + XCVR_SPI_COMMAND, 1)
        script.read(base + XCVR_SPI_COMMAND, 1, expect=[3], mask=0x3, check="XSPI")
        script.add("wait_idle")
        script.add("request", side, 1, 0)
        script.words[side].append((32, training[1], False, 40))
        script.words[side].append((32, training[0], True, 40))
        script.words[side].append((32, value, False, 40))
        script.read(base + XCVR_SPI_READ_DATA, 1, expect=[MISO_WORDS[side]], check="XSPI")
    return script


def check_xcvr_words(log, script):
    """Words in order and content; a pattern_sent pulse a half period after CS_N rose, for each
    training word whose request stayed high, and an immediate one while the length is 0."""
    halves = {0: [8], 1: [8]}
    for line in script.lines:
        if line.startswith("half_period"):
            _, side, half = line.split()
            halves[int(side)].append(int(half))
    for side in (0, 1):
        words = [entry for entry in log.kind("xword") if entry[0] == side]
        got = [(entry[1], entry[2] & ((1 << entry[1]) - 1)) for entry in words]
        want = [(bits, value) for bits, value, _, _ in script.words[side]]
        if got != want:
            log.problem("XSPI", f"transceiver {side} sent {[(b, hex(v)) for b, v in got]}, "
                                f"expected {[(b, hex(v)) for b, v in want]}")
            continue
        answered = [(entry[4], half) for entry, (_, _, training, half) in zip(words, script.words[side])
                    if training]
        sent = [entry[1] for entry in log.kind("sent") if entry[0] == side]
        if len(sent) != len(answered) + 1:
            log.problem("XSPI", f"transceiver {side}: {len(sent)} pattern_sent pulses, expected "
                                f"{len(answered) + 1}")
            continue
        requests = [entry for entry in log.kind("request") if entry[0] == side and entry[2] == 1]
        if sent[0] - requests[0][3] > 4:
            log.problem("XSPI", f"length 0: request at {requests[0][3]} answered at {sent[0]}")
        for (rise, half), pulse in zip(answered, sent[1:]):
            if pulse - rise != half:
                log.problem("XSPI_SENT", f"pattern_sent {pulse - rise} cycles after CS_N rose")


def test_transceiver_spi_masters(binary):
    """Mailbox words of every length and half period, read data, training words and their handshake.

    The slave models check the SCLK, MOSI and CS_N timing in whole dsp_clk cycles. Seen to fail
    with MISO taken inverted (XSPI), MISO taken at the falling edge (XSPI), the mailbox served
    before a waiting training request (XSPI), CS_N high for no gap or one cycle short of it
    between words (XSPI_TIMING), SCLK high a cycle short (XSPI_HALF), the first SCLK edge a
    cycle early (XSPI_LEAD), MOSI moved two cycles after the falling edge (XSPI_MOSI) and
    pattern_sent a cycle late (XSPI_SENT); see FAULTS.
    """
    script = xcvr_script(random.Random(7))
    log = run(binary, script, "xcvr")
    check_xcvr_words(log, script)
    assert not log.problems, log.summary()


def test_transceiver_spi_timing_as_documented(binary):
    """CS_N lead, MOSI change and the smallest half periods (0, 1 and 2 act as 2)."""
    script = xcvr_script(random.Random(9), halves=((8, 8), (8, 2), (5, 1), (6, 0)))
    log = run(binary, script, "xcvr_documented")
    check_xcvr_words(log, script)
    assert not log.problems, log.summary()


# Resets

def reset_script(rng):
    script = Script()
    staging = [rng.getrandbits(32) for _ in range(64)]
    script.write(RESET_CONTROL, 0xFF)
    script.write(IRQ_ENABLE, 0x1F, 7)
    script.write(STAGING, *staging, 0xABCD, 3, 1)
    for base in XCVR:
        script.write(base + TRAINING_ON, 1, 2)
        script.write(base + XCVR_SPI_CONTROL, 0x0310, 0x55)
    script.add("event", "7")
    script.until(1, 1000)

    # a reset in the second word of a write: what follows the release is skipped whole
    script.add("reset_in", 5000, 20)
    script.write(SLOT_OFFSET, 0x1111, 0x2222, 0x3333)
    script.read(SLOT_OFFSET, 2, expect=[0, 0], check="RESET_SKIP")
    script.add("mark", 1)
    script.lookup([0, 1, 2, 3])
    defaults_script(script)

    # A reset from the first data bit, 20 cycles long, ends between the third and fourth bit.
    # The bits from there on would decode as a write of SET_SLOT if the slave took them.
    for first in (26, 27, 28):
        stream = 0x02 << 56 | SET_SLOT << 40 | 0xDEAD_BEEF << 8
        stream >>= first - 24
        script.add("reset_at_bit", 24, 20)
        script.write(SLOT_OFFSET, stream >> 32, stream & MASK32)
        script.read(SLOT_OFFSET, 2, expect=[0, 0], check="RESET_SKIP")

    # a reset in the address of a read: MISO stays low to the end of the transfer
    script.add("reset_in", 1000, 200)
    script.read(ID, 4, expect=[0, 0, 0, 0], check="RESET_SKIP")

    # a transfer that starts in the first cycle after the release is taken
    script.write(RESET_CONTROL, 0x0F)
    script.add("reset", 10)
    script.read(ID, 3, expect=[ID_VALUE, VERSION_VALUE, 0], check="RESET_SKIP")
    script.add("reset", 10)
    script.write(RESET_CONTROL, 0x3C)
    script.read(RESET_CONTROL, 1, expect=[0x3C], check="RESET_SKIP")

    # lookups answer the defaults from 110 cycles after a release
    script.write(STAGING, *staging)
    script.write(SET_SLOT, 0, 1)
    script.add("reset", 10)
    script.wait(110)
    script.lookup([0, 1, 2, 3])
    return script


def check_reset_outcome(log):
    """The timer restarts at slot 0 in the first cycle after each release, the soft resets
    fall, and every lookup after a release answers the defaults."""
    releases = [entry[0] for entry in log.kind("release")][1:]
    starts = {entry[1]: entry[0] for entry in log.kind("slot")}
    for release in releases:
        if starts.get(release) != 0:
            log.problem("RESET", f"no slot 0 in the first cycle after the release at {release}")
    soft = [entry[0] for entry in log.kind("soft")]
    if soft != [0xFF, 0x00, 0x0F, 0x00, 0x3C, 0x00]:
        log.problem("RESET", f"soft_reset went {soft}")
    defaults = set_from_staging(default_staging(), 0)
    for count, beam, query, cycle, packed, offset, effective in log.kind("lookup"):
        if cycle < releases[0]:
            continue
        if (beam_from_packed(packed), offset, effective) != (defaults.beams[beam], 0, 0):
            log.problem("DEFAULTS", f"lookup beam {beam} slot {query} after reset: "
                                    f"{beam_from_packed(packed)}, {offset}, {effective}")


def test_resets_in_mid_transaction(binary):
    """Resets in mid-write and mid-read, a transfer in the first cycle after release, defaults.

    Seen to fail with a transfer that spans the release taken from the next byte (RESET_SKIP),
    the set memories not refilled (DEFAULTS) and the slot count kept through a reset (RESET);
    see FAULTS.
    """
    log = run(binary, reset_script(random.Random(8)), "reset")
    check_reset_outcome(log)
    assert not log.problems, log.summary()


RESET_OFFSET, RESET_SET_SLOT = 0x0001_2345, 2
IRQ_NO_STROBE = IRQ_ALL & ~IRQ_STROBE      # no strobe runs, so every slot end sets bit 2


def register_reset_script(rng):
    script = Script()
    staging = [rng.getrandbits(32) for _ in range(64)]

    # bit 5 from power-up, cleared by a write of 1
    script.read(IRQ_STATUS, 2, expect=[IRQ_RESET, IRQ_RESET], mask=IRQ_NO_STROBE, check="IRQ_RESET")
    script.add("mark", 1)
    script.write(IRQ_STATUS, IRQ_RESET)
    script.add("mark", 2)
    script.read(IRQ_STATUS, 2, expect=[0, IRQ_RESET], mask=IRQ_NO_STROBE, check="IRQ_RESET")

    # a set of our own in force, bit 5 disabled and the pin held low by lock lost A
    script.write(STAGING, *staging)
    script.write(SLOT_OFFSET, RESET_OFFSET, RESET_SET_SLOT, 1)
    script.write(IRQ_ENABLE, IRQ_LOCK_A)
    script.add("event", "1")
    script.until(RESET_SET_SLOT, 300)
    script.lookup([0, 0, 0, 0])
    script.read(SLOT_OFFSET, 2, expect=[RESET_OFFSET, RESET_SET_SLOT], check="RESET_STATE")

    # the reset, and what it leaves
    script.add("reset", 30)
    script.read(IRQ_STATUS, 2, expect=[IRQ_RESET, IRQ_RESET], mask=IRQ_NO_STROBE, check="IRQ_RESET")
    script.read(SLOT_COUNT, 1, expect=[0], check="RESET_STATE")
    script.read(SLOT_OFFSET, 4, expect=[0, 0, None, 0], check="RESET_STATE")
    script.read(STAGING, 64, expect=masked(default_staging()), check="RESET_STATE")
    script.lookup([0, 1, 2, 3])

    # clearing the enable bit releases the pin and leaves the status bit
    script.add("mark", 3)
    script.write(IRQ_ENABLE, 0)
    script.add("mark", 4)
    script.read(IRQ_STATUS, 2, expect=[IRQ_RESET, 0], mask=IRQ_NO_STROBE, check="IRQ_RESET")
    script.add("mark", 5)
    script.write(IRQ_ENABLE, IRQ_RESET)
    script.add("mark", 6)
    script.write(IRQ_STATUS, IRQ_RESET)
    script.add("mark", 7)
    script.read(IRQ_STATUS, 2, expect=[0, IRQ_RESET], mask=IRQ_NO_STROBE, check="IRQ_RESET")
    script.add("mark", 8)
    return script, set_from_staging([w & FIELD_MASKS[a & 0xF] for a, w in enumerate(staging)], RESET_OFFSET)


def check_register_reset(log, committed):
    """The pin through the clears and the reset, slot 0 after the release, and the lookups on
    either side of the reset."""
    check_pin_after_writes(log, ((1, 1), (3, 1), (5, 0), (6, 1)), "IRQ_RESET")
    resets = log.kind("reset")
    releases = [entry[0] for entry in log.kind("release")]
    if len(resets) != 1 or len(releases) != 2:
        log.problem("BENCH", f"resets {resets}, releases {releases}")
        return
    start, release = resets[0][0], releases[1]
    if irq_level(log, start) != 0:
        log.problem("IRQ_RESET", f"IRQ_N not low when the reset began at {start}, so lock lost A was not seen")
    changes = [entry for entry in log.kind("irq") if start <= entry[1] <= release + 1]
    if changes != [(1, start + 1), (0, release + 1)]:
        log.problem("IRQ_RESET", f"IRQ_N changes {changes} around the reset from {start} to {release}")
    if {entry[1]: entry[0] for entry in log.kind("slot")}.get(release) != 0:
        log.problem("RESET_STATE", f"no slot 0 in the first cycle after the release at {release}")
    defaults = set_from_staging(default_staging(), 0)
    lookups = log.kind("lookup")
    if len(lookups) != 8:
        log.problem("BENCH", f"{len(lookups)} lookups logged, 8 expected")
        return
    for count, beam, query, cycle, packed, offset, effective in lookups:
        got = (beam_from_packed(packed), offset, effective)
        want = ((committed.beams[beam], RESET_OFFSET, RESET_SET_SLOT) if cycle < start
                else (defaults.beams[beam], 0, 0))
        if got != want:
            log.problem("RESET_STATE", f"lookup beam {beam} slot {query} in cycle {cycle}: {got}, expected {want}")


def test_register_reset_flags_itself(binary):
    """A register reset sets IRQ_STATUS bit 5 and its enable, drives IRQ_N low from the first edge
    after it, and restores SLOT_OFFSET, SET_SLOT, the staging words, the set in force and the
    slot count. Writing 1 to bit 5, or clearing its enable bit, lets the pin rise.

    Seen to fail with bit 5 not set by the reset (IRQ_RESET), its enable bit not set by the
    reset (IRQ_RESET), the pin blind to bit 5 (IRQ_RESET), the pin left low during the reset
    (IRQ_RESET), bit 5 not cleared by a write of 1 (IRQ_RESET) and SLOT_OFFSET kept through the
    reset (RESET_STATE); see FAULTS.
    """
    script, committed = register_reset_script(random.Random(10))
    log = run(binary, script, "register_reset")
    check_register_reset(log, committed)
    assert not log.problems, log.summary()


def test_default_set_is_the_models():
    """After reset the set in force must be cetara.params.ParameterSet()."""
    assert set_from_staging(default_staging(), 0) == ParameterSet()


IN_PLACE_LEADS = (24.4, 48.8)        # ns before the slot start, one cycle either side of 32.6 to 40.7
REALIGNED_LEADS = (32.6, 40.7)
STROBE_LEADS = (25.5, 16.0, 30.0, 22.5, 34.0, 50.5, 39.5, 56.0, 44.0, 47.5)


def strobe_lead_script(leads=STROBE_LEADS):
    script = StrobeScript()
    script.write(STROBE_CONTROL, 15)
    for lead in leads:
        script.add("strobe", 0, lead)
        script.next_slot()
        script.read(STROBE_STATUS, 1)
        script.next_slot(slots=2)
        in_place = IN_PLACE_LEADS[0] < lead < IN_PLACE_LEADS[1]
        script.status(0, 0, check="STROBE_LEAD") if in_place else script.status(2, 2, check="STROBE_LEAD")
    return script


def check_realigned_leads(log, leads):
    # the documented figures are rounded to 0.1 ns
    if not leads or not all(REALIGNED_LEADS[0] - 0.05 <= lead <= REALIGNED_LEADS[1] + 0.05 for lead in leads):
        log.problem("STROBE_LEAD", f"re-aligned leads {leads}, expected {REALIGNED_LEADS[0]} to "
                                   f"{REALIGNED_LEADS[1]} ns")


def test_strobe_lead_as_documented(binary):
    """A strobe edge 24.4 to 48.8 ns ahead of the slot start is in place and one outside that is
    misplaced, and a re-aligned timer starts its slot 32.6 to 40.7 ns after the edge.

    The re-alignment runs move the strobe by 700 cycles either way, at three phases of the edge
    within a cycle. Seen to fail with the window a cycle later (STROBE_LEAD) and the re-aligned
    slot a cycle later (STROBE_LEAD); see FAULTS.
    """
    log = _strobe_lead(binary)
    assert not log.problems, log.summary()


def _strobe_lead(binary):
    log = run(binary, strobe_lead_script(), "strobe_lead")
    for shift, phase in ((700, 0.0), (-700, 2.7), (700, 5.4)):
        realign = run(binary, realign_script(3, shift, lead=LEAD + phase), f"strobe_lead_realign_{shift}_{phase}")
        _, leads = realign_outcome(realign)
        check_realigned_leads(log, leads)
        for check, items in realign.problems.items():
            log.problems[check] += items
    return log


# Planted faults. Each entry: name, scenario, edits (file under rtl/, original, replacement)
# and the checks that must report it. Every check above appears in some entry.
SPI = "regs/regs_spi_slave.sv"
UNIT = "regs/regs_unit.sv"
TIMER = "regs/regs_slot_timer.sv"
SETS_FILE = "regs/regs_parameter_sets.sv"
MASTER = "regs/regs_xcvr_spi.sv"

FAULTS = [
    ("threshold_default", "system", [(SETS_FILE, "THRESHOLD: return 32'd4352;", "THRESHOLD: return 32'd4353;")],
     {"DEFAULTS"}),
    ("loop_control_mask", "system", [(SETS_FILE, "LOOP_CONTROL: return 32'h0000_0F0F;",
                                      "LOOP_CONTROL: return 32'h0000_0FFF;")], {"READBACK"}),
    ("cut_word_written", "system", [(SPI, "      if (!selected) begin\n        phase <= COMMAND;",
                                     "      if (!selected) begin\n"
                                     "        if (mode == WRITE && phase == DATA && data_byte == 2'd3 && bit_index != 0) begin\n"
                                     "          bus_write <= 1'b1;\n          bus_write_data <= word_in;\n"
                                     "          bus_address <= address;\n        end\n        phase <= COMMAND;")],
     {"CUT_SHORT"}),
    ("miso_held", "system", [(SPI, "        shift_out <= '0;\n        spi_miso <= 1'b0;\n",
                              "        shift_out <= '0;\n")], {"MISO_IDLE"}),
    ("status_crossed", "system", [(UNIT, "status_sync[6], ~strobe_fault, status_sync[5:0]",
                                   "status_sync[6], ~strobe_fault, status_sync[4], status_sync[5], "
                                   "status_sync[3:0]")], {"STATUS"}),
    ("system_alias", "system", [(UNIT, "next_address[15:4] == 12'h000 && next_address[3:0] <= STROBE_CONTROL",
                                 "next_address[15:5] == 11'h000 && next_address[3:0] <= STROBE_CONTROL")],
     {"UNUSED"}),
    ("unknown_as_write", "system", [(SPI, "if (byte_in == COMMAND_WRITE) mode <= WRITE;",
                                     "if (byte_in == COMMAND_WRITE || byte_in == 8'h07) mode <= WRITE;")],
     {"UNKNOWN_COMMAND"}),
    ("soft_reset_bit", "system", [(UNIT, "RESET_CONTROL: soft_reset <= bus_write_data[7:0];",
                                   "RESET_CONTROL: soft_reset <= {bus_write_data[7:1], 1'b0};")],
     {"SOFT_RESET"}),
    ("window_decode", "windows", [(UNIT, "assign next_windows[2] = block == 10'h004;",
                                   "assign next_windows[2] = block == 10'h006;")], {"WINDOW"}),
    ("all_windows_read", "windows", [(UNIT, "assign unit_read = {4{bus_read}} & window_hit;",
                                      "assign unit_read = {4{bus_read & |window_hit}};")], {"WINDOW_ONE"}),
    ("never_taken", "windows", [(UNIT, "if (bus_taken && read_region == WINDOW) unit_taken[read_window] = 1'b1;",
                                 "if (1'b0) unit_taken[read_window] = 1'b1;")], {"TAKEN"}),
    ("read_word_early", "windows", [(SPI, "if (read_pipe[1]) fetched <= bus_read_data;",
                                     "if (read_pipe[0]) fetched <= bus_read_data;")], {"WINDOW_READ"}),
    ("fetch_early", "windows", [(SPI, "data_byte == 2'd3 && bit_index == 3'd6;",
                                 "data_byte == 2'd3 && bit_index == 3'd5;")], {"BUS_TIMING"}),
    ("miso_late", "system", [(UNIT, "  regs_spi_slave spi (\n",
                              "  logic miso_early, miso_mid;\n  always_ff @(posedge clk) "
                              "{payload_spi_miso, miso_mid} <= {miso_mid, miso_early};\n\n  regs_spi_slave spi (\n"),
                             (UNIT, ".spi_miso(payload_spi_miso),", ".spi_miso(miso_early),")], {"MISO_TIMING"}),
    ("irq_clear_last", "irq", [(UNIT, "irq_status <= (irq_status & ~bus_write_data[5:0]) | irq_events;",
                                "irq_status <= (irq_status | irq_events) & ~bus_write_data[5:0];")], {"IRQ_CLEAR"}),
    ("irq_pin_late", "irq", [(UNIT, "  logic [5:0] irq_status, irq_enable, irq_events;\n",
                              "  logic [5:0] irq_status, irq_enable, irq_events;\n  logic irq_delayed;\n"),
                             (UNIT, "payload_irq_n <= ~|(irq_status & irq_enable);",
                              "irq_delayed <= ~|(irq_status & irq_enable);\n      payload_irq_n <= irq_delayed;")],
     {"IRQ_PIN"}),
    ("irq_bits_crossed", "irq", [(UNIT, "assign irq_events = {1'b0, frame_dropped, committed_late, strobe_event, "
                                  "lock_lost};",
                                  "assign irq_events = {1'b0, frame_dropped, committed_late, strobe_event, "
                                  "lock_lost[0], lock_lost[1]};")], {"IRQ"}),
    ("reset_bit_not_set", "register_reset", [(UNIT, "irq_status <= 6'b10_0000;", "irq_status <= 6'b00_0000;")],
     {"IRQ_RESET"}),
    ("reset_enable_not_set", "register_reset", [(UNIT, "irq_enable <= 6'b10_0000;", "irq_enable <= 6'b00_0000;")],
     {"IRQ_RESET"}),
    ("pin_blind_to_reset_bit", "register_reset", [(UNIT, "payload_irq_n <= ~|(irq_status & irq_enable);",
                                                   "payload_irq_n <= ~|(irq_status[4:0] & irq_enable[4:0]);")],
     {"IRQ_RESET"}),
    ("pin_held_in_reset", "register_reset", [(UNIT, "      payload_irq_n <= 1'b1;\n", "")], {"IRQ_RESET"}),
    ("reset_bit_sticky", "register_reset", [(UNIT, "irq_status <= (irq_status & ~bus_write_data[5:0]) | irq_events;",
                                             "irq_status <= (irq_status & ~{1'b0, bus_write_data[4:0]}) | "
                                             "irq_events;")], {"IRQ_RESET"}),
    ("slot_offset_kept", "register_reset", [(SETS_FILE, "      staged_offset <= '0;\n", "")], {"RESET_STATE"}),
    ("slot_short", "strobe_basic", [(TIMER, "localparam logic [15:0] LAST_CYCLE = 16'(SLOT_CYCLES - 1);",
                                     "localparam logic [15:0] LAST_CYCLE = 16'(SLOT_CYCLES - 2);")], {"SLOT_LENGTH"}),
    ("start_early", "strobe_basic", [(TIMER, "slot_start <= slot_end;", "slot_start <= slot_end_next;")],
     {"TIMER"}),
    ("missing_no_fault", "strobe_basic", [(TIMER, "if (missing || misplaced) strobe_fault <= 1'b1;",
                                           "if (misplaced) strobe_fault <= 1'b1;")], {"FAULT_LEVEL"}),
    ("in_place_keeps_candidates", "strobe_basic", [(TIMER, "if (in_place || realign) begin",
                                                    "if (realign) begin")], {"SLOT_LENGTH"}),
    ("counts_not_cleared", "strobe_basic", [(TIMER, ".taken(counts_taken), .taken_count(taken_counts[15:0])",
                                             ".taken(1'b0), .taken_count(taken_counts[15:0])")], {"STROBE"}),
    ("realign_late", "realign", [(TIMER, "4'd2) >= needed;", "4'd2) > needed;")], {"REALIGN"}),
    ("control_zero_as_two", "realign_control0", [(TIMER, "(strobes_needed == 4'd0) ? 4'd1 : strobes_needed;",
                                                  "(strobes_needed == 4'd0) ? 4'd2 : strobes_needed;")],
     {"REALIGN"}),
    ("late_when_behind_only", "sets", [(SETS_FILE, "late <= ahead[31] || ahead == 32'd0;",
                                        "late <= ahead[31];")], {"SETS"}),
    ("history_short", "sets", [(SETS_FILE, "history[2] <= history[1];", "history[2] <= history[0];")],
     {"SETS"}),
    ("refused_not_cleared", "sets", [(SETS_FILE, ".taken(reg_taken && reg_address == SET_STATUS)",
                                      ".taken(1'b0)")], {"SETS"}),
    ("lookup_slow", "sets", [(SETS_FILE, "    assign age = query_age[b];\n",
                              "    logic [31:0] age_late;\n    always_ff @(posedge clk) age_late <= query_age[b];\n"
                              "    assign age = age_late;\n")], {"SETS"}),
    ("lookup_unsteady", "sets", [(SETS_FILE, "      end else begin\n        query_params[2 * s] <= params_word;",
                                  "      end\n      if (1'b1) begin\n        query_params[2 * s] <= params_word;")],
     {"LOOKUP_STEADY"}),
    ("decide_on_boundary", "sets_race", [(SETS_FILE, "assign decide = (state == DECIDE) && !initial_copy && !slot_end_near;",
                                          "assign decide = (state == DECIDE) && !initial_copy;")],
     {"SETS"}),
    ("history_frozen", "sets", [(SETS_FILE, "history[2] <= history[1];", "history[2] <= history[2];")],
     {"LOOKUP_HISTORY"}),
    ("miso_inverted", "xcvr", [(MASTER, "receive <= {receive[30:0], miso_sync};",
                                "receive <= {receive[30:0], ~miso_sync};")], {"XSPI"}),
    ("mailbox_first", "xcvr", [(MASTER, "          if (pattern_request && !served) begin",
                                "          if (go_pending) begin\n            training_word <= 1'b0;\n"
                                "            state <= LOAD;\n          end else if (pattern_request && !served) begin")],
     {"XSPI"}),
    ("gap_skipped", "xcvr", [(MASTER, "        GAP: begin\n          if (timer_done) state <= FINISH;",
                              "        GAP: begin\n          if (1'b1) state <= FINISH;")], {"XSPI_TIMING"}),
    ("high_short", "xcvr", [(MASTER, "            spi_sclk <= 1'b1;\n            timer <= half;",
                             "            spi_sclk <= 1'b1;\n            timer <= half - 8'd1;")], {"XSPI_HALF"}),
    ("gap_one_short", "xcvr", [(MASTER, "timer <= half - 8'd1;", "timer <= half - 8'd2;")], {"XSPI_TIMING"}),
    ("lead_short", "xcvr", [(MASTER, "if (timer_done && !spi_cs_n) begin", "if (timer_done) begin"),
                            (MASTER, "end else if (!spi_cs_n) timer <= timer - 8'd1;",
                             "end else timer <= timer - 8'd1;")], {"XSPI_LEAD"}),
    ("mosi_late", "xcvr", [(MASTER, "if (timer == 8'd2) bit_index <= bit_index - 5'd1;",
                            "if (timer_done) bit_index <= bit_index - 5'd1;")], {"XSPI_MOSI"}),
    ("sent_late", "xcvr", [(MASTER, "timer <= half - 8'd1;\n            state <= GAP;",
                            "timer <= half;\n            state <= GAP;")], {"XSPI_SENT"}),
    ("miso_at_fall", "xcvr", [(MASTER, "logic        miso_sync, miso_take,", "logic        miso_late, miso_sync, miso_take,"),
                              (MASTER, "      miso_take <= (state == HIGH) && timer_done;\n",
                               "      miso_late <= (state == HIGH) && timer_done;\n      miso_take <= miso_late;\n")],
     {"XSPI"}),
    ("armed_always", "reset", [(SPI, "if (cs_n_sync) armed <= 1'b1;", "armed <= 1'b1;")], {"RESET_SKIP"}),
    ("no_refill", "reset", [(SETS_FILE, "      state <= FILL;\n      initial_copy <= 1'b1;",
                             "      state <= IDLE;\n      initial_copy <= 1'b0;")], {"DEFAULTS"}),
    ("count_kept", "reset", [(TIMER, "      slot_count <= '0;\n", "")], {"RESET"}),
    ("window_late", "strobe_lead", [(TIMER, "(slot_cycle == LAST_CYCLE - 16'd4 || slot_cycle == LAST_CYCLE - 16'd3\n"
                                     "                                 || slot_cycle == LAST_CYCLE - 16'd2)",
                                     "(slot_cycle == LAST_CYCLE - 16'd3 || slot_cycle == LAST_CYCLE - 16'd2\n"
                                     "                                 || slot_cycle == LAST_CYCLE - 16'd1)")],
     {"STROBE_LEAD"}),
    ("realign_slot_late", "strobe_lead", [(TIMER, "before_last, realign_pending, slot_end_next;",
                                           "before_last, realign_pending, realign_wait, slot_end_next;"),
                                          (TIMER, "realign_pending <= realign;",
                                           "realign_wait <= realign;\n      realign_pending <= realign_wait;")],
     {"STROBE_LEAD"}),
]

SCENARIOS = {
    "system": lambda binary: _system(binary),
    "windows": lambda binary: run(binary, window_script(random.Random(2)), "fault_windows"),
    "irq": lambda binary: _irq(binary),
    "strobe_basic": lambda binary: _strobe_basic(binary),
    "realign": lambda binary: _realign(binary, 3),
    "realign_control0": lambda binary: _realign(binary, 0),
    "sets": lambda binary: _sets(binary, False),
    "sets_race": lambda binary: _sets(binary, True),
    "xcvr": lambda binary: _xcvr(binary),
    "reset": lambda binary: _reset(binary),
    "register_reset": lambda binary: _register_reset(binary),
    "strobe_lead": lambda binary: _strobe_lead(binary),
}


def _system(binary):
    log = run(binary, system_script(random.Random(1)), "fault_system")
    check_raw(log)
    check_soft_reset(log, [0xFF, 0x5A, 0xA5, 0x00])
    return log


def _irq(binary):
    log = run(binary, irq_script(), "fault_irq")
    check_irq_pin(log)
    return log


def _strobe_basic(binary):
    log = run(binary, strobe_basic_script(), "fault_strobe")
    check_slot_lengths(log)
    check_fault_level(log)
    return log


def _realign(binary, needed):
    script = realign_script(needed, 700)
    script.read(STROBE_STATUS, 1)
    script.status(0, 0, check="REALIGN")
    log = run(binary, script, f"fault_realign_{needed}")
    short, _ = realign_outcome(log)
    counts = log.kind("read")[-2][6][0]
    expected = (1, 1) if needed <= 1 else (needed, needed)
    if (counts & 0xFFFF, counts >> 16) != expected or len(short) != 1:
        log.problem("REALIGN", f"counts {counts:08x}, short slots {short}")
    return log


def _sets(binary, race):
    if race:
        log = run(binary, commit_script(random.Random(6), len(RACE_LEADS) + 1, race=True), "fault_sets_race")
    else:
        log = run(binary, commit_script(random.Random(5), 14), "fault_sets")
    replay_sets(log)
    return log


def _xcvr(binary):
    script = xcvr_script(random.Random(7))
    log = run(binary, script, "fault_xcvr")
    check_xcvr_words(log, script)
    return log


def _reset(binary):
    log = run(binary, reset_script(random.Random(8)), "fault_reset")
    check_reset_outcome(log)
    return log


def _register_reset(binary):
    script, committed = register_reset_script(random.Random(10))
    log = run(binary, script, "fault_register_reset")
    check_register_reset(log, committed)
    return log


clean_problems = {}


@pytest.mark.faults
@pytest.mark.parametrize("name, scenario, edits, checks", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_planted_fault_is_caught(binary, name, scenario, edits, checks):
    """Each planted RTL fault, in a copy under the build folder's faults, is reported by its check,
    and that check passes the same scenario on the RTL as it is."""
    if scenario not in clean_problems:
        clean_problems[scenario] = set(SCENARIOS[scenario](binary).problems)
    assert not checks & clean_problems[scenario], \
        f"{sorted(checks & clean_problems[scenario])} already fail the {scenario} scenario without the fault"
    directory, rtl = planted_rtl(name, edits)
    faulty = build(directory / "verilator", rtl)
    log = SCENARIOS[scenario](faulty)
    assert checks <= set(log.problems), f"expected {sorted(checks)}, got:\n{log.summary()}"


def test_every_check_has_a_planted_fault():
    """Every check name the bench or this file can report is expected by some planted fault or
    is a bench-level check shown by test_bench_limits."""
    text = Path(__file__).read_text() + (REPO / BENCH).read_text()
    names = set(re.findall(r'problem\("(\w+)"', text)) | set(re.findall(r'error\("(\w+)"', text))
    names |= set(re.findall(r'check="(\w+)"', text))
    covered = set().union(*(fault[3] for fault in FAULTS)) | {"BENCH", "TIMEOUT"}
    assert names <= covered, f"no planted fault shows {sorted(names - covered)}"


def test_bench_limits(binary):
    """The bench stops with TIMEOUT past its cycle limit, and a read that the log lacks is BENCH."""
    script = Script()
    script.until(2, 0)
    log = run(binary, script, "timeout", "+timeout_cycles=1000")
    assert "TIMEOUT" in log.problems, log.summary()
    script = Script()
    script.read(ID, 1, expect=[ID_VALUE])
    script.reads.append(Read(ID, 1, [0]))
    log = run(binary, script, "missing_read")
    assert "BENCH" in log.problems, log.summary()


def test_read_ahead_leaves_clear_on_read(binary):
    """The word fetched ahead of the last one read keeps its clear-on-read count: reading
    SLOT_COUNT alone leaves STROBE_STATUS as it was. Seen to fail on the RTL before the read
    side effects moved to the take (the count came back 0)."""
    script = StrobeScript()
    script.add("strobe", 0, LEAD)
    script.next_slot(slots=2)
    script.read(STROBE_STATUS, 1)
    script.add("strobe_off", 0)
    script.next_slot(1000)
    script.add("strobe", 0, LEAD)
    script.next_slot()
    script.read(SLOT_COUNT, 1)
    script.status(1, 0)
    log = run(binary, script, "read_ahead")
    assert not log.problems, log.summary()
