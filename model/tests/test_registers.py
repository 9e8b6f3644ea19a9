"""Parameter-set queue model."""
import random

import pytest

from cetara import registers
from cetara.params import ParameterSet, active_set
from cetara.registers import ACCEPTED, REFUSED, REPLACED, ParameterQueue


def numbered(value):
    """A set told apart by beam 0's Doppler frequency and by its slot offset."""
    return ParameterSet(slot_offset=value).beam(0, doppler_frequency=value)


def test_default_set_after_reset():
    queue = ParameterQueue()
    parameter_set, effective = queue.in_force(0)
    assert parameter_set == ParameterSet()
    assert effective == 0
    assert queue.read_status() == 0


def test_set_takes_effect_at_its_slot():
    queue = ParameterQueue(slot_count=10)
    result = queue.commit(numbered(1), 13)
    assert result == registers.CommitResult(ACCEPTED, 13, False)
    queue.advance(2)
    assert queue.in_force(12)[0] == ParameterSet()
    queue.advance()
    assert queue.slot_count == 13
    assert queue.in_force(13) == (numbered(1), 13)
    assert queue.in_force(12)[0] == ParameterSet()


def test_commit_for_started_slot_is_late():
    for set_slot in (20, 19, 0):
        queue = ParameterQueue(slot_count=20)
        result = queue.commit(numbered(2), set_slot)
        assert result == registers.CommitResult(ACCEPTED, 21, True)
    queue.advance()
    assert queue.in_force(21) == (numbered(2), 21)
    assert queue.in_force(20)[0] == ParameterSet()


def test_queue_full_refuses_and_counts():
    queue = ParameterQueue()
    for index in range(4):
        assert queue.commit(numbered(index), 100 + index).outcome == ACCEPTED
    assert queue.commit(numbered(9), 200) == registers.CommitResult(REFUSED, None, False)
    assert queue.read_status() == (1 << 8) | 4
    assert queue.read_status() == 4
    for _ in range(300):
        queue.commit(numbered(9), 200)
    assert (queue.read_status() >> 8) & 0xFF == 255


def test_same_slot_replaces_even_when_full():
    queue = ParameterQueue()
    for index in range(4):
        queue.commit(numbered(index), 100 + index)
    assert queue.commit(numbered(7), 102).outcome == REPLACED
    queue.advance(102)
    assert queue.in_force(102) == (numbered(7), 102)
    assert queue.read_status() & 0xFF == 1


def test_late_commit_replaces_set_due_next():
    queue = ParameterQueue(slot_count=5)
    queue.commit(numbered(1), 6)
    result = queue.commit(numbered(2), 3)
    assert result == registers.CommitResult(REPLACED, 6, True)
    queue.advance()
    assert queue.in_force(6)[0] == numbered(2)


def test_history_and_oldest_kept():
    queue = ParameterQueue()
    for slot in range(1, 8):
        queue.commit(numbered(slot), slot)
        queue.advance()
    assert queue.slot_count == 7
    for age in range(3):
        assert queue.in_force(7 - age) == (numbered(7 - age), 7 - age)
    # older than the history: the oldest kept set
    assert queue.in_force(4) == (numbered(5), 5)
    assert queue.in_force(0) == (numbered(5), 5)
    # not reached yet: the set in force now
    assert queue.in_force(8) == (numbered(7), 7)


def test_status_word():
    queue = ParameterQueue(slot_count=0x1_2344)
    queue.commit(numbered(1), 0x1_2345)
    queue.commit(numbered(2), 0x1_2400)
    queue.advance()
    assert queue.read_status() == (0x2345 << 16) | 1


def test_wrap_of_slot_count():
    queue = ParameterQueue(slot_count=0xFFFF_FFFE)
    assert queue.commit(numbered(1), 1).outcome == ACCEPTED
    assert not queue.commit(numbered(2), 0xFFFF_FFFF).late
    queue.advance(3)
    assert queue.slot_count == 1
    assert queue.in_force(1) == (numbered(1), 1)
    assert queue.in_force(0xFFFF_FFFF) == (numbered(2), 0xFFFF_FFFF)
    assert queue.in_force(0)[0] == numbered(2)


def test_bundle_carries_set_of_its_slot():
    queue = ParameterQueue()
    queue.commit(numbered(3).beam(2, threshold=999), 2)
    queue.advance(2)
    bundle = queue.bundle(2, 2, anchor=77)
    assert bundle.params.threshold == 999
    assert bundle.slot_number == 2 + 3
    assert queue.bundle(2, 1).params.threshold == ParameterSet().beams[2].threshold


@pytest.mark.parametrize("seed", range(5))
def test_agrees_with_schedule_within_history(seed):
    """Random commits a few slots ahead: every lookup within the history matches the
    plain schedule rule of params.active_set."""
    generator = random.Random(seed)
    queue = ParameterQueue()
    schedule = [(0, ParameterSet())]
    for step in range(400):
        if generator.random() < 0.4:
            candidate = numbered(step + 1)
            set_slot = queue.slot_count + generator.randint(-2, 6)
            result = queue.commit(candidate, set_slot & registers.SLOT_MASK)
            if result.outcome != REFUSED:
                schedule = [item for item in schedule if item[0] != result.effective_slot]
                schedule.append((result.effective_slot, candidate))
        if generator.random() < 0.5:
            queue.advance()
        for age in range(3):
            slot = queue.slot_count - age
            if slot >= 0:
                assert queue.in_force(slot)[0] == active_set(schedule, slot)
