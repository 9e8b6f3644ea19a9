"""Beam 0 of a two-beam equalizer bank (rtl/loop/equalizer_bank.sv) against cetara.equalizer.

Beam 1 repeats the descriptor at the head of the link on constant elements, so
the two beams compete for the shared estimate engine all the time. Beam 0's
records must still equal the model's payloads.
"""
import pytest

import dsp_bench
import test_equalizer as single

BUILD = single.BUILD / "bank"
BENCH_FILES = single.BENCH_FILES + ["tb/unit/equalizer/equalizer_contended.sv"]
PARAMETERS = {"CONTENDED": 1}


def build(root=dsp_bench.REPO, directory=BUILD):
    return dsp_bench.build("equalizer_tb", "equalizer_tb", BENCH_FILES, directory / "verilator", single.PATTERNS,
                           root=root, parameters=PARAMETERS)


@pytest.fixture(scope="module")
def binary():
    return build()


@pytest.mark.parametrize("case", single.RECORD_CASES)
def test_records_with_contention(binary, case):
    """Every record of beam 0 equals the model's payload while beam 1 uses the engine."""
    single.check_case(binary, single.load_case(case), BUILD / case)


def test_engine_is_contended(binary):
    """Beam 0 waits for the engine: the channel fit of some candidate takes longer than alone."""
    directory = BUILD / "loop_bubble"
    single.check_case(binary, single.load_case("loop_bubble"), directory)
    timings, _ = single.read_timing(directory)
    counts = single.cycle_counts(timings)
    slot = max(t["ready"] for t in timings.values()) - min(t["offer"] for t in timings.values()) + 1
    fits = [count["fit"] for count in counts]
    print(f"channel fit per candidate {fits}, slot of eight candidates {slot} loop cycles")
    assert max(fits) > 1.2 * single.DOCUMENT_PHASES["fit"]
    assert slot < single.SLOT_CYCLES


@pytest.mark.faults
def test_foreign_results_are_caught():
    """A beam that keeps the engine's results of the other beam fails the record comparison."""
    directory = dsp_bench.planted_copy("bank_foreign_results", single.UNIT, [(
        "loop/equalizer_bank.sv", "assign estimate_done[beam] = engine_done && owner == OWNER_BITS'(beam);",
        "assign estimate_done[beam] = engine_done;")])
    faulty = build(root=directory, directory=directory)
    scenario = single.load_case("corners")
    items = single.build_scenario(scenario)
    returncode, output = single.run_bench(faulty, items, directory / "run", scenario.get("bench", {}), [],
                                          scenario.get("closed_start"))
    _, restarts = single.read_timing(directory / "run")
    problems = single.compare(single.read_records(directory / "run"), single.expected_records(items, set(restarts)))
    assert problems or not dsp_bench.verdict(returncode, output)
