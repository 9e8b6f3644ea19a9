"""Parameter-set queue of the register block: which set is in force at a slot."""
from dataclasses import dataclass

from .params import ParameterSet, SlotBundle

ID = 0x4345_5450
# major version in bits 31:24, minor in bits 23:16
VERSION = 0x0100_0000

SLOT_MASK = 0xFFFF_FFFF
HALF_RANGE = 1 << 31
QUEUE_DEPTH = 4
HISTORY_SLOTS = 3
REFUSED_LIMIT = 0xFF

ACCEPTED = "accepted"
REPLACED = "replaced"
REFUSED = "refused"


@dataclass(frozen=True)
class CommitResult:
    outcome: str                 # ACCEPTED, REPLACED or REFUSED
    effective_slot: int | None   # None when refused
    late: bool                   # the requested slot had already started


class ParameterQueue:
    """Committed sets waiting for their slot, and the sets in force at recent slots.

    The receiver slot count starts at `slot_count` with `initial` in force since
    slot 0, as after a reset. `advance` steps over slot boundaries, `commit` is a
    write of 1 to SET_COMMIT with the staged set and SET_SLOT, and `in_force`
    answers a beam lookup.
    """

    def __init__(self, initial=None, slot_count=0):
        initial = initial if initial is not None else ParameterSet()
        self.slot_count = slot_count & SLOT_MASK
        self.waiting = []                                  # (effective slot, set)
        self.history = [(0, initial)] * HISTORY_SLOTS      # slots n, n-1, n-2
        self.refused = 0

    def commit(self, parameter_set, set_slot):
        ahead = (set_slot - self.slot_count) & SLOT_MASK
        late = ahead == 0 or ahead >= HALF_RANGE
        effective = (self.slot_count + 1) & SLOT_MASK if late else set_slot & SLOT_MASK

        for index, (slot, _) in enumerate(self.waiting):
            if slot == effective:
                self.waiting[index] = (effective, parameter_set)
                return CommitResult(REPLACED, effective, late)

        if len(self.waiting) == QUEUE_DEPTH:
            self.refused = min(self.refused + 1, REFUSED_LIMIT)
            return CommitResult(REFUSED, None, late)

        self.waiting.append((effective, parameter_set))
        return CommitResult(ACCEPTED, effective, late)

    def advance(self, slots=1):
        for _ in range(slots):
            next_slot = (self.slot_count + 1) & SLOT_MASK
            due = [item for item in self.waiting if item[0] == next_slot]
            self.waiting = [item for item in self.waiting if item[0] != next_slot]
            current = due[0] if due else self.history[0]
            self.history = [current] + self.history[:HISTORY_SLOTS - 1]
            self.slot_count = next_slot

    def in_force(self, query_slot):
        """(set, effective slot) for a query; older slots get the oldest kept set and
        slots not reached yet the set in force now."""
        age = (self.slot_count - query_slot) & SLOT_MASK
        if age >= HALF_RANGE:
            effective, parameter_set = self.history[0]
        else:
            effective, parameter_set = self.history[min(age, HISTORY_SLOTS - 1)]
        return parameter_set, effective

    def bundle(self, beam, query_slot, anchor=0, flags=0):
        parameter_set, _ = self.in_force(query_slot)
        return SlotBundle(beam=beam, slot_count=query_slot & SLOT_MASK, anchor=anchor,
                          params=parameter_set.beams[beam],
                          slot_offset=parameter_set.slot_offset, flags=flags)

    def read_status(self):
        """SET_STATUS as read over SPI; the read clears the refused count."""
        word = ((self.history[0][0] & 0xFFFF) << 16) | (self.refused << 8) | len(self.waiting)
        self.refused = 0
        return word
