"""Top-level testbench: the device models on their own, then the CI scenarios against the model."""
import os
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "scripts"))

import run_top  # noqa: E402

MODELS = ["xcvr_model.sv", "oscillator_model.sv", "sram_model.sv", "phy_model.sv", "payload_model.sv",
          "tb_models.sv"]
MODELS_BUILD = REPO / "build" / "top" / "models"

# Each planted fault and the report it must draw
PLANTED = {
    "xcvr_word": "SPI word of 20 bits",
    "sram_turnaround": "WRITE right after READ without an idle cycle",
    "sram_contention": "bus contention",
    "sram_setup": "address or control setup",
    "phy_fcs": "bad-fcs",
    "spi_miso": "MISO changed",
}


@pytest.fixture(scope="module")
def models_binary():
    if not Path(run_top.VERILATOR).exists():
        pytest.fail(f"{run_top.VERILATOR} not found")
    MODELS_BUILD.mkdir(parents=True, exist_ok=True)
    command = [run_top.VERILATOR, *run_top.VERILATOR_FLAGS, "--top-module", "tb_models", "-Mdir", str(MODELS_BUILD / "obj"),
               *[str(REPO / "tb" / "top" / name) for name in MODELS]]
    done = subprocess.run(command, capture_output=True, text=True, cwd=REPO, timeout=900)
    assert done.returncode == 0, done.stdout[-3000:] + done.stderr[-3000:]
    return MODELS_BUILD / "obj" / "Vtb_models"


def run_models(binary, fault=""):
    arguments = [str(binary), f"+folder={MODELS_BUILD}"] + ([f"+fault={fault}"] if fault else [])
    return subprocess.run(arguments, capture_output=True, text=True, cwd=REPO, timeout=300).stdout


def test_models_pass(models_binary):
    output = run_models(models_binary)
    assert "MODELS PASS" in output and "ERROR" not in output, output[-3000:]


@pytest.mark.parametrize("fault", sorted(PLANTED))
def test_models_catch_planted_fault(models_binary, fault):
    output = run_models(models_binary, fault)
    assert PLANTED[fault] in output and "MODELS FAIL" in output, output[-3000:]


# ---------------------------------------------------------------------------
# Scenarios, run side by side once for the module

CI_SCENARIOS = run_top.suite("ci")


@pytest.fixture(scope="module")
def outcomes():
    try:
        run_top.build(jobs=int(os.environ.get("TOP_BUILD_JOBS", "2")))
    except RuntimeError as error:
        pytest.fail(str(error))
    jobs = int(os.environ.get("TOP_JOBS", "4"))
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_top.run_scenario, CI_SCENARIOS))
    return {outcome["name"]: outcome for outcome in results}


@pytest.mark.parametrize("scenario", [path.stem for path in CI_SCENARIOS])
def test_scenario(outcomes, scenario):
    outcome = outcomes[scenario]
    text = Path(outcome["report"]).read_text()
    reason = run_top.known_issue(outcome)
    if reason:
        pytest.xfail(f"{reason}: {len(outcome['problems'])} problems, see {outcome['report']}")
    assert not run_top.unexpected_pass(outcome), f"{scenario} passed and is still listed in run_top.KNOWN"
    assert outcome["passed"], text


# ---------------------------------------------------------------------------
# The run's own checks, each shown failing on a recording that breaks its rule

def synthetic_run():
    from types import SimpleNamespace

    import numpy as np

    from cetara import frames
    timing = {"first_slot_count": "6", "slots": "2", "destination": "02:00:00:00:00:01",
              "source": "02:00:00:00:00:02"}
    period = 500_000_000
    slots = run_top.Slots({count: 1_000_000_000 + (count - 5) * period for count in range(5, 12)})
    recorded, anchors = [], {}
    line = 0
    for count in (6, 7):
        for beam in range(4):
            side = "ab"[beam // 2]
            anchor = 1000 + 15360 * (count - 6)
            anchors[(side, count)] = dict(anchor=anchor, brk=int(count == 6), number=anchor, index=64 + anchor - 1000,
                                          pin=int(slots.start(count)) + 40_000, write=0, latency=4)
            payloads = []
            if beam == 1:
                report = SimpleNamespace(beam=beam, slot_number=count + 9, sequence=3, flags=0, delay=100,
                                         offset_bin=0, drift_index=0, frequency_offset=0, snr=0, metric=0,
                                         erased=0)
                payloads.append(frames.candidate_payload(report, np.zeros(1584, dtype=np.int64)))
            payloads.append(frames.summary_payload(beam, count + 9, count, anchor, flags=8 if count == 6 else 0))
            for payload in payloads:
                line += 1
                end = int(slots.start(count + 1)) + 300_000_000 + line * 1_000_000
                recorded.append(dict(data=frames.ethernet_frame(timing["destination"], timing["source"], payload),
                                     start=end - 7_000_000, end=end, notes="", line=line))
    return timing, recorded, slots, anchors


def problems_of(timing, recorded, slots, anchors):
    return run_top.check_frames({}, timing, recorded, slots, anchors)[0]


def test_run_checks_pass_a_clean_recording():
    assert problems_of(*synthetic_run()) == []


def test_run_checks_catch_a_late_frame():
    timing, recorded, slots, anchors = synthetic_run()
    recorded[0]["end"] += 2_000_000_000
    assert any("after its deadline" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_candidate_after_its_summary():
    timing, recorded, slots, anchors = synthetic_run()
    candidate = next(k for k, f in enumerate(recorded) if f["data"][14] == 1)
    recorded.insert(candidate + 2, recorded.pop(candidate))
    assert any("candidate" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_wrong_anchor():
    timing, recorded, slots, anchors = synthetic_run()
    anchors[("b", 7)]["anchor"] += 1
    assert any("summary anchor" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_late_first_sample():
    timing, recorded, slots, anchors = synthetic_run()
    anchors[("a", 7)]["pin"] += 200_000
    assert any("after the boundary" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_missing_slot():
    timing, recorded, slots, anchors = synthetic_run()
    recorded = [f for f in recorded if not (f["data"][14] == 2 and f["data"][15] == 3 and f["data"][23] == 7)]
    assert any("no summary for slot 7" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_bad_fcs_and_padding():
    timing, recorded, slots, anchors = synthetic_run()
    data = bytearray(recorded[1]["data"])
    data[-1] ^= 1
    recorded[1]["data"] = bytes(data)
    from cetara import frames
    summary = next(f for f in recorded if f["data"][14] == 2)
    body = summary["data"][:-4] + b"\x55"
    summary["data"] = body + frames.fcs(body)
    found = problems_of(timing, recorded, slots, anchors)
    assert any("bad FCS" in p for p in found) and any("padding" in p for p in found)


def test_run_checks_catch_a_missing_resumed_flag():
    timing, recorded, slots, anchors = synthetic_run()
    anchors[("a", 7)]["brk"] = 1
    assert any("not flagged resumed" in p for p in problems_of(timing, recorded, slots, anchors))


def cut_frame(recorded, end):
    return dict(data=bytes(30), start=end - 2_000_000, end=end, notes="cut bad-fcs too-short", line=len(recorded) + 1)


def test_run_checks_pass_an_expected_cut_frame():
    timing, recorded, slots, anchors = synthetic_run()
    recorded.append(cut_frame(recorded, recorded[-1]["end"] + 5_000_000))
    scenario = {"tb": {"expect": {"cut_frames": 1}}}
    assert run_top.check_frames(scenario, timing, recorded, slots, anchors)[0] == []


def test_run_checks_catch_an_unexpected_cut_frame():
    timing, recorded, slots, anchors = synthetic_run()
    recorded.append(cut_frame(recorded, recorded[-1]["end"] + 5_000_000))
    assert any("1 frames cut short" in p for p in problems_of(timing, recorded, slots, anchors))


def test_run_checks_catch_a_cut_that_did_not_happen():
    timing, recorded, slots, anchors = synthetic_run()
    scenario = {"tb": {"expect": {"cut_frames": 1}}}
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert any("0 frames cut short by a transmit reset, expected 1" in p for p in found)


def test_run_checks_catch_a_slot_without_missing_elements():
    timing, recorded, slots, anchors = synthetic_run()
    scenario = {"tb": {"expect": {"missing_elements": {"a": [1]}}}}
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert any("beam 1 slot 7: no missing elements" in p for p in found)
    recorded = [f for f in recorded if not (f["data"][14] == 2 and f["data"][15] == 0 and f["data"][23] == 7)]
    scenario["tb"]["expect"]["absent_slots"] = {"a": [1]}
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert any("beam 0: no summary of slot 7 to show missing elements" in p for p in found)


def test_run_checks_catch_timed_checks_that_did_not_run():
    scenario = {"tb": {"events": [{"slot": 0, "command": "check 003 4 4"}, {"slot": 1, "command": "check 003 4 4"},
                                  {"slot": 1, "command": "reset 01 200"}]}}
    assert run_top.check_counts(scenario, {"event_checks": ["2"], "phy_cut": ["0"]}, []) == []
    found = run_top.check_counts(scenario, {"event_checks": ["1"], "phy_cut": ["0"]}, [])
    assert any("1 timed register checks ran, the scenario has 2" in p for p in found)
    found = run_top.check_counts(scenario, {"event_checks": ["2"], "phy_cut": ["1"]}, [])
    assert any("the PHY counted 1 cut frames" in p for p in found)


def test_slot_lists_per_side():
    assert run_top.side_slots([1, 2]) == {"a": {1, 2}, "b": {1, 2}}
    assert run_top.side_slots({"b": [3]}) == {"a": set(), "b": {3}}
    with pytest.raises(ValueError):
        run_top.side_slots({"c": [1]})


def test_run_checks_move_counts_back_after_a_restart():
    from cetara import frames
    timing, recorded, slots, anchors = synthetic_run()
    # the summaries of slot 7 carry count 2, as after a restart that lost five slots
    for frame in recorded:
        fields = frames.parse_frame(frame["data"])
        if fields["type"] == frames.SUMMARY_TYPE and fields["slot_count"] == 7:
            payload = frames.summary_payload(fields["beam"], fields["slot_number"], 2, fields["anchor"],
                                             flags=fields["flags"], candidates=fields["candidates"])
            frame["data"] = frames.ethernet_frame(timing["destination"], timing["source"], payload)
    restart = (int(slots.start(8)), 5)
    assert run_top.check_frames({}, timing, recorded, slots, anchors, restart)[0] == []
    found = problems_of(timing, recorded, slots, anchors)
    assert any("no summary for slot 7" in p for p in found)


def test_restart_must_be_declared_on_both_sides():
    assert run_top.restarted({"restart_slot": 1}, {"restart": ["1000", "5"]}) == (1000, 5)
    assert run_top.restarted({}, {}) is None
    with pytest.raises(RuntimeError):
        run_top.restarted({"restart_slot": 1}, {})
    with pytest.raises(RuntimeError):
        run_top.restarted({}, {"restart": ["1000", "5"]})


def replace_frame(timing, recorded, kind, beam, count, **changes):
    """The recording with one frame of a beam and slot rebuilt with changed fields."""
    from types import SimpleNamespace

    from cetara import frames
    for frame in recorded:
        fields = frames.parse_frame(frame["data"])
        if fields["type"] != kind or fields["beam"] != beam or fields["slot_number"] != count + 9:
            continue
        fields.update(changes)
        if kind == frames.SUMMARY_TYPE:
            payload = frames.summary_payload(beam, fields["slot_number"], fields["slot_count"], fields["anchor"],
                                             flags=fields["flags"], candidates=fields["candidates"],
                                             missing=fields["missing"])
        else:
            report = SimpleNamespace(**{name: fields[name] for name in (
                "beam", "slot_number", "sequence", "flags", "delay", "offset_bin", "drift_index",
                "frequency_offset", "snr", "metric", "erased")})
            payload = frames.candidate_payload(report, fields["llrs"])
        frame["data"] = frames.ethernet_frame(timing["destination"], timing["source"], payload)
        return
    raise AssertionError(f"no frame of kind {kind} for beam {beam} slot {count}")


def test_run_checks_catch_an_incomplete_slot():
    from cetara import frames
    timing, recorded, slots, anchors = synthetic_run()
    scenario = {"tb": {"expect": {"complete_slots": {"a": [1]}}}}
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert found == ["beam 0 slot 7: no candidate frame to show the slot complete"]

    replace_frame(timing, recorded, frames.CANDIDATE_TYPE, 1, 7, erased=792)
    replace_frame(timing, recorded, frames.SUMMARY_TYPE, 1, 7, flags=1, missing=792)
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    for text in ("flags 1, expected complete", "1 of 1 candidates with erased elements (792 at most)",
                 "summary counts 792 missing elements"):
        assert f"beam 1 slot 7: {text}" in found

    recorded = [f for f in recorded if not (f["data"][14] == 2 and f["data"][15] == 1 and f["data"][23] == 7)]
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert "beam 1: no summary of slot 7, which must be complete" in found


def test_run_checks_catch_a_slot_not_cut():
    from cetara import frames
    timing, recorded, slots, anchors = synthetic_run()
    scenario = {"tb": {"expect": {"cut_slots": {"b": [1]}}}}
    replace_frame(timing, recorded, frames.SUMMARY_TYPE, 2, 7, flags=3)
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert found == ["beam 3 slot 7: flags 0, expected cut short"]
    recorded = [f for f in recorded if not (f["data"][14] == 2 and f["data"][15] == 3 and f["data"][23] == 7)]
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert "beam 3: no summary of slot 7, which must be cut short" in found


def test_run_checks_catch_a_slot_not_lock_lost():
    from cetara import frames
    timing, recorded, slots, anchors = synthetic_run()
    scenario = {"tb": {"expect": {"complete_slots": {"a": [1]}, "lock_lost_slots": {"a": [1]}}}}
    for beam in (0, 1):
        replace_frame(timing, recorded, frames.SUMMARY_TYPE, beam, 7, flags=2)
    replace_frame(timing, recorded, frames.CANDIDATE_TYPE, 1, 7, flags=2)
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert found == ["beam 0 slot 7: no candidate frame to show the slot complete"]

    # lock lost where the scenario does not expect it, or cut short as well
    found = run_top.check_frames({"tb": {"expect": {"complete_slots": {"a": [1]}}}}, timing, recorded, slots,
                                 anchors)[0]
    assert "beam 1 slot 7: flags 2, expected complete" in found
    replace_frame(timing, recorded, frames.SUMMARY_TYPE, 1, 7, flags=3)
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert "beam 1 slot 7: flags 3, expected complete" in found

    replace_frame(timing, recorded, frames.SUMMARY_TYPE, 1, 7, flags=0)
    replace_frame(timing, recorded, frames.CANDIDATE_TYPE, 1, 7, flags=0)
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    for text in ("flags 0, expected lock lost", "candidates [3] not flagged lock lost"):
        assert f"beam 1 slot 7: {text}" in found
    recorded = [f for f in recorded if not (f["data"][14] == 2 and f["data"][15] == 0 and f["data"][23] == 7)]
    found = run_top.check_frames(scenario, timing, recorded, slots, anchors)[0]
    assert "beam 0: no summary of slot 7, which must be lock lost" in found


def test_known_issue_is_strict(monkeypatch):
    monkeypatch.setitem(run_top.KNOWN, "listed", (r"^beam \d: no summary for slot \d+$", "a listed fault"))
    outcome = dict(name="listed", passed=False, problems=["beam 2: no summary for slot 4"])
    assert run_top.known_issue(outcome) == "a listed fault" and not run_top.unexpected_pass(outcome)
    outcome = dict(name="listed", passed=True, problems=[])
    assert run_top.known_issue(outcome) is None and run_top.unexpected_pass(outcome)
    outcome = dict(name="listed", passed=False, problems=["the testbench did not finish cleanly"])
    assert run_top.known_issue(outcome) is None and not run_top.unexpected_pass(outcome)
