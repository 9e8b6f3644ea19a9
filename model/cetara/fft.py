"""Radix-2^2 1,024-point FFT, bit-exact with rtl/dsp/fft1024.sv."""
from functools import lru_cache

import numpy as np

from .fixed import check_range, rnd, sat

SIZE = 1024
STAGES = 10
WIDTH = 18
TWIDDLE_FRACTION = 16
TWIDDLE_ONE = 1 << TWIDDLE_FRACTION

# Butterfly stages that halve with rounding, stage 0 first
DEMODULATOR_SCHEDULE = (0, 0, 0, 0, 0, 1, 1, 1, 1, 1)

BIT_REVERSE = np.array([int(f"{k:010b}"[::-1], 2) for k in range(SIZE)], dtype=np.int64)

# Twiddle exponent factor of each quarter of a block: W^(n * (0, 2, 1, 3)[quarter])
QUARTER_FACTOR = (0, 2, 1, 3)


@lru_cache(maxsize=None)
def quarter_cosine():
    """c[i] = round(65536 cos(2 pi i / 1024)), i = 0..256, rounded half up."""
    scaled = TWIDDLE_ONE * np.cos(2 * np.pi * np.arange(SIZE // 4 + 1) / SIZE)
    fraction = scaled - np.floor(scaled)
    # no entry may sit near a rounding tie, or libm differences could move it
    assert np.all(np.abs(fraction - 0.5) > 1e-6)
    table = np.floor(scaled + 0.5).astype(np.int64)
    table.setflags(write=False)
    return table


def twiddle(exponent, inverse=False):
    """(re, im) of W^e = exp(-+ 2 pi j e / 1024) for e = 0..767, from the quarter-wave table."""
    e = np.asarray(exponent, dtype=np.int64)
    if np.any((e < 0) | (e >= 3 * SIZE // 4)):
        raise ValueError("twiddle exponent out of 0..767")
    table = quarter_cosine()
    quadrant, r = e >> 8, e & 255
    near, far = table[r], table[256 - r]
    cosine = np.select([quadrant == 0, quadrant == 1], [near, -far], -near)
    sine = np.select([quadrant == 0, quadrant == 1], [far, near], -far)
    return cosine, (sine if inverse else -sine)


@lru_cache(maxsize=None)
def stage_exponents(pair):
    """Twiddle exponent at each position 0..1023 after the second butterfly of pair 0..3."""
    block = SIZE >> (2 * pair)
    quarter = block // 4
    position = np.arange(SIZE) % block
    factor = np.array(QUARTER_FACTOR)[position // quarter]
    exponents = (position % quarter) * factor * (4 ** pair)
    exponents.setflags(write=False)
    return exponents


@lru_cache(maxsize=None)
def _stage_twiddles(pair, inverse):
    wr, wi = twiddle(stage_exponents(pair), inverse)
    wr.setflags(write=False)
    wi.setflags(write=False)
    return wr, wi


def parse_schedule(schedule):
    """A schedule as ten 0/1 flags (stage 0 first) or a bit mask (bit s is stage s)."""
    if schedule is None:
        return DEMODULATOR_SCHEDULE
    if isinstance(schedule, (int, np.integer)):
        if not 0 <= schedule < (1 << STAGES):
            raise ValueError("schedule mask out of range")
        return tuple((int(schedule) >> s) & 1 for s in range(STAGES))
    flags = tuple(int(bool(f)) for f in schedule)
    if len(flags) != STAGES:
        raise ValueError("schedule needs one flag per butterfly stage")
    return flags


def schedule_mask(schedule):
    return sum(flag << s for s, flag in enumerate(parse_schedule(schedule)))


def _butterfly_output(value, halve):
    return sat(rnd(value, 1), WIDTH) if halve else sat(value, WIDTH)


def fft1024_bit_reversed(x, inverse=False, schedule=None):
    """Core output in the order it leaves the RTL: position p holds bin BIT_REVERSE[p].

    x has shape [..., 1024, 2]; leading axes are independent transforms.
    """
    x = np.asarray(x, dtype=np.int64)
    if x.shape[-2:] != (SIZE, 2):
        raise ValueError("expected [..., 1024, 2]")
    check_range(x, WIDTH, "FFT input")
    flags = parse_schedule(schedule)
    lead = x.shape[:-2]
    re = x[..., 0].reshape(-1, SIZE)
    im = x[..., 1].reshape(-1, SIZE)
    count = re.shape[0]

    for pair in range(STAGES // 2):
        block = SIZE >> (2 * pair)
        half, quarter = block // 2, block // 4

        # first butterfly, span half a block
        halve = flags[2 * pair]
        re = re.reshape(count, -1, 2, half)
        im = im.reshape(count, -1, 2, half)
        re = np.stack([_butterfly_output(re[:, :, 0] + re[:, :, 1], halve),
                       _butterfly_output(re[:, :, 0] - re[:, :, 1], halve)], axis=2)
        im = np.stack([_butterfly_output(im[:, :, 0] + im[:, :, 1], halve),
                       _butterfly_output(im[:, :, 0] - im[:, :, 1], halve)], axis=2)

        # second butterfly, span a quarter; the lower half of a block turns by -j (+j inverse)
        halve = flags[2 * pair + 1]
        re = re.reshape(count, -1, 2, 2, quarter)
        im = im.reshape(count, -1, 2, 2, quarter)
        a_re, a_im = re[:, :, :, 0], im[:, :, :, 0]
        c_re, c_im = re[:, :, :, 1], im[:, :, :, 1]
        op_re = c_re.copy()
        op_im = c_im.copy()
        if inverse:
            op_re[:, :, 1], op_im[:, :, 1] = -c_im[:, :, 1], c_re[:, :, 1]
        else:
            op_re[:, :, 1], op_im[:, :, 1] = c_im[:, :, 1], -c_re[:, :, 1]
        re = np.stack([_butterfly_output(a_re + op_re, halve),
                       _butterfly_output(a_re - op_re, halve)], axis=3).reshape(count, SIZE)
        im = np.stack([_butterfly_output(a_im + op_im, halve),
                       _butterfly_output(a_im - op_im, halve)], axis=3).reshape(count, SIZE)

        # twiddle multiply, rounded and saturated after the complex sum
        if pair < STAGES // 2 - 1:
            wr, wi = _stage_twiddles(pair, bool(inverse))
            re, im = (sat(rnd(re * wr - im * wi, TWIDDLE_FRACTION), WIDTH),
                      sat(rnd(re * wi + im * wr, TWIDDLE_FRACTION), WIDTH))

    out = np.stack([re, im], axis=-1)
    return out.reshape(lead + (SIZE, 2))


def fft1024(x, inverse=False, schedule=None):
    """X[1024, 2] in natural bin order (leading axes allowed), bit-exact with the core."""
    return fft1024_bit_reversed(x, inverse, schedule)[..., BIT_REVERSE, :]


def initval_slices(words, width=18):
    """DP16KD INITVAL_00..3F for 18-bit words: sixteen words a slice, one every 20 bits."""
    slices = []
    for index in range(64):
        value = 0
        for i, word in enumerate(words[16 * index:16 * (index + 1)]):
            value |= (int(word) & ((1 << width) - 1)) << (20 * i)
        slices.append(value)
    return slices


@lru_cache(maxsize=None)
def full_cosine():
    """F[e] = cos(2 pi e / 1024) for e = 0..1023, built from the quarter-wave table by symmetry."""
    table = quarter_cosine()
    e = np.arange(SIZE)
    quadrant, r = e >> 8, e & 255
    near, far = table[r], table[256 - r]
    full = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [near, -far, -near], far)
    full.setflags(write=False)
    return full


def cosine_rom_source():
    """rtl/dsp/fft_cosine_rom.sv: the full-wave table as a two-port ROM in one EBR, latency 2."""
    ports = [("A", "address_a", "read_a"), ("B", "address_b", "read_b")]
    lines = [
        "// Generated by model/cetara/fft.py (python3 -m cetara.fft FILE); do not edit",
        "module fft_cosine_rom (",
        "  input  logic               clk,",
        "  input  logic [9:0]         address_a,",
        "  input  logic [9:0]         address_b,",
        "  output logic signed [17:0] data_a,",
        "  output logic signed [17:0] data_b",
        ");",
        "",
        "  // F[e] = cos(2 pi e / 1024) in units of 2**-16, e = 0..1023, as 1,024 x 18",
        "  // with both output registers on",
        "  logic [17:0] read_a, read_b;",
        "",
        "  assign data_a = $signed(read_a);",
        "  assign data_b = $signed(read_b);",
        "",
        "  DP16KD #(",
        "    .DATA_WIDTH_A(18),",
        "    .DATA_WIDTH_B(18),",
        "    .REGMODE_A(\"OUTREG\"),",
        "    .REGMODE_B(\"OUTREG\"),",
        "    .RESETMODE(\"SYNC\"),",
        "    .GSR(\"DISABLED\"),",
    ]
    slices = initval_slices(full_cosine())
    for index, value in enumerate(slices):
        lines.append(f"    .INITVAL_{index:02X}(320'h{value:080x}),")
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  ) table_memory ("]
    for port, address, _ in ports:
        p = port
        lines.append(f"    .CLK{p}(clk), .CE{p}(1'b1), .OCE{p}(1'b1), .WE{p}(1'b0), .RST{p}(1'b0),")
        lines.append(f"    .CS{p}2(1'b0), .CS{p}1(1'b0), .CS{p}0(1'b0),")
        # word address in AD[13:4]
        bits = [f".AD{p}{k + 4}({address}[{k}])" for k in range(9, -1, -1)]
        bits += [f".AD{p}{k}(1'b0)" for k in range(3, -1, -1)]
        for start in range(0, len(bits), 5):
            lines.append("    " + ", ".join(bits[start:start + 5]) + ",")
        data_in = [f".DI{p}{k}(1'b0)" for k in range(17, -1, -1)]
        for start in range(0, len(data_in), 6):
            lines.append("    " + ", ".join(data_in[start:start + 6]) + ",")
    outputs = []
    for port, _, name in ports:
        outputs += [f".DO{port}{k}({name}[{k}])" for k in range(17, -1, -1)]
    for start in range(0, len(outputs), 6):
        lines.append("    " + ", ".join(outputs[start:start + 6]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "  );",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import sys

    with open(sys.argv[1], "w") as out:
        out.write(cosine_rom_source())
