import json
import sys
from pathlib import Path

import numpy as np
import pytest

from cetara import channel, frames, reference, stimulus
from cetara import profile as pf
from cetara.params import FLAG_CUT_SHORT, FLAG_LOCK_LOST, FLAG_RESUMED, ParameterSet
from cetara.receiver import Receiver, delay_error, payload_evm, snr_error

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import perf_common  # noqa: E402


def one_slot(links, anchor_offset=0, seed=1, **options):
    capture = channel.receive(links, anchor_offset=anchor_offset, rng=np.random.default_rng(seed), **options)
    return capture, Receiver().slot(0, 0, capture.slot_samples(0))


# Chain

@pytest.mark.parametrize("sequence, delay, anchor_offset", [(0, 0.0, 1), (7, 31.9, -1), (4, 12.4, 0)])
def test_single_msga_at_20_db(sequence, delay, anchor_offset):
    link = channel.Link(sequence=sequence, snr_db=20.0, delay=delay, offset=600.0, drift=80e3, phase=1.0)
    capture, result = one_slot([link], anchor_offset)
    assert [d.sequence for d in result.descriptors] == [sequence]

    candidate = result.candidates[0]
    report = candidate.report
    assert abs(delay_error(report, link, anchor_offset)) < 0.25
    assert abs(snr_error(report, 20.0)) < 1.5

    # LLR signs give back the coded bits
    coded = capture.links[0].bits
    hard = (candidate.llrs < 0).astype(np.uint8)
    assert np.mean(hard[candidate.llrs != 0] != coded[candidate.llrs != 0]) < 1e-3

    ideal = reference.receive(capture, 0, capture.links[0])
    assert payload_evm(report, ideal.sent) < ideal.evm_db + 1.0

    fields = frames.parse_frame(frames.ethernet_frame(1, 2, candidate.payload))
    assert fields["sequence"] == sequence and fields["fcs_ok"]
    summary = frames.parse_frame(frames.ethernet_frame(1, 2, result.summary))
    assert summary["candidates"] == 1 and summary["type"] == frames.SUMMARY_TYPE


def test_eight_msga_all_found():
    rng = np.random.default_rng(3)
    links = [channel.Link(sequence=s, snr_db=10.0, delay=rng.uniform(0, 31.9), offset=rng.uniform(-1400, 1400))
             for s in range(pf.SEQUENCES)]
    capture, result = one_slot(links, seed=4)
    assert [d.sequence for d in result.descriptors] == list(range(pf.SEQUENCES))
    for link, candidate in zip(capture.links, result.candidates):
        assert abs(delay_error(candidate.report, link)) < 0.5


def test_noise_alone_finds_nothing():
    _, result = one_slot([], seed=5)
    assert result.descriptors == [] and len(result.payloads()) == 1


def test_schedule_switches_on_the_slot():
    link = channel.Link(sequence=2, snr_db=10.0, delay=8.0)
    deaf = ParameterSet(slot_offset=500).beam(1, enable=False)
    schedule = [(0, ParameterSet(slot_offset=500)), (1, deaf), (2, ParameterSet(slot_offset=900))]
    receiver = Receiver(schedule)
    found = []
    for slot_count in range(3):
        capture = channel.receive([link], rng=np.random.default_rng(slot_count))
        result = receiver.slot(1, slot_count, capture.slot_samples(0))
        found.append(len(result.descriptors))
        assert result.bundle.slot_number == slot_count + (900 if slot_count == 2 else 500)
    assert found == [1, 0, 1]


def test_beams_of_a_side_keep_their_own_grid():
    receiver = Receiver()
    kept = {}
    for beam in range(4):
        link = channel.Link(sequence=beam, snr_db=10.0, delay=2.0 + beam)
        capture = channel.receive([link], rng=np.random.default_rng(20 + beam))
        kept[beam] = receiver.slot(beam, 3, capture.slot_samples(0)).candidates[0]
    for beam, candidate in kept.items():
        elements, status = receiver.read(beam, 3, beam)
        assert np.array_equal(elements, candidate.elements) and not status.any()


def test_slot_number_descrambles():
    link = channel.Link(sequence=5, snr_db=15.0, delay=3.0, slot_number=1234)
    capture = channel.receive([link], rng=np.random.default_rng(6))
    right = Receiver(default=ParameterSet(slot_offset=1234)).slot(0, 0, capture.slot_samples(0))
    wrong = Receiver(default=ParameterSet(slot_offset=1235)).slot(0, 0, capture.slot_samples(0))
    coded = capture.links[0].bits
    assert np.mean((right.candidates[0].llrs < 0) != coded) < 0.01
    assert np.mean((wrong.candidates[0].llrs < 0) != coded) > 0.3


def test_cut_short_slot_erases_the_tail():
    link = channel.Link(sequence=1, snr_db=15.0, delay=4.0)
    capture = channel.receive([link], rng=np.random.default_rng(7))
    receiver = Receiver()
    result = receiver.slot(0, 0, capture.slot_samples(0, length=14000), lock_lost=True)
    assert result.bundle.flags & FLAG_CUT_SHORT and result.bundle.flags & FLAG_LOCK_LOST
    assert not result.present[12] and not result.present[13] and result.present[11]
    report = result.candidates[0].report
    assert report.missing == 144 and report.erased == 144
    assert np.all(result.candidates[0].llrs[-288:] == 0)

    # the next slot resumes
    later = receiver.slot(0, 1, channel.receive([], rng=np.random.default_rng(8)).slot_samples(0))
    assert later.bundle.flags & FLAG_RESUMED


# Two-pass check

SCENARIO = {
    "slots": 3,
    "first_slot_count": 40,
    "seed": 9,
    "transceivers": [
        {"sample_rate_ppm": 1.0, "beams": [
            {"links": [{"sequence": 0, "slot": 1, "snr_db": 12, "delay": 5.5},
                       {"sequence": 7, "slot": 1, "snr_db": 6, "delay": 30.0, "offset": 700}]},
            {"links": [{"sequence": 3, "slot": 2, "snr_db": 20, "delay": 0.2}]}]},
        {"beams": [{}, {"links": [{"sequence": 6, "slot": 0, "snr_db": 9, "delay": 17.0}]}]},
    ],
    "parameters": [{"slot": 40, "slot_offset": 1000}, {"slot": 42, "slot_offset": 1000,
                                                       "beams": [{}, {"threshold": 5000}, {}, {}]}],
}


def rtl_stand_in(scenario_path, anchor_offsets):
    """Frames the RTL would record, made with the model from the given anchors."""
    scenario = stimulus.load(scenario_path)
    summaries = {}
    for beam in range(4):
        summaries[beam] = []
        for slot in range(scenario.slots):
            anchor = scenario.lead + slot * pf.SLOT_SAMPLES + anchor_offsets[beam][slot]
            summaries[beam].append(dict(beam=beam, slot_count=scenario.first_slot_count + slot,
                                        anchor=anchor, flags=0, dropped=0))
    expected = stimulus.expected_frames(scenario, summaries)
    lines = []
    for beam in (2, 0, 3, 1):
        for _, _, _, payloads in expected[beam]:
            lines += [frames.ethernet_frame(scenario.destination, scenario.source, p).hex() for p in payloads]
    return lines


@pytest.fixture
def scenario_file(tmp_path):
    path = tmp_path / "scenario.json"
    path.write_text(json.dumps(SCENARIO))
    return path


def test_stimulus_files(scenario_file, tmp_path):
    folder = stimulus.write(scenario_file, tmp_path / "out")
    lines = (folder / "transceiver_a.hex").read_text().splitlines()
    assert len(lines) == 2 * (channel.LEAD + 3 * pf.SLOT_SAMPLES + channel.TAIL)
    assert [line.split()[0] for line in lines[:4]] == ["0", "1", "0", "1"]
    assert all(len(line.split()[1]) == 3 and len(line.split()[2]) == 3 for line in lines[:100])

    capture = stimulus.beam_capture(stimulus.load(scenario_file), 1)
    i, q = (int(v, 16) for v in lines[2 * 5000 + 1].split()[1:])
    i, q = (v - 4096 if v >= 2048 else v for v in (i, q))
    assert (i, q) == tuple(capture.samples[5000])

    registers = (folder / "registers.hex").read_text().splitlines()
    assert registers[-1] == "0c2 00000001" and registers[-2] == "0c1 0000002a"
    assert "first_boundary 64" in (folder / "timing.txt").read_text()


SCENARIOS = sorted((ROOT / "tests" / "cases").glob("two_pass_*.json"))


def test_scenarios_are_there():
    assert len(SCENARIOS) >= 2


@pytest.mark.parametrize("path", SCENARIOS, ids=lambda p: p.stem)
def test_committed_scenarios_write(path, tmp_path):
    scenario = stimulus.load(path)
    folder = stimulus.write(path, tmp_path)
    lines = (folder / "transceiver_b.hex").read_text().count("\n")
    assert lines == 2 * (int(np.ceil(scenario.boundaries(1)[-1])) + channel.TAIL)


def test_two_pass_check_passes_and_catches_a_flip(scenario_file, tmp_path):
    offsets = {0: [0, 1, 1], 1: [0, 0, -1], 2: [1, 1, 1], 3: [-1, -1, 0]}
    lines = rtl_stand_in(scenario_file, offsets)
    recorded = tmp_path / "frames.hex"
    recorded.write_text("\n".join(lines) + "\n")
    assert stimulus.check(scenario_file, recorded) == []
    assert sum(frames.parse_frame(bytes.fromhex(x))["type"] == frames.CANDIDATE_TYPE for x in lines) == 4

    # one LLR bit flipped in a candidate frame (its FCS recomputed)
    index = next(k for k, x in enumerate(lines) if frames.parse_frame(bytes.fromhex(x))["type"] == frames.CANDIDATE_TYPE)
    frame = bytearray(bytes.fromhex(lines[index]))
    frame[14 + 300] ^= 0x10
    lines_bad = list(lines)
    lines_bad[index] = frames.ethernet_frame(frame[0:6], frame[6:12], bytes(frame[14:-4])).hex()
    recorded.write_text("\n".join(lines_bad) + "\n")
    problems = stimulus.check(scenario_file, recorded)
    assert len(problems) == 1 and "payload byte 300" in problems[0]


def test_two_pass_check_catches_a_wrong_anchor(scenario_file, tmp_path):
    offsets = {0: [0, 0, 0], 1: [0, 0, 0], 2: [0, 0, 0], 3: [0, 0, 0]}
    lines = rtl_stand_in(scenario_file, offsets)
    # the summary of beam 0, slot 41 reports an anchor two samples off the one its frames came from
    for index, line in enumerate(lines):
        fields = frames.parse_frame(bytes.fromhex(line))
        if fields["type"] == frames.SUMMARY_TYPE and fields["beam"] == 0 and fields["slot_count"] == 41:
            payload = frames.summary_payload(0, fields["slot_number"], 41, fields["anchor"] + 2,
                                             floor=fields["floor"], candidates=fields["candidates"])
            lines[index] = frames.ethernet_frame(fields["destination"], fields["source"], payload).hex()
    recorded = tmp_path / "frames.hex"
    recorded.write_text("\n".join(lines) + "\n")
    problems = stimulus.check(scenario_file, recorded)
    assert any("anchors" in p for p in problems)
    assert any("beam 0 slot 41" in p for p in problems)


def test_two_pass_check_wants_every_slot(scenario_file, tmp_path):
    offsets = {beam: [0, 0, 0] for beam in range(4)}
    lines = rtl_stand_in(scenario_file, offsets)
    kept = []
    for line in lines:
        fields = frames.parse_frame(bytes.fromhex(line))
        if not (fields["beam"] == 3 and fields.get("slot_count") == 42):
            kept.append(line)
    recorded = tmp_path / "frames.hex"
    recorded.write_text("\n".join(kept) + "\n")
    assert stimulus.check(scenario_file, recorded) == ["beam 3 slot 42: no summary frame"]
    recorded.write_text("")
    assert "no frames recorded" in stimulus.check(scenario_file, recorded)


def test_outage_cuts_the_slot_short():
    path = ROOT / "tests" / "cases" / "two_pass_lock_loss.json"
    scenario = stimulus.load(path)
    summaries = {}
    for beam in range(4):
        summaries[beam] = [dict(beam=beam, slot_count=count, flags=0, dropped=0,
                                anchor=scenario.lead + (count - scenario.first_slot_count) * pf.SLOT_SAMPLES)
                           for count in stimulus.required_slots(scenario, beam) + ([9] if beam < 2 else [])]
        summaries[beam].sort(key=lambda item: item["slot_count"])
    expected = stimulus.expected_frames(scenario, summaries)
    flags = {count: frames.parse_frame(frames.ethernet_frame(1, 2, payloads[-1]))["flags"]
             for count, _, _, payloads in expected[0]}
    assert flags == {7: FLAG_RESUMED, 8: 0, 9: FLAG_CUT_SHORT | 2, 12: FLAG_RESUMED}
    candidates = [frames.parse_frame(frames.ethernet_frame(1, 2, p)) for _, _, _, ps in expected[0] for p in ps[:-1]]
    assert [(c["sequence"], c["flags"], c["erased"]) for c in candidates] == [(2, 3 | 4, 144)]


def test_required_slots_excuse_an_outage():
    scenario = stimulus.load(ROOT / "tests" / "cases" / "two_pass_lock_loss.json")
    assert stimulus.required_slots(scenario, 0) == [7, 8, 12]
    assert stimulus.required_slots(scenario, 2) == list(range(7, 13))


def test_boundaries_follow_the_reference():
    positions = channel.boundary_positions(22, lead=64, clock_ppm=65.0)
    assert positions[1] - positions[0] == pytest.approx(15360.9984)
    assert np.all(channel.boundary_positions(3) == [64, 15424, 30784, 46144])
    drifting = channel.boundary_positions(20, clock_drift=1.0)
    assert drifting[20] - channel.boundary_positions(20)[20] == pytest.approx(1.536)


def walking_scenario(tmp_path, ppm=65.0):
    data = {"slots": 3, "first_slot_count": 10, "seed": 4,
            "transceivers": [{"clock_ppm": ppm, "beams": [{"links": [{"sequence": 2, "slot": 2, "snr_db": 15,
                                                                       "delay": 6.0}]}, {}]},
                             {"clock_ppm": -ppm, "beams": [{}, {}]}],
            "parameters": [{"slot": 10, "slot_offset": 50, "beams": [{"doppler_frequency": 2748779069}, {}, {}, {}]}]}
    path = tmp_path / "walking.json"
    path.write_text(json.dumps(data))
    return stimulus.load(path)


def test_anchor_check_follows_the_clock_offset(tmp_path):
    scenario = walking_scenario(tmp_path)
    summaries = {beam: [dict(beam=beam, slot_count=10 + k, anchor=int(np.floor(p)) + 1)
                        for k, p in enumerate(scenario.boundaries(beam // 2)[:-1])] for beam in range(4)}
    assert [s["anchor"] for s in summaries[0]] == [65, 15425, 30786]
    assert [s["anchor"] for s in summaries[2]] == [65, 15424, 30783]
    assert stimulus.check_anchors(scenario, summaries) == []
    summaries[0][2]["anchor"] += 2
    assert stimulus.check_anchors(scenario, summaries) == ["beam 0: anchors 15425 and 30788 for slots 11 and 12"]


def test_a_slot_is_mixed_up_to_the_next_anchor(tmp_path):
    scenario = walking_scenario(tmp_path)
    anchors = [65, 15426, 30788]
    summaries = {0: [dict(beam=0, slot_count=10 + k, anchor=a, flags=0, dropped=0) for k, a in enumerate(anchors)]}
    expected = stimulus.expected_frames(scenario, summaries)[0]

    samples = stimulus.beam_capture(scenario, 0).samples
    receiver = scenario.receiver()
    for k, stop in enumerate(anchors[1:] + [anchors[2] + pf.SLOT_SAMPLES]):
        result = receiver.slot(0, 10 + k, samples[anchors[k]:stop], anchor=anchors[k])
    assert expected[2][3] == result.payloads() and len(result.payloads()) == 2

    # one sample short of the next anchor leaves the NCO a step behind, and the payloads differ
    receiver = scenario.receiver()
    for k in range(3):
        result = receiver.slot(0, 10 + k, samples[anchors[k]:anchors[k] + pf.SLOT_SAMPLES], anchor=anchors[k])
    assert expected[2][3] != result.payloads()


def restart_frames(scenario, written_offset):
    """Frames of a receiver that lost its core PLL in slot 1 and resumed at slot 3 with count 2."""
    from dataclasses import replace
    samples = [stimulus.beam_capture(scenario, beam).samples for beam in range(4)]
    anchors = [int(np.floor(p)) + 1 for p in scenario.boundaries(0)]
    pset = scenario.set_in_force(scenario.first_slot_count)
    receivers = [scenario.receiver(), Receiver([(2, replace(pset, slot_offset=written_offset))])]
    lines = []
    for epoch, count, slot in [(0, 10, 0), (1, 2, 3), (1, 3, 4)]:
        for beam in range(4):
            stop = anchors[slot + 1] if slot == 3 else anchors[slot] + pf.SLOT_SAMPLES
            result = receivers[epoch].slot(beam, count, samples[beam][anchors[slot]:stop], anchor=anchors[slot])
            lines += [frames.ethernet_frame(scenario.destination, scenario.source, p).hex()
                      for p in result.payloads()]
    return lines


def test_two_pass_check_follows_a_restart(tmp_path):
    data = {"slots": 5, "first_slot_count": 10, "seed": 5, "restart_slot": 1,
            "transceivers": [{"beams": [{"links": [{"sequence": 4, "slot": 0, "snr_db": 15, "delay": 3.0},
                                                   {"sequence": 1, "slot": 3, "snr_db": 15, "delay": 9.0}]}, {}]},
                             {"beams": [{}, {"links": [{"sequence": 5, "slot": 4, "snr_db": 15, "delay": 20.0}]}]}],
            "parameters": [{"slot": 10, "slot_offset": 100, "beams": [{"doppler_frequency": 2748779069}, {}, {}, {}]}]}
    path = tmp_path / "restart.json"
    path.write_text(json.dumps(data))
    scenario = stimulus.load(path)
    recorded = tmp_path / "frames.hex"

    # slot 3 had count 13 before the restart and 2 after it, so the offset goes up by 11
    lines = restart_frames(scenario, 111)
    assert sum(frames.parse_frame(bytes.fromhex(x))["type"] == frames.CANDIDATE_TYPE for x in lines) == 3
    recorded.write_text("\n".join(lines) + "\n")
    assert stimulus.check(path, recorded) == []

    # an offset written one too small numbers the terminals' slots wrongly
    recorded.write_text("\n".join(restart_frames(scenario, 110)) + "\n")
    problems = stimulus.check(path, recorded)
    assert problems and all("slot 2" in p or "slot 3" in p for p in problems)


def test_two_pass_check_rejects_garbage(scenario_file, tmp_path):
    recorded = tmp_path / "frames.hex"
    recorded.write_text("00 11 zz\n")
    with pytest.raises(ValueError):
        stimulus.check(scenario_file, recorded)
    recorded.write_text(bytes(64).hex() + "\n")
    assert stimulus.check(scenario_file, recorded)


# Performance harness

def test_clopper_pearson():
    assert perf_common.upper_bound(0, 300) == pytest.approx(1 - 0.05 ** (1 / 300), rel=1e-6)
    assert perf_common.upper_bound(0, 300) < 0.01 < perf_common.upper_bound(0, 298)
    assert perf_common.upper_bound(1, 300) == pytest.approx(0.01571, abs=5e-5)
    assert perf_common.trials_needed(0.01) == 299
    assert perf_common.upper_bound(5, 5) == 1.0
    with pytest.raises(ValueError):
        perf_common.upper_bound(0, 0)


def test_known_issue_bullet_is_refreshed(tmp_path, monkeypatch):
    issues = tmp_path / "README.md"
    issues.write_text("## Known issues\n\n* Another unit's item,\n  on two lines.\n")
    monkeypatch.setattr(perf_common, "ROOT", tmp_path)
    perf_common.known_issue("evm", "first figure.")
    perf_common.known_issue("evm", "second figure.")
    lines = issues.read_text().splitlines()
    assert lines[-1] == "* Performance run ``perf-evm``: second figure."
    assert lines[-2] == "  on two lines." and sum("perf-evm" in line for line in lines) == 1


def test_quick_detection(tmp_path):
    import perf_detection

    summary, folder = perf_detection.run(1, 7, 2, out=tmp_path, record_issue=False)
    assert summary["trials"] == len(perf_detection.CELLS[7])
    assert summary["missed"] == 0
    assert (folder / "record.md").read_text().startswith("# Performance run perf-detection")
    assert json.loads((folder / "results.json").read_text())["trials"] == summary["trials"]


def test_quick_detection_eight_bins(tmp_path):
    import perf_detection

    summary, folder = perf_detection.run(1, 7, 2, out=tmp_path, record_issue=False, bins=8)
    assert summary["trials"] == len(perf_detection.CELLS[8]) and summary["missed"] == 0
    assert summary["offset_bins"] == 8
    added = [cell for cell in summary["cells"] if cell["offset"] <= -2000.0]
    assert added and all(cell["offset_bins_reported"] == "-4 (1)" for cell in added)
    assert (folder / "record.md").read_text().startswith("# Performance run perf-detection-8bins")


def test_needed_threshold_clears_the_allowed_alarms():
    import perf_false_alarm

    # slot i peaks at metric i + 1 over a floor of 251904, so threshold T passes it when i + 1 > T
    slots = [[(0, i + 1, 251904)] for i in range(3000)]
    assert perf_false_alarm.needed_threshold(slots) == (3000, 0)
    slots = [[(0, i + 1, 251904)] for i in range(5000)]
    threshold, allowed = perf_false_alarm.needed_threshold(slots)
    assert allowed == 1 and threshold == 4999
    assert perf_false_alarm.needed_threshold(slots[:2000]) == (None, -1)


def test_quick_false_alarm(tmp_path):
    import perf_false_alarm

    summary, _ = perf_false_alarm.run(24, 7, 2, out=tmp_path, record_issue=False)
    assert summary["trials"] == 24
    for figure in summary["offset_bins"].values():
        assert figure["false_alarms"] <= 1
        # far too few slots to show the bar, so it must come out as missed
        assert not figure["met"] and figure["needed_threshold"] is None
    assert not summary["met"]


def test_quick_evm(tmp_path):
    import perf_evm

    summary, folder = perf_evm.run(4, 1, 7, 2, out=tmp_path, record_issue=False, study_single=2, study_eight=1)
    assert {point["offset_bins"] for point in summary["points"]} == {7, 8}
    for point in summary["points"]:
        assert point["detected"] == point["candidates"]
        assert point["receivers"]["present"]["clean_difference_db"] < 3.0
        assert point["receivers"]["option"]["clean_difference_db"] < 1.0
    assert all(floor["detected"] == floor["candidates"] for floor in summary["study"]["floors"])
    assert "## Error floors without noise" in (folder / "record.md").read_text()


@pytest.mark.parametrize("offset", [1450.0, -1300.0])
def test_ici_cancellation_lowers_error_floor(offset):
    # without noise the error is the candidate's own ICI, about -22 dB at these offsets
    link = channel.Link(sequence=3, snr_db=20.0, delay=9.3, offset=offset, drift=60e3, phase=0.4)
    capture = channel.receive([link], rng=np.random.default_rng(6), noise=False)
    sent = reference.receive(capture, 0, capture.links[0]).sent
    floors = []
    for ici in (False, True):
        candidate = Receiver(ici=ici).slot(0, 0, capture.slot_samples(0)).candidates[0]
        floors.append(payload_evm(candidate.report, sent))
    assert floors[0] > -24.0
    assert floors[1] < floors[0] - 7.0


def test_a_realigned_slot_is_cut_without_lock_loss():
    capture = channel.receive([], rng=np.random.default_rng(11))
    receiver = Receiver()
    receiver.slot(0, 0, capture.slot_samples(0))
    short = receiver.slot(0, 1, capture.slot_samples(0, length=2048), realigned=True)
    assert short.bundle.flags == FLAG_CUT_SHORT
    assert short.present[0] and not short.present[1:].any()
    later = receiver.slot(0, 2, capture.slot_samples(0))
    assert not later.bundle.flags & FLAG_RESUMED


def test_an_outage_after_a_realigned_slot_cuts_the_next_one():
    side = {"outages": [[20124, 20127]]}
    assert stimulus.cut_at(side, 15425, following=20033) is None
    assert stimulus.cut_at(side, 20033, following=35394) == 20124
    assert stimulus.cut_at(side, 15425) == 20124
    assert stimulus.cut_at(side, 4000) is None


def test_boundaries_follow_a_realigned_timer(tmp_path):
    data = {"slots": 4, "first_slot_count": 10, "seed": 4, "realign": {"slot": 1, "delay_ns": 3000.0},
            "transceivers": [{"beams": [{}, {}]}, {"clock_ppm": 50.0, "beams": [{}, {}]}]}
    path = tmp_path / "realign.json"
    path.write_text(json.dumps(data))
    scenario = stimulus.load(path)
    assert scenario.boundaries(0) == pytest.approx([64, 15424, 15424 + 92.16, 30784 + 92.16, 46144 + 92.16])
    assert scenario.boundaries(1)[2] - scenario.boundaries(1)[1] == pytest.approx(92.16 * (1 + 50e-6))
    assert [scenario.realigned(count) for count in (10, 11, 12)] == [False, True, False]
    anchors = [65, 15425, 15517, 30877]
    summaries = {0: [dict(beam=0, slot_count=10 + k, anchor=a) for k, a in enumerate(anchors)]}
    assert stimulus.check_anchors(scenario, summaries) == []
    summaries[0][2]["anchor"] = 15425 + 15360
    assert stimulus.check_anchors(scenario, summaries) != []

    data["realign"]["slot"] = 3
    path.write_text(json.dumps(data))
    with pytest.raises(ValueError):
        stimulus.load(path)
