"""Bit-exact receiver: the unit models chained per beam and slot."""
from dataclasses import dataclass, field, replace

import numpy as np

from cetara import combiner, demod, equalizer, frames, nco, pilot, sram
from cetara import profile as pf
from cetara.params import BEAMS, FLAG_CUT_SHORT, FLAG_LOCK_LOST, ParameterSet
from cetara.reference import scaled_evm_db

BEAMS_PER_SIDE = 2


@dataclass
class Candidate:
    descriptor: object
    report: object
    llrs: np.ndarray
    elements: np.ndarray          # as read from the grid SRAM
    status: np.ndarray
    payload: bytes


@dataclass
class BeamSlot:
    bundle: object
    present: np.ndarray
    delay: np.ndarray             # pilot transform output [8, 3, 40, 2]
    floor: np.ndarray             # [8, 3]
    descriptors: list             # candidates only, in sequence order
    end_of_slot: object
    candidates: list = field(default_factory=list)
    summary: bytes = b""

    def payloads(self):
        return [c.payload for c in self.candidates] + [self.summary]


class Receiver:
    """The four beams of the receiver, with their NCOs, grid SRAMs and parameter schedule.

    The schedule holds (effective slot count, ParameterSet) pairs, as committed
    through SET_SLOT and SET_COMMIT. The set in force before the first
    effective slot is ``default`` with effective slot 0. ``ici`` turns on the
    equalizer's cancellation of a candidate's own inter-carrier interference,
    which the RTL does not have.
    """

    def __init__(self, schedule=(), default=None, ici=False):
        self.schedule = sorted(schedule, key=lambda entry: entry[0])
        self.default = default if default is not None else ParameterSet()
        self.ici = ici
        self.mixers = [nco.BeamMixer(beam) for beam in range(BEAMS)]
        self.srams = [sram.GridSram() for _ in range(BEAMS // BEAMS_PER_SIDE)]

    def set_in_force(self, slot_count):
        effective, chosen = 0, self.default
        for slot, pset in self.schedule:
            if slot <= slot_count:
                effective, chosen = slot, pset
        return effective, chosen

    def slot(self, beam, slot_count, samples, anchor=0, strobe_fault=False, equalize=True, realigned=False,
             lock_lost=False):
        """One beam and slot from its anchor.

        With ``equalize`` false the slot stops after the search and leaves the
        grid SRAM untouched, which is enough for detection runs. ``lock_lost``
        says that a lock loss, capture reset or transceiver clock stop ended
        the slot: it is flagged lock lost and the next slot resumes.
        ``realigned`` says that the slot timer ended it early, so the NCO runs
        on into the next slot. Either way the slot is flagged cut short only
        when fewer than 15,324 samples arrived, which leaves a window out, and
        a slot that short must have one of the two reasons.
        """
        effective, pset = self.set_in_force(slot_count)
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        cut_short = len(samples) < demod.SLOT_NEEDED
        if cut_short and not (realigned or lock_lost):
            raise ValueError(f"slot {slot_count} of beam {beam} has {len(samples)} samples "
                             "and neither a lock loss nor a realignment ended it")

        mixed, bundle = self.mixers[beam].slot(samples, slot_count, anchor, pset, effective, strobe_fault)
        flags = (FLAG_CUT_SHORT if cut_short else 0) | (FLAG_LOCK_LOST if lock_lost else 0)
        bundle = replace(bundle, flags=bundle.flags | flags)
        if lock_lost:
            self.mixers[beam].abort()

        pilots, data, present = demod.demodulate(mixed)
        delay, floor = pilot.transform_slot(pilots)
        records = combiner.search(delay, floor, bundle)
        descriptors, end_of_slot = records[:-1], records[-1]

        result = BeamSlot(bundle, np.asarray(present, dtype=bool), delay, floor, descriptors, end_of_slot)
        if not equalize:
            return result

        # data symbols to the grid SRAM, then the slot is closed
        memory = self.srams[beam // BEAMS_PER_SIDE]
        port = beam % BEAMS_PER_SIDE
        written = 0
        for d, symbol in enumerate(pf.DATA_SYMBOLS):
            if present[symbol]:
                for m in range(pf.SUBCARRIERS):
                    memory.write(slot_count, port, d, m, data[d, m])
                written |= 1 << d
        memory.close(slot_count, port, written)

        reports = []
        for descriptor in descriptors:
            elements, status = self.read_candidate(memory, slot_count, port, descriptor.sequence)
            report, llrs = equalizer.equalize(descriptor, elements, status, bundle, ici=self.ici)
            reports.append(report)
            result.candidates.append(Candidate(descriptor, report, llrs, elements, status,
                                               frames.candidate_payload(report, llrs)))

        fields = equalizer.summary(end_of_slot, reports)
        result.summary = frames.summary_payload(
            fields.beam, fields.slot_number, fields.slot_count, fields.anchor, fields.flags,
            fields.candidates, fields.dropped, fields.corrected, fields.uncorrectable,
            fields.missing, fields.floor)
        return result

    def read(self, beam, slot_count, sequence):
        """A candidate's 792 elements and their status, read back from its side's SRAM."""
        return self.read_candidate(self.srams[beam // BEAMS_PER_SIDE], slot_count, beam % BEAMS_PER_SIDE, sequence)

    @staticmethod
    def read_candidate(memory, slot_count, port, sequence):
        first = pf.CANDIDATE_SUBCARRIERS * sequence
        parts = [memory.read(slot_count, port, d, first, pf.CANDIDATE_SUBCARRIERS)
                 for d in range(len(pf.DATA_SYMBOLS))]
        elements = np.concatenate([iq for iq, _ in parts]).reshape(-1, 2)
        status = np.concatenate([s for _, s in parts])
        return elements, status


def delay_error(report, link, anchor_offset=0):
    """Reported delay minus the true delay seen from the anchor, in samples."""
    true_delay = link.delay - anchor_offset
    return report.delay / 256 - min(max(true_delay, 0.0), equalizer.DELAY_MAX / 256)


def snr_error(report, snr_db):
    return report.snr / 256 - snr_db


def payload_evm(report, sent):
    """Data-aided EVM of a candidate's equalized elements against what the terminal sent."""
    z = report.equalized[:, 0] + 1j * report.equalized[:, 1]
    used = ~np.asarray(report.erasure, dtype=bool)
    return scaled_evm_db(z[used], np.asarray(sent)[used])
