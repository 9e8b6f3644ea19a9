"""Grid SRAM of one side: word packing, address map, written bits and reads.

This is the controller as seen at its ports, without timing. A test drives
writes, close marks, resets and reads in the order the controller handles
them and compares every returned element.
"""
import numpy as np

from . import secded

SLOTS_KEPT = 32
BEAMS_PER_SIDE = 2
DATA_SYMBOLS = 11
SUBCARRIERS = 576
ELEMENTS_PER_REQUEST = 72
ADDRESS_BITS = 19
WORDS = 1 << ADDRESS_BITS
LAP_BIT = 28
SLOT_BITS = 16                  # slot counts are compared modulo 2**16
RUN_TAG_BITS = 6                # slot bits that mark a beam's current writes

# status codes, as in cetara_pkg
OK = 0
CORRECTED = 1
UNCORRECTABLE = 2
MISSING = 3

LAP_CODEWORD = secded.encode(1 << LAP_BIT)


def lap(slot):
    return (slot >> 5) & 1


def pack(i, q, slot):
    """29 data bits: I in 13:0, Q in 27:14, lap bit in 28."""
    return (int(i) & 0x3FFF) | ((int(q) & 0x3FFF) << 14) | (lap(slot) << LAP_BIT)


def unpack(data):
    i = data & 0x3FFF
    q = (data >> 14) & 0x3FFF
    return i - ((i & 0x2000) << 1), q - ((q & 0x2000) << 1)


def element_index(symbol, subcarrier):
    return SUBCARRIERS * symbol + subcarrier


def address(slot, beam, symbol, subcarrier):
    return ((slot % SLOTS_KEPT) << 14) | (beam << 13) | element_index(symbol, subcarrier)


def returned_word(stored, slot):
    """What the sram side pushes: the stored word with the expected lap removed.

    The code is linear, so adding the codeword of the lap bit moves the lap
    comparison behind the decoder and leaves any error pattern unchanged.
    """
    return stored ^ (LAP_CODEWORD if lap(slot) else 0)


def element_result(word):
    """Loop-side decode of one returned word: (i, q, status)."""
    data, status = secded.decode(word)
    if status == secded.UNCORRECTABLE:
        return 0, 0, UNCORRECTABLE
    if (data >> LAP_BIT) & 1:
        return 0, 0, MISSING
    i, q = unpack(data)
    return i, q, CORRECTED if status == secded.CORRECTED else OK


class SlotNotClosed(ValueError):
    """The controller holds a read of a slot until the slot is closed."""


class GridSram:
    """Controller state of one side and the contents of its SRAM."""

    def __init__(self, contents=None, seed=1):
        if contents is None:
            # power-up contents are arbitrary and may even be valid codewords
            rng = np.random.default_rng(seed)
            contents = rng.integers(0, 1 << secded.WORD_BITS, WORDS, dtype=np.int64)
        self.memory = np.asarray(contents, dtype=np.int64).copy()
        self.reset()

    def reset(self):
        """Reset of the sram domain: history and counts are cleared."""
        self.written = np.zeros((SLOTS_KEPT, BEAMS_PER_SIDE, DATA_SYMBOLS), dtype=bool)
        self.last_closed = [None] * BEAMS_PER_SIDE
        self.count_tag = [None] * BEAMS_PER_SIDE
        self.run_symbol = [0] * BEAMS_PER_SIDE
        self.run_count = [0] * BEAMS_PER_SIDE
        self.run_done = np.zeros((BEAMS_PER_SIDE, DATA_SYMBOLS), dtype=bool)

    # writes and closes

    def _age(self, beam, slot):
        """last_closed - slot as a signed 16-bit value."""
        diff = (self.last_closed[beam] - slot) % (1 << SLOT_BITS)
        return diff - (1 << SLOT_BITS) if diff >= 1 << (SLOT_BITS - 1) else diff

    def _complete(self, beam):
        """Symbols that one uninterrupted run of the beam's writes filled."""
        done = self.run_done[beam].copy()
        if self.run_count[beam] == SUBCARRIERS:
            done[self.run_symbol[beam]] = True
        return done

    def write(self, slot_count, beam, d, m, iq):
        """One element from the demodulator. Returns False if it was discarded."""
        if not (0 <= d < DATA_SYMBOLS and 0 <= m < SUBCARRIERS):
            return False
        if self.last_closed[beam] is not None:
            age = self._age(beam, slot_count)
            if age >= 0:
                return False
            if age < -1:
                # the close marks of the slots in between were lost
                self._close_through(beam, slot_count - 1, 0)
        i, q = iq
        self.memory[address(slot_count, beam, d, m)] = secded.encode(pack(i, q, slot_count))
        tag = slot_count % (1 << RUN_TAG_BITS)
        if self.count_tag[beam] != tag:
            self.run_done[beam] = False
            self.run_symbol[beam], self.run_count[beam] = d, 1
        elif self.run_symbol[beam] != d:
            self.run_done[beam] = self._complete(beam)
            self.run_symbol[beam], self.run_count[beam] = d, 1
        else:
            self.run_count[beam] += 1
        self.count_tag[beam] = tag
        return True

    def close(self, slot_count, beam, written_symbols=(1 << DATA_SYMBOLS) - 1):
        """Close mark: every open slot of the beam up to this one is closed.

        A symbol counts as written when the demodulator says so (bit d of
        written_symbols) and all 576 of its elements reached the SRAM in one
        run of the beam's writes.
        """
        self._close_through(beam, slot_count, written_symbols)

    def _close_through(self, beam, slot_count, written_symbols):
        last = self.last_closed[beam]
        if last is not None and 1 <= (slot_count - last) % (1 << SLOT_BITS) <= SLOTS_KEPT:
            first = last + 1
        else:
            first = slot_count - (SLOTS_KEPT - 1)
        said = np.array([(written_symbols >> d) & 1 for d in range(DATA_SYMBOLS)], dtype=bool)
        mask = self._complete(beam) & said
        for k in range(first, slot_count + 1):
            here = k == slot_count and self.count_tag[beam] == k % (1 << RUN_TAG_BITS)
            self.written[k % SLOTS_KEPT, beam] = mask if here else False
        self.count_tag[beam] = None
        self.last_closed[beam] = slot_count

    def is_closed(self, slot_count, beam):
        return self.last_closed[beam] is not None and self._age(beam, slot_count) >= 0

    # reads

    def read(self, slot_count, beam, d, m0, count=ELEMENTS_PER_REQUEST):
        """Elements m0 .. m0+count-1 of symbol d as (iq[count, 2], status[count])."""
        if not self.is_closed(slot_count, beam):
            raise SlotNotClosed(f"slot {slot_count} of beam {beam} is not closed")
        missing = (self._age(beam, slot_count) >= SLOTS_KEPT or d >= DATA_SYMBOLS
                   or not self.written[slot_count % SLOTS_KEPT, beam, d])
        iq = np.zeros((count, 2), dtype=np.int64)
        status = np.zeros(count, dtype=np.int64)
        for k in range(count):
            m = m0 + k
            if missing or m >= SUBCARRIERS:
                result = element_result(LAP_CODEWORD)
            else:
                stored = int(self.memory[address(slot_count, beam, d, m)])
                result = element_result(returned_word(stored, slot_count))
            iq[k] = result[:2]
            status[k] = result[2]
        return iq, status

    # fault injection

    def flip(self, address, bit):
        self.memory[address] ^= 1 << bit
