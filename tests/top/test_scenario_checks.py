"""Stream positions, detections and the Doppler scenario's NCO, on recordings made up from the scenario files."""
import json
import sys
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "scripts"))

import run_top  # noqa: E402
from cetara import nco, stimulus  # noqa: E402
from cetara import profile as pf  # noqa: E402

CASES = REPO / "tests" / "cases" / "top"
SAMPLE_PS = 2 * run_top.CAPTURE_PERIOD_PS


def loaded(name, tmp_path):
    scenario = run_top.expand(json.loads((CASES / f"{name}.json").read_text()))
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(scenario))
    return scenario, stimulus.load(path)


def clean_run(scenario, model):
    """Slot starts, and tags one sample after each model boundary at the pin time that places them there."""
    first = model.first_slot_count
    slots = run_top.Slots({first + k: 1_000_000_000 + k * 500_000_000 for k in range(model.slots + 1)})
    offsets = scenario.get("tb", {}).get("sample_offset", [0, 0])
    anchors = {}
    for number, side in enumerate("ab"):
        positions = model.boundaries(number)
        for slot in range(model.slots):
            index = int(np.floor(positions[slot])) + 1
            pin = slots.start(first + slot) + 2 * offsets[number] * run_top.CAPTURE_PERIOD_PS \
                + (index - positions[slot]) * SAMPLE_PS
            anchors[(side, first + slot)] = dict(anchor=index, brk=int(slot == 0), number=index, index=index,
                                                 pin=int(pin), write=0, latency=4)
    return slots, anchors


def detections(scenario, model, anchors):
    """beam_slots as check_frames gives them, with one candidate per link where the link is."""
    first = model.first_slot_count
    beam_slots = {beam: [] for beam in range(4)}
    for beam in range(4):
        side = beam // 2
        positions = model.boundaries(side)
        links = scenario["transceivers"][side]["beams"][beam % 2].get("links", [])
        for slot in range(model.slots):
            count = first + slot
            shift = anchors[("ab"[side], count)]["index"] - positions[slot]
            step = model.set_in_force(count).beams[beam].offset_step
            candidates = []
            for link in sorted((item for item in links if item.get("slot", 0) == slot), key=lambda x: x["sequence"]):
                residual = link.get("offset", 0.0) - run_top.doppler_hz(model, count, beam)
                offset_bin = int(round(residual / step))
                fields = dict(sequence=link["sequence"], offset_bin=offset_bin,
                              frequency_offset=int(round(residual - offset_bin * step)),
                              delay=int(round(256 * min(max(link["delay"] - shift, 0.0), 8191 / 256))))
                candidates.append((None, fields))
            beam_slots[beam].append(dict(count=count, candidates=candidates))
    return beam_slots


@pytest.mark.parametrize("name", ["sample_offset", "doppler_quadrants", "one_per_beam"])
def test_clean_made_up_run_passes(name, tmp_path):
    scenario, model = loaded(name, tmp_path)
    slots, anchors = clean_run(scenario, model)
    assert run_top.check_stream_positions(model, scenario, anchors, slots) == []
    assert run_top.check_detections(model, scenario, detections(scenario, model, anchors), anchors) == []


def test_stream_position_check_catches_a_stream_placed_twice_the_offset_late(tmp_path):
    scenario, model = loaded("sample_offset", tmp_path)
    slots, anchors = clean_run(scenario, model)
    for (side, count), probe in anchors.items():
        probe["index"] -= scenario["tb"]["sample_offset"]["ab".index(side)]
    found = run_top.check_stream_positions(model, scenario, anchors, slots)
    assert found[0] == "side a slot 3: tagged stream sample -4030, expected 65.0 from its pin time"
    assert [p.split(":")[0] for p in found] == ["side a slot 3", "side a slot 4", "side b slot 3", "side b slot 4"]


def test_stream_position_check_catches_a_tag_two_samples_late(tmp_path):
    scenario, model = loaded("one_per_beam", tmp_path)
    slots, anchors = clean_run(scenario, model)
    anchors[("b", 4)]["index"] += 2
    assert [p.split(":")[0] for p in run_top.check_stream_positions(model, scenario, anchors, slots)] == \
        ["side b slot 4"]


def test_detection_check_catches_missing_extra_and_misplaced_candidates(tmp_path):
    scenario, model = loaded("doppler_quadrants", tmp_path)
    slots, anchors = clean_run(scenario, model)
    beam_slots = detections(scenario, model, anchors)
    beam_slots[1][1]["candidates"].pop(0)
    beam_slots[3][0]["candidates"].append((None, dict(sequence=6, offset_bin=0, frequency_offset=0, delay=0)))
    beam_slots[0][0]["candidates"][0][1]["delay"] += 160
    found = run_top.check_detections(model, scenario, beam_slots, anchors)
    assert found[0] == "beam 0 slot 3: sequence 2 at delay 3.12, expected 2.50"
    assert found[1:] == ["beam 1 slot 4: sequence 1 not detected", "beam 3 slot 3: sequence 6 detected without a link"]


def test_detection_check_catches_a_doppler_removed_with_the_wrong_sign(tmp_path):
    scenario, model = loaded("doppler_quadrants", tmp_path)
    slots, anchors = clean_run(scenario, model)
    beam_slots = detections(scenario, model, anchors)
    fields = beam_slots[2][1]["candidates"][0][1]
    fields["frequency_offset"] += int(round(2 * run_top.doppler_hz(model, 4, 2)))
    found = run_top.check_detections(model, scenario, beam_slots, anchors)
    assert found == ["beam 2 slot 4: sequence 6 at 92325 Hz after the Doppler mixer, expected -700"]


def test_model_check_excuses_only_slots_that_start_during_relock(tmp_path):
    scenario, model = loaded("lock_loss_late", tmp_path)
    flagged = "beam 0 slot 4 (anchor 15427): frame 0 of the slot differs from payload byte 7"
    problems = ["beam 0 slot 6: no summary frame", "beam 1 slot 6: no summary frame", flagged]
    assert run_top.excused(problems, model, scenario) == [flagged]

    # the first slot after relock, a slot of the other side and a slot the scenario wants
    problems = ["beam 0 slot 7: no summary frame", "beam 2 slot 6: no summary frame"]
    assert run_top.excused(problems, model, scenario) == problems
    del scenario["tb"]["expect"]["absent_slots"]
    assert run_top.excused(["beam 1 slot 6: no summary frame"], model, scenario) == ["beam 1 slot 6: no summary frame"]

    # a lock loss early in a slot has relocked before the second boundary
    scenario, model = loaded("lock_loss_early", tmp_path)
    assert run_top.excused(["beam 0 slot 6: no summary frame"], model, scenario) == ["beam 0 slot 6: no summary frame"]


def quadrants(model, beam):
    """NCO quadrants that a beam's mixer passes through in the scenario's slots."""
    mixer = nco.DopplerNco()
    seen = set()
    for slot in range(model.slots):
        count = model.first_slot_count + slot
        params = model.set_in_force(count).beams[beam]
        if slot == 0 or any(effective == count for effective, _ in model.schedule):
            mixer.load(params)
        seen.update(int(q) for q in np.unique(mixer.phases(pf.SLOT_SAMPLES, params.doppler_ramp) >> 30))
    return seen


def test_doppler_scenario_turns_every_nco_through_four_quadrants(tmp_path):
    _, model = loaded("doppler_quadrants", tmp_path)
    assert [quadrants(model, beam) for beam in range(4)] == [{0, 1, 2, 3}] * 4


def test_quadrant_count_tells_a_small_doppler_apart(tmp_path):
    _, model = loaded("parameter_changes", tmp_path)
    assert quadrants(model, 0) != {0, 1, 2, 3}
