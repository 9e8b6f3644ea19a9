"""Register block runs with a watch on the parameter sets' block RAM ports (no write meets a read)."""
import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import test_registers as bench  # noqa: E402

CHECKER = "tb/unit/registers/regs_memory_check.sv"


def build(directory, rtl=bench.REPO / "rtl"):
    if not bench.VERILATOR.exists():
        raise RuntimeError(f"{bench.VERILATOR} not found")
    directory.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl / path[4:]) if path.startswith("rtl/") else str(bench.REPO / path) for path in bench.COMMON]
    sources += sorted(str(path) for path in (rtl / "regs").glob("*.sv"))
    sources += [str(bench.REPO / bench.BENCH), str(bench.REPO / CHECKER)]
    jobs = os.environ.get("UNIT_BUILD_JOBS", "2")
    command = [str(bench.VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "regs_memory_check", "-Mdir", str(directory), "-o", "sim",
               "--build-jobs", jobs] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(result.stdout[-3000:] + result.stderr[-3000:])
    return directory / "sim"


def scenarios(binary):
    """The parameter-set, boundary-race and register-reset runs of the register bench."""
    logs = [bench.run(binary, bench.commit_script(random.Random(5), 14), "memory_sets"),
            bench.run(binary, bench.commit_script(random.Random(6), len(bench.RACE_LEADS) + 1, race=True),
                      "memory_sets_race")]
    script, _ = bench.register_reset_script(random.Random(10))
    logs.append(bench.run(binary, script, "memory_register_reset"))
    return logs


@pytest.fixture(scope="module")
def binary():
    return build(bench.BUILD / "memory_check")


def test_no_write_meets_a_read(binary):
    """No set row, slot word or shadow staging word is written in the cycle it is read, outside
    the refill after a reset. Seen to fail with commits copied into the entry in force
    (test_collision_is_reported)."""
    for log in scenarios(binary):
        assert "BENCH" not in log.problems, log.summary()
        assert "MEMORY_COLLISION" not in log.problems, log.summary()


@pytest.mark.faults
def test_collision_assertion_fires():
    """The register bench with the parameter sets' no-collision assertions bound in stops on a
    commit copied into the entry in force."""
    _, rtl = bench.planted_rtl("assertion_target_in_force", [
        (bench.SETS_FILE, "          target <= free_entry;", "          target <= history[0];")])
    faulty = bench.build(bench.BUILD / "faults" / "assertion_target_in_force" / "verilator", rtl)
    log = bench.run(faulty, bench.commit_script(random.Random(5), 14), "assertion_planted")
    assert "BENCH" in log.problems, log.summary()
    assert "Assertion failed" in log.output and "_collision" in log.output, log.output[-3000:]


def test_collision_is_reported():
    """The watch reports a commit copied into the entry in force, which the lookups read."""
    _, rtl = bench.planted_rtl("memory_target_in_force", [
        (bench.SETS_FILE, "          target <= free_entry;", "          target <= history[0];")])
    faulty = build(bench.BUILD / "faults" / "memory_target_in_force" / "verilator", rtl)
    log = bench.run(faulty, bench.commit_script(random.Random(5), 14), "memory_planted")
    assert "MEMORY_COLLISION" in log.problems, log.summary()
