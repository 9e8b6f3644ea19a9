"""Doppler NCO and complex mixer of one beam, bit-exact with rtl/capture."""
import numpy as np

from .fixed import rnd, sat, wrap
from .params import FLAG_RESUMED, FLAG_STROBE_FAULT, SlotBundle
from .profile import SAMPLE_RATE, SLOT_SAMPLES

FREQUENCY_WIDTH = 48
PHASE_WIDTH = 32
STEP_SHIFT = FREQUENCY_WIDTH - PHASE_WIDTH
TABLE_ADDRESS_WIDTH = 10
TABLE_SIZE = 1 << TABLE_ADDRESS_WIDTH
TABLE_AMPLITUDE = (1 << 17) - 1
PRODUCT_SHIFT = 16
OUTPUT_WIDTH = 14
PHASE_MASK = (1 << PHASE_WIDTH) - 1


def quarter_table():
    """Quarter-wave sine at the midpoints of the 1,024 steps of the first quadrant."""
    angle = 2 * np.pi * (np.arange(TABLE_SIZE) + 0.5) / (4 * TABLE_SIZE)
    return np.floor(TABLE_AMPLITUDE * np.sin(angle) + 0.5).astype(np.int64)


QUARTER_TABLE = quarter_table()


def cos_sin(phase):
    """cos and sin (18 bit, amplitude 2**17 - 1) of an unsigned 32-bit phase."""
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    quadrant = phase >> (PHASE_WIDTH - 2)
    address = (phase >> (PHASE_WIDTH - 2 - TABLE_ADDRESS_WIDTH)) & (TABLE_SIZE - 1)
    s = QUARTER_TABLE[address]
    c = QUARTER_TABLE[TABLE_SIZE - 1 - address]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cos, sin


def advance(frequency, ramp, slots):
    """Frequency after `slots` whole slots of ramping, as loaded after a capture gap."""
    value = int(frequency) + int(ramp) * SLOT_SAMPLES * (int(slots) & 0xFFFF_FFFF)
    half = 1 << (FREQUENCY_WIDTH - 1)
    return (value + half) % (2 * half) - half


class DopplerNco:
    """Phase accumulator (u32) and frequency (s48) of one beam, kept across slots."""

    def __init__(self, phase=0, frequency=0):
        self.phase = phase & PHASE_MASK
        self.frequency = int(wrap(frequency, FREQUENCY_WIDTH))

    def load(self, beam_params, slots_since_effective=0):
        self.phase = 0
        self.frequency = advance(beam_params.doppler_frequency, beam_params.doppler_ramp,
                                 slots_since_effective)

    def phases(self, count, ramp):
        """Phases of the next `count` samples; leaves the state after the last one."""
        steps = np.arange(count, dtype=np.int64)
        frequency = wrap(self.frequency + steps * int(ramp), FREQUENCY_WIDTH)
        increment = frequency >> STEP_SHIFT
        phase = (self.phase + np.concatenate(([0], np.cumsum(increment)))) & PHASE_MASK
        self.phase = int(phase[-1])
        self.frequency = int(wrap(self.frequency + count * int(ramp), FREQUENCY_WIDTH))
        return phase[:-1]

    def mix(self, samples, beam_params, new_set, slots_since_effective=0):
        """Mix one slot from its anchor: sat(rnd(x exp(-j phase), 16), 14)."""
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        if new_set:
            self.load(beam_params, slots_since_effective)
        phase = self.phases(len(samples), beam_params.doppler_ramp)
        cos, sin = cos_sin(phase)
        i, q = samples[:, 0], samples[:, 1]
        out = np.empty_like(samples)
        out[:, 0] = sat(rnd(i * cos + q * sin, PRODUCT_SHIFT), OUTPUT_WIDTH)
        out[:, 1] = sat(rnd(q * cos - i * sin, PRODUCT_SHIFT), OUTPUT_WIDTH)
        return out


def first_sample_action(slot_count, effective_slot, previous_slot, gap):
    """(new_set, slots_since_effective, resumed) at the first sample of a slot.

    previous_slot is the count of the beam's last slot (None after a reset), and
    gap is true when the capture lost lock since that slot began.
    """
    mask = 0xFFFF_FFFF
    resumed = gap or previous_slot is None or slot_count != (previous_slot + 1) & mask
    if resumed:
        return True, (slot_count - effective_slot) & mask, True
    return effective_slot == slot_count, 0, False


class BeamMixer:
    """One beam's mixer with the first-sample rules of the RTL."""

    def __init__(self, beam):
        self.beam = beam
        self.nco = DopplerNco()
        self.previous_slot = None
        self.gap = True

    def abort(self):
        """Capture lock lost: the slot in progress ends and the next one resumes."""
        self.gap = True

    def slot(self, samples, slot_count, anchor, parameter_set, effective_slot,
             strobe_fault=False):
        params = parameter_set.beams[self.beam]
        new_set, slots, resumed = first_sample_action(slot_count, effective_slot,
                                                      self.previous_slot, self.gap)
        flags = (FLAG_RESUMED if resumed else 0) | (FLAG_STROBE_FAULT if strobe_fault else 0)
        bundle = SlotBundle(beam=self.beam, slot_count=slot_count & 0xFFFF_FFFF,
                            anchor=anchor & 0xFFFF_FFFF, params=params,
                            slot_offset=parameter_set.slot_offset, flags=flags)
        out = self.nco.mix(samples, params, new_set, slots)
        self.previous_slot = slot_count & 0xFFFF_FFFF
        self.gap = False
        return out, bundle


def frequency_word(hertz):
    """Nearest 48-bit frequency word for a frequency in Hz."""
    return int(round(hertz * (1 << FREQUENCY_WIDTH) / SAMPLE_RATE))


def table_memory_lines():
    """Lines of the ROM image in rtl/capture: one 18-bit hex word per address."""
    return [f"{int(v) & 0x3FFFF:05x}" for v in QUARTER_TABLE]


def table_module():
    """rtl/capture/nco_table.sv: the quarter-wave ROM with a sine and a cosine port.

    With OUTPUT_REGISTER = 0 the ROM is inferred and reads in one cycle. With 1 it is a
    DP16KD with both output registers on and reads in two, for a user that would
    otherwise register the output in the fabric.
    """
    lines = [
        "// Generated by model/cetara/nco.py (python3 -m cetara.nco); do not edit",
        "module nco_table #(",
        "  parameter bit OUTPUT_REGISTER = 1'b0",
        ") (",
        "  input  logic        clk,",
        "  input  logic [9:0]  sine_address,",
        "  input  logic [9:0]  cosine_address,",
        "  output logic [17:0] sine,",
        "  output logic [17:0] cosine",
        ");",
        "  if (OUTPUT_REGISTER) begin : registered",
        "    DP16KD #(",
        "      .DATA_WIDTH_A(18),",
        "      .DATA_WIDTH_B(18),",
        "      .REGMODE_A(\"OUTREG\"),",
        "      .REGMODE_B(\"OUTREG\"),",
        "      .RESETMODE(\"SYNC\"),",
        "      .GSR(\"DISABLED\"),",
    ]
    for index, value in enumerate(initval_slices(QUARTER_TABLE)):
        lines.append(f"      .INITVAL_{index:02X}(320'h{value:080x}),")
    lines[-1] = lines[-1].rstrip(",")
    lines.append("    ) quarter (")
    for port, address, data in (("A", "sine_address", "sine"), ("B", "cosine_address", "cosine")):
        lines.append(f"      .CLK{port}(clk), .CE{port}(1'b1), .OCE{port}(1'b1), .WE{port}(1'b0), .RST{port}(1'b0),")
        lines.append(f"      .CS{port}2(1'b0), .CS{port}1(1'b0), .CS{port}0(1'b0),")
        pins = [f".AD{port}{k + 4}({address}[{k}])" for k in range(9, -1, -1)]
        pins += [f".AD{port}{k}(1'b0)" for k in range(3, -1, -1)]
        pins += [f".DI{port}{k}(1'b0)" for k in range(17, -1, -1)]
        pins += [f".DO{port}{k}({data}[{k}])" for k in range(17, -1, -1)]
        for start in range(0, len(pins), 6):
            lines.append("      " + ", ".join(pins[start:start + 6]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "    );",
        "  end else begin : inferred",
        "    logic [17:0] quarter [1024];",
        "",
        "    initial begin",
    ]
    lines += [f"      quarter[{i}] = 18'h{word};" for i, word in enumerate(table_memory_lines())]
    lines += [
        "    end",
        "",
        "    always_ff @(posedge clk) begin",
        "      sine <= quarter[sine_address];",
        "      cosine <= quarter[cosine_address];",
        "    end",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def initval_slices(words, width=18):
    """DP16KD INITVAL_00..3F for 18-bit words: sixteen words a slice, one every 20 bits."""
    slices = []
    for index in range(64):
        value = 0
        for i, word in enumerate(words[16 * index:16 * (index + 1)]):
            value |= (int(word) & ((1 << width) - 1)) << (20 * i)
        slices.append(value)
    return slices


if __name__ == "__main__":
    import sys

    with open(sys.argv[1], "w") as out:
        out.write(table_module())
