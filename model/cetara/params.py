"""Parameter sets and the per-slot bundle that travels with the work."""
from dataclasses import dataclass, field, replace

BEAMS = 4


@dataclass(frozen=True)
class BeamParams:
    doppler_frequency: int = 0   # signed 48 bit, Hz = value * 30.72e6 / 2**48
    doppler_ramp: int = 0        # signed 32 bit, added to the frequency every sample
    offset_step: int = 500       # Hz between offset bins, unsigned 16 bit
    drift_step: int = 100        # kHz/s between drift steps, unsigned 16 bit
    offset_bins: int = 7         # 7 (bins -3..3) or 8 (bins -4..3)
    threshold: int = 4352        # detection ratio, unsigned Q8.8
    loop_gain_phase: int = 3     # proportional gain 2**-value
    loop_gain_frequency: int = 6 # integral gain 2**-value
    llr_offset: int = 0          # signed 8 bit LLR scale trim, defined by the equalizer
    enable: bool = True


@dataclass(frozen=True)
class ParameterSet:
    beams: tuple = field(default_factory=lambda: tuple(BeamParams() for _ in range(BEAMS)))
    slot_offset: int = 0         # terminal slot number = receiver slot count + offset (mod 2**32)

    def beam(self, index, **changes):
        beams = list(self.beams)
        beams[index] = replace(beams[index], **changes)
        return replace(self, beams=tuple(beams))


@dataclass(frozen=True)
class SlotBundle:
    """What the capture stage latches at the first sample of a slot, per beam."""
    beam: int
    slot_count: int              # receiver slot counter
    anchor: int                  # capture sample index of the slot's first sample
    params: BeamParams
    slot_offset: int = 0
    flags: int = 0               # see FLAG_* below

    @property
    def slot_number(self):
        return (self.slot_count + self.slot_offset) & 0xFFFF_FFFF


FLAG_CUT_SHORT = 1 << 0
FLAG_LOCK_LOST = 1 << 1
FLAG_STROBE_FAULT = 1 << 2
FLAG_RESUMED = 1 << 3


def active_set(schedule, slot_count, default=None):
    """The set in force at a slot: the last one whose effective slot is not later."""
    best = default if default is not None else ParameterSet()
    best_slot = None
    for effective, pset in schedule:
        if effective <= slot_count and (best_slot is None or effective >= best_slot):
            best, best_slot = pset, effective
    return best
