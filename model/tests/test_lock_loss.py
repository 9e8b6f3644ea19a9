"""Slots ended by a lock loss, before and after their last FFT window."""
import numpy as np
import pytest

from cetara import channel, demod, frames
from cetara import profile as pf
from cetara.params import FLAG_CUT_SHORT, FLAG_LOCK_LOST, FLAG_RESUMED
from cetara.receiver import Receiver

LINK = channel.Link(sequence=5, snr_db=20.0, delay=9.0, offset=300.0, slot=1)


@pytest.fixture(scope="module")
def capture():
    return channel.receive([LINK], slots=3, rng=np.random.default_rng(31))


def fields(payload):
    return frames.parse_frame(frames.ethernet_frame(1, 2, payload))


def besides_flags(payload):
    parsed = fields(payload)
    return {name: value for name, value in parsed.items() if name not in ("flags", "llrs", "payload", "fcs_ok")}


def lost_in_slot(capture, length):
    """Slot 1 ended by a lock loss after ``length`` samples, between two full slots."""
    receiver = Receiver()
    receiver.slot(0, 0, capture.slot_samples(0))
    lost = receiver.slot(0, 1, capture.slot_samples(1, length=length), lock_lost=True)
    later = receiver.slot(0, 2, capture.slot_samples(2))
    return lost, later


@pytest.mark.parametrize("length", [demod.SLOT_NEEDED, 15_340, pf.SLOT_SAMPLES - 1])
def test_lock_loss_after_the_last_window_is_not_cut_short(capture, length):
    lost, later = lost_in_slot(capture, length)
    assert lost.bundle.flags == FLAG_LOCK_LOST
    assert lost.present.all()
    summary = fields(lost.summary)
    assert summary["flags"] == FLAG_LOCK_LOST and summary["missing"] == 0
    candidates = [fields(c.payload) for c in lost.candidates]
    assert [(c["sequence"], c["flags"], c["erased"]) for c in candidates] == [(5, FLAG_LOCK_LOST, 0)]
    assert later.bundle.flags == FLAG_RESUMED

    # every window arrived, so the frames differ from a full slot's in their flags only
    receiver = Receiver()
    receiver.slot(0, 0, capture.slot_samples(0))
    full = receiver.slot(0, 1, capture.slot_samples(1))
    assert full.bundle.flags == 0
    assert np.array_equal(lost.candidates[0].llrs, full.candidates[0].llrs)
    assert besides_flags(lost.summary) == besides_flags(full.summary)
    assert besides_flags(lost.candidates[0].payload) == besides_flags(full.candidates[0].payload)


def test_lock_loss_before_the_last_window_is_cut_short(capture):
    lost, later = lost_in_slot(capture, demod.SLOT_NEEDED - 1)
    assert lost.bundle.flags == FLAG_CUT_SHORT | FLAG_LOCK_LOST
    assert lost.present[:13].all() and not lost.present[13]
    assert fields(lost.summary)["flags"] == FLAG_CUT_SHORT | FLAG_LOCK_LOST
    [candidate] = [fields(c.payload) for c in lost.candidates]
    assert candidate["flags"] & (FLAG_CUT_SHORT | FLAG_LOCK_LOST) == FLAG_CUT_SHORT | FLAG_LOCK_LOST
    assert candidate["erased"] == pf.CANDIDATE_SUBCARRIERS
    assert later.bundle.flags == FLAG_RESUMED


def test_a_short_slot_needs_a_reason(capture):
    receiver = Receiver()
    receiver.slot(0, 0, capture.slot_samples(0))
    with pytest.raises(ValueError):
        receiver.slot(0, 1, capture.slot_samples(1, length=demod.SLOT_NEEDED - 1))
