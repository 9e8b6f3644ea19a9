"""Channel estimate, equalizer, phase-tracking loop, SNR, LLRs and descrambling."""
import math
from dataclasses import dataclass, field

import numpy as np

from . import profile
from .fixed import rnd, sat, wrap

# Timing in symbol periods (1,096 samples) after pilot 0's window
SYMBOL_SAMPLES = 1096
PILOT_TIMES = tuple(l - profile.PILOT_SYMBOLS[0] for l in profile.PILOT_SYMBOLS)
DATA_TIMES = tuple(l - profile.PILOT_SYMBOLS[0] for l in profile.DATA_SYMBOLS)

# Element status codes of the grid SRAM read port
ELEMENT_OK = 0
ELEMENT_CORRECTED = 1
ELEMENT_UNCORRECTABLE = 2
ELEMENT_MISSING = 3

PHASE_BITS = 32
CORDIC_STEPS = 16
CORDIC_GUARD = 2
SINCOS_ENTRIES = 512
SINCOS_AMPLITUDE = 131071
FRACTION_SCALE = 1024
FRACTION_ENTRIES = 512
QUOTIENT_MAX = (1 << 17) - 1
LOG_FRACTION = 10
LOG_ENTRIES = 256
EXP_ENTRIES = 64
SNR_FIRST = 768           # 0.75 octave in Q.10
SNR_MIDDLE = 2816         # 2.75 octaves, fine to coarse step
SNR_LAST = 11008          # 10.75 octaves, no correction above
SNR_X_MAX = 32767
LLR_MAX = 7
LLR_STEP = 0.6            # natural LLR units per integer step
DELAY_ORIGIN = 36 * 256
DELAY_MAX = 8191
METRIC_SCALE = 251904     # 984 x 256
ICI_WEIGHTS = (12, 6, 4, 3)   # 12 / d for neighbours d = 1..4
ICI_SUM_SHIFT = 2
ICI_RATE_SHIFT = 27
ICI_PRODUCT_SHIFT = 19
ICI_FACTOR_WIDTH = 18


def _half_up(x):
    return int(math.floor(x + 0.5))


# Phase and frequency constants, 8 fraction bits below the 32-bit phase unit
OFFSET_PHASE = _half_up(2**40 * SYMBOL_SAMPLES / profile.SAMPLE_RATE)
DRIFT_PHASE = _half_up(2**40 * 1000 * (SYMBOL_SAMPLES / profile.SAMPLE_RATE) ** 2 / 2)
FIT_RECIPROCAL = _half_up(2**24 / 122)
PREDICT_RATIO = _half_up(1.8 * 2**16)
HERTZ_PER_PHASE = _half_up(profile.SAMPLE_RATE / SYMBOL_SAMPLES)
ICI_SCALE = _half_up(2**16 * profile.FFT_SIZE / (SYMBOL_SAMPLES * ICI_WEIGHTS[0]))
DB_PER_OCTAVE = _half_up(10 * math.log10(2) * 256 / 1024 * 2**16)
LLR_STEP_LOG2 = _half_up(1024 * math.log2(LLR_STEP))
SNR_FLOOR = 0.1
SNR_Y1_MIN = _half_up(1024 * math.log2(SNR_FLOOR))
SNR_Y2_MIN = _half_up(1024 * 0.5 * math.log2(SNR_FLOOR * (1 + SNR_FLOOR)))


def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_STEPS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


# Loop gain normalization: G = K_GAIN x W / (sum of pilot magnitudes)
LOOP_GAIN = _half_up(2**17 * 6 * cordic_gain() / (math.sqrt(2) * math.pi))

CORDIC_ATAN = tuple(_half_up(math.atan(2.0**-i) * 2**32 / (2 * math.pi))
                    for i in range(CORDIC_STEPS))


def peak_shape(x):
    """Magnitude response of 576 occupied subcarriers seen through the 1,024-point IDFT."""
    x = float(x)
    if abs(x) < 1e-12:
        return 576.0
    return math.sin(576 * math.pi * x / 1024) / math.sin(math.pi * x / 1024)


def fraction_ratio(mu):
    """Ratio (m+ - m-) / (m- + m0 + m+) of the three magnitudes around the peak."""
    below, centre, above = (abs(peak_shape(n - mu)) for n in (-1, 0, 1))
    return (above - below) / (below + centre + above)


def _invert(function, target, low, high, steps=80):
    for _ in range(steps):
        middle = 0.5 * (low + high)
        if function(middle) < target:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def naive_snr(rho):
    """Expected moment-based SNR of QPSK at true SNR rho (per component a^2 / sigma^2)."""
    a = math.sqrt(rho)
    q = 0.5 * math.erfc(a / math.sqrt(2))
    first = math.sqrt(2 / math.pi) * math.exp(-rho / 2) + a * (1 - 2 * q)
    ratio = first * first / (rho + 1)
    return ratio / (1 - ratio)


def _build_tables():
    sincos = []
    for j in range(SINCOS_ENTRIES):
        angle = 2 * math.pi * (j + 0.5) / (4 * SINCOS_ENTRIES)
        sincos.append((_half_up(SINCOS_AMPLITUDE * math.cos(angle)),
                       _half_up(SINCOS_AMPLITUDE * math.sin(angle))))

    fraction_mu, fraction_gain = [], []
    for j in range(FRACTION_ENTRIES):
        mu = _invert(fraction_ratio, (j + 0.5) / FRACTION_SCALE, 0.0, 0.95)
        fraction_mu.append(_half_up(256 * mu))
        fraction_gain.append(_half_up(2**15 * peak_shape(mu) / 576))

    log_table = [_half_up(1024 * math.log2(1 + (j + 0.5) / LOG_ENTRIES)) for j in range(LOG_ENTRIES)]
    exp_table = [_half_up(32768 * 2 ** ((j + 0.5) / EXP_ENTRIES)) for j in range(EXP_ENTRIES)]

    floor_naive = naive_snr(0.0)
    snr_table = []
    for j in range(512):
        if j < 256:
            centre = SNR_FIRST + 8 * j + 4
        else:
            centre = SNR_MIDDLE + 32 * (j - 256) + 16
        measured = 2 ** (centre / 1024)
        if measured <= floor_naive:
            rho = 0.0
        else:
            rho = math.exp(_invert(lambda v: naive_snr(math.exp(v)), measured, -30.0, 30.0))
        rho = max(rho, SNR_FLOOR)
        snr_table.append((_half_up(1024 * math.log2(rho)) - centre,
                          _half_up(512 * math.log2(rho * (1 + rho))) - centre))
    return sincos, fraction_mu, fraction_gain, log_table, exp_table, snr_table


SINCOS, FRACTION_MU, FRACTION_GAIN, LOG_TABLE, EXP_TABLE, SNR_TABLE = _build_tables()
SINCOS_ARRAY = np.array(SINCOS, dtype=np.int64)


# Scalar arithmetic units

def cordic(re, im):
    """Vectoring CORDIC: angle in 2**-32 turn and magnitude x 4 x gain."""
    x, y = int(re) << CORDIC_GUARD, int(im) << CORDIC_GUARD
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 31
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return z & 0xFFFF_FFFF, x


def divide(numerator, denominator):
    """Unsigned quotient with saturation to 17 bits, as the sequential divider gives."""
    if denominator == 0 or numerator >= denominator << 17:
        return QUOTIENT_MAX
    return numerator // denominator


def log2_fixed(value):
    """log2 in Q.10 from the leading one and the next eight bits (value >= 1)."""
    position = int(value).bit_length() - 1
    mantissa = ((int(value) << 8) >> position) & 0xFF
    return 1024 * position + LOG_TABLE[mantissa]


def wrap32(value):
    return int(wrap(value, PHASE_BITS))


def sincos_lookup(index):
    """Unit phasor for an 11-bit angle index from the quarter-wave table."""
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> 9
    entry = SINCOS_ARRAY[index & (SINCOS_ENTRIES - 1)]
    c, s = entry[..., 0], entry[..., 1]
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cosine, sine


def hypothesis_phase(time, frequency, drift):
    """Phase of the winning offset and drift at a time in symbols, in 2**-32 turn."""
    return wrap32(rnd(time * frequency + time * time * drift, 8))


def fraction(combined):
    """Fractional delay in 1/256 sample and amplitude factor W (Q15) from C at peak-1..peak+1."""
    magnitudes = [cordic(c[0], c[1])[1] for c in combined]
    numerator = magnitudes[2] - magnitudes[0]
    denominator = sum(magnitudes)
    ratio = 0 if denominator == 0 else divide(abs(numerator) * FRACTION_SCALE, denominator)
    index = min(ratio, FRACTION_ENTRIES - 1)
    mu = FRACTION_MU[index] if numerator >= 0 else -FRACTION_MU[index]
    return mu, FRACTION_GAIN[index], magnitudes


def snr_correction(x):
    """Corrected log2 SNR (y1) and half log2 of rho (1 + rho) (y2), both Q.10."""
    if x < SNR_MIDDLE:
        index = max(x - SNR_FIRST, 0) >> 3
    elif x < SNR_LAST:
        index = 256 + ((x - SNR_MIDDLE) >> 5)
    else:
        index = None
    d1, d2 = (0, 0) if index is None else SNR_TABLE[index]
    return max(x + d1, SNR_Y1_MIN), max(x + d2, SNR_Y2_MIN)


@dataclass
class Report:
    """Candidate frame header fields, and what the equalizer found on the way."""
    beam: int
    slot_number: int
    sequence: int
    flags: int
    delay: int
    offset_bin: int
    drift_index: int
    frequency_offset: int
    snr: int
    metric: int
    erased: int
    slot_count: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    missing: int = 0
    equalized: np.ndarray = field(default=None, repr=False)
    erasure: np.ndarray = field(default=None, repr=False)
    amplitude: float = 0.0
    noise_variance: float = 0.0
    detail: dict = field(default_factory=dict, repr=False)


@dataclass
class Summary:
    """Summary frame fields of one beam and slot (dropped frames are the framer's)."""
    beam: int
    slot_number: int
    slot_count: int
    anchor: int
    flags: int
    candidates: int
    dropped: int
    corrected: int
    uncorrectable: int
    missing: int
    floor: int


FLAG_CUT_SHORT = 1 << 0
FLAG_LOCK_LOST = 1 << 1
FLAG_ERASED = 1 << 2


def estimate(descriptor, bundle):
    """Channel estimate and loop start from a descriptor, before any data element is read."""
    params = bundle.params
    pilot = np.asarray(descriptor.pilot, dtype=np.int64)
    combined = np.asarray(descriptor.combined, dtype=np.int64)

    # fractional delay
    mu, gain_factor, combined_magnitude = fraction(combined)
    delay = 256 * int(descriptor.peak_bin) + mu

    # pilot phases and magnitudes at the peak
    angles, magnitudes = zip(*(cordic(pilot[p, 1, 0], pilot[p, 1, 1]) for p in range(3)))

    # winning hypothesis
    frequency = int(descriptor.offset_bin) * int(params.offset_step) * OFFSET_PHASE
    drift = int(descriptor.drift_index) * int(params.drift_step) * DRIFT_PHASE

    # residual phase and frequency fit over the three pilots
    residual = [wrap32(angles[p] - hypothesis_phase(PILOT_TIMES[p], frequency, drift))
                for p in range(3)]
    step1 = wrap32(residual[1] - residual[0])
    predicted = int(rnd(step1 * PREDICT_RATIO, 16))
    step2 = predicted + wrap32(residual[2] - residual[0] - predicted)
    loop_frequency = int(rnd((step1 + 13 * step2) * FIT_RECIPROCAL, 24))
    loop_phase = wrap32(residual[0] + int(rnd((34 * step1 - 46 * step2) * FIT_RECIPROCAL, 24)))

    # phase detector gain
    magnitude_sum = sum(magnitudes)
    gain = divide(LOOP_GAIN * gain_factor, magnitude_sum)

    first_subcarrier = profile.CANDIDATE_SUBCARRIERS * int(descriptor.sequence) - 288
    slope_start = wrap32(-(first_subcarrier * delay << 14) - (mu << 13))
    slope_step = wrap32(-(delay << 14))
    return dict(mu=mu, delay=delay, gain_factor=gain_factor, combined_magnitude=combined_magnitude,
                angles=angles, magnitudes=magnitudes, frequency=wrap(frequency, 40),
                drift=wrap(drift, 40), residual=residual, step1=step1, step2=step2,
                loop_frequency=loop_frequency, loop_phase=loop_phase, gain=gain,
                slope_start=slope_start, slope_step=slope_step)


def ici_factors(setup):
    """Own-ICI factor of each data symbol, 12 / 2**21 of the offset in subcarrier spacings."""
    rate = setup["loop_frequency"] + int(rnd(int(setup["frequency"]), 8))
    rate_step = int(rnd(2 * int(setup["drift"]), 8))
    base, step = ICI_SCALE * rate, ICI_SCALE * rate_step
    return [int(sat(rnd(base + time * step, ICI_RATE_SHIFT), ICI_FACTOR_WIDTH)) for time in DATA_TIMES]


def cancel_ici(elements, erased, factors):
    """Take out the leakage of the candidate's own subcarriers, symbol by symbol, before the rotation.

    The first-order inverse of the leakage subtracts (offset / d) times the
    difference of the neighbours d places above and below, for d up to 4.
    Neighbours outside the candidate's 72 subcarriers carry other terminals
    and erased elements carry no signal, so both count as zero.
    """
    taps = len(ICI_WEIGHTS)
    symbols = len(DATA_TIMES)
    elements = np.asarray(elements, dtype=np.int64).reshape(symbols, 72, 2)
    kept = np.where(np.asarray(erased, dtype=bool).reshape(symbols, 72, 1), 0, elements)
    padded = np.zeros((symbols, 72 + 2 * taps, 2), dtype=np.int64)
    padded[:, taps:taps + 72] = kept

    total = np.zeros_like(elements)
    for d, weight in enumerate(ICI_WEIGHTS, start=1):
        total += weight * (padded[:, taps + d:taps + d + 72] - padded[:, taps - d:taps - d + 72])
    total = rnd(total, ICI_SUM_SHIFT)

    factor = np.asarray(factors, dtype=np.int64).reshape(symbols, 1, 1)
    corrected = sat(elements - rnd(factor * total, ICI_PRODUCT_SHIFT), 14)
    return corrected.reshape(-1, 2)


def track(elements, erased, setup, params):
    """Pass one: equalize every element and run the decision-directed loop symbol by symbol."""
    elements = np.asarray(elements, dtype=np.int64).reshape(len(DATA_TIMES), 72, 2)
    erased = np.asarray(erased, dtype=bool).reshape(len(DATA_TIMES), 72)
    phase, frequency = setup["loop_phase"], setup["loop_frequency"]
    slopes = wrap(setup["slope_start"] + np.arange(72, dtype=np.int64) * setup["slope_step"], 32)
    equalized = np.zeros_like(elements)
    first_sum = square_sum = count = 0
    errors, phases = [], []
    for d, time in enumerate(DATA_TIMES):
        base = wrap32(phase + hypothesis_phase(time, setup["frequency"], setup["drift"]))
        phases.append(base)
        index = (wrap(base + slopes, 32) & 0xFFFF_FFFF) >> 21
        cosine, sine = sincos_lookup(index)
        yr, yi = elements[d, :, 0], elements[d, :, 1]
        zr = rnd(yr * cosine + yi * sine, 16)
        zi = rnd(yi * cosine - yr * sine, 16)
        equalized[d, :, 0], equalized[d, :, 1] = zr, zi

        # decisions and statistics over the elements in use
        used = ~erased[d]
        sign_r = np.where(zr >= 0, 1, -1)
        sign_i = np.where(zi >= 0, 1, -1)
        detector = int(np.sum((zi * sign_r - zr * sign_i)[used]))
        first_sum += int(np.sum((np.abs(zr) + np.abs(zi))[used]))
        square_sum += int(np.sum((zr * zr + zi * zi)[used]))
        count += int(np.sum(used))

        # loop filter
        error = int(sat(detector * setup["gain"], 30))
        errors.append(error)
        frequency = wrap32(frequency + int(rnd(error, params.loop_gain_frequency)))
        gap = DATA_TIMES[d + 1] - time if d + 1 < len(DATA_TIMES) else 1
        phase = wrap32(phase + int(rnd(error, params.loop_gain_phase)) + gap * frequency)
    return dict(equalized=equalized.reshape(-1, 2), first_sum=first_sum, square_sum=square_sum,
                count=count, final_frequency=frequency, errors=errors, phases=phases)


def scale(statistics, llr_offset):
    """SNR report and LLR scale (mantissa, shift) from the equalized data's own moments."""
    count, first_sum, square_sum = (statistics[k] for k in ("count", "first_sum", "square_sum"))
    if count == 0 or first_sum == 0:
        return dict(x=None, y1=SNR_Y1_MIN, y2=SNR_Y2_MIN, exponent=None, mantissa=0, shift=1)
    spread = 2 * count * square_sum - first_sum * first_sum
    if spread == 0:
        x = SNR_X_MAX
    else:
        x = min(2 * log2_fixed(first_sum) - log2_fixed(spread), SNR_X_MAX)
    y1, y2 = snr_correction(x)
    exponent = (1024 + y2 - ((log2_fixed(square_sum) - 1024 - log2_fixed(count)) >> 1)
                - LLR_STEP_LOG2 + 32 * int(llr_offset))
    mantissa = EXP_TABLE[(exponent & 1023) >> 4]
    shift = min(max(15 - (exponent >> 10), 1), 32)
    return dict(x=x, y1=y1, y2=y2, exponent=exponent, mantissa=mantissa, shift=shift)


def quantize(equalized, erased, mantissa, shift, scrambling):
    """4-bit LLRs (-7..7), I before Q, negated where the scrambling bit is one."""
    components = np.asarray(equalized, dtype=np.int64).reshape(-1)
    llrs = np.clip(rnd(components * mantissa, shift), -LLR_MAX, LLR_MAX)
    llrs = np.where(np.asarray(scrambling, dtype=bool), -llrs, llrs)
    llrs[np.repeat(np.asarray(erased, dtype=bool), 2)] = 0
    return llrs.astype(np.int8)


def equalize(descriptor, elements, status, bundle, ici=False):
    """One candidate: Report (frame header fields) and 1,584 descrambled 4-bit LLRs.

    With ``ici`` the elements go through ``cancel_ici`` first. The RTL does
    not have that step yet, so it is off by default.
    """
    params = bundle.params
    status = np.asarray(status, dtype=np.int64)
    erased = status >= ELEMENT_UNCORRECTABLE

    setup = estimate(descriptor, bundle)
    if ici:
        setup["ici_factors"] = ici_factors(setup)
        elements = cancel_ici(elements, erased, setup["ici_factors"])
    statistics = track(elements, erased, setup, params)
    scaling = scale(statistics, params.llr_offset)
    scrambling = profile.scrambling(int(descriptor.sequence), bundle.slot_number)
    llrs = quantize(statistics["equalized"], erased, scaling["mantissa"], scaling["shift"], scrambling)

    erased_count = int(np.sum(erased))
    flags = int(bundle.flags) & (FLAG_CUT_SHORT | FLAG_LOCK_LOST)
    if erased_count:
        flags |= FLAG_ERASED
    floor = int(descriptor.floor)
    metric = min(divide(METRIC_SCALE * int(descriptor.metric), floor), 65535)

    # per-component amplitude and noise of the equalized values, for EVM and checks
    amplitude = noise = 0.0
    if statistics["count"]:
        second = statistics["square_sum"] / (2 * statistics["count"])
        rho = 2.0 ** (scaling["y1"] / 1024)
        amplitude = math.sqrt(second * rho / (1 + rho))
        noise = 2 * second / (1 + rho)

    report = Report(
        beam=int(bundle.beam),
        slot_number=int(bundle.slot_number),
        sequence=int(descriptor.sequence),
        flags=flags,
        delay=int(np.clip(setup["delay"] - DELAY_ORIGIN, 0, DELAY_MAX)),
        offset_bin=int(descriptor.offset_bin),
        drift_index=int(descriptor.drift_index),
        frequency_offset=int(sat(rnd(statistics["final_frequency"] * HERTZ_PER_PHASE, 32), 16)),
        snr=int(sat(rnd(scaling["y1"] * DB_PER_OCTAVE, 16), 16)),
        metric=int(metric),
        erased=erased_count,
        slot_count=int(bundle.slot_count),
        corrected=int(np.sum(status == ELEMENT_CORRECTED)),
        uncorrectable=int(np.sum(status == ELEMENT_UNCORRECTABLE)),
        missing=int(np.sum(status == ELEMENT_MISSING)),
        equalized=statistics["equalized"],
        erasure=erased,
        amplitude=amplitude,
        noise_variance=noise,
        detail=dict(setup=setup, statistics={k: v for k, v in statistics.items() if k != "equalized"},
                    scaling=scaling),
    )
    return report, llrs


def summary(end_of_slot, reports):
    """Summary frame fields from a slot's end-of-slot record and its candidates' reports."""
    bundle = end_of_slot.bundle

    def total(name):
        return min(sum(getattr(r, name) for r in reports), 0xFFFF)

    return Summary(
        beam=int(bundle.beam),
        slot_number=int(bundle.slot_number),
        slot_count=int(bundle.slot_count) & 0xFFFF_FFFF,
        anchor=int(bundle.anchor) & 0xFFFF_FFFF,
        flags=int(bundle.flags) & 0x0F,
        candidates=int(end_of_slot.candidates),
        dropped=0,
        corrected=total("corrected"),
        uncorrectable=total("uncorrectable"),
        missing=total("missing"),
        floor=min(int(end_of_slot.floor), (1 << 48) - 1),
    )


def evm_db(report):
    """EVM of the candidate's equalized elements against their own QPSK decisions, in dB."""
    z = report.equalized[~report.erasure].astype(float)
    if not len(z) or report.amplitude == 0:
        return float("nan")
    error = np.abs(z) - report.amplitude
    return 10 * math.log10(np.mean(np.sum(error * error, axis=1)) / (2 * report.amplitude ** 2))


# ROM contents for the RTL

def _rom_lines(name, width, depth, values):
    lines = [f"module {name} (", "  input  logic clk,",
             f"  input  logic [{depth.bit_length() - 2}:0] address,",
             f"  output logic [{width - 1}:0] data", ");", "",
             f"  logic [{width - 1}:0] rom [0:{depth - 1}];", "", "  initial begin"]
    for i, v in enumerate(values):
        lines.append(f"    rom[{i}] = {width}'h{v:0{(width + 3) // 4}x};")
    lines += ["  end", "", "  always_ff @(posedge clk)", "    data <= rom[address];", "",
              "endmodule", ""]
    return lines


def _field(value, width):
    return value & ((1 << width) - 1)


GENERATED = "// Generated by model/cetara/equalizer.py (python3 -m cetara.equalizer tables), do not edit"


def package_text():
    """SystemVerilog package of the equalizer's constants and small tables."""
    lines = [GENERATED, "/* verilator lint_off UNUSEDPARAM */", "package equalizer_tables_pkg;", ""]
    constants = [("OFFSET_PHASE", 27, OFFSET_PHASE), ("DRIFT_PHASE", 27, DRIFT_PHASE),
                 ("FIT_RECIPROCAL", 27, FIT_RECIPROCAL), ("PREDICT_RATIO", 27, PREDICT_RATIO),
                 ("HERTZ_PER_PHASE", 27, HERTZ_PER_PHASE), ("DB_PER_OCTAVE", 27, DB_PER_OCTAVE),
                 ("LOOP_GAIN", 27, LOOP_GAIN), ("METRIC_SCALE", 27, METRIC_SCALE)]
    for name, width, value in constants:
        lines.append(f"  localparam logic signed [{width}:0] {name} = {width + 1}'sd{value};")
    for name, value in (("LLR_STEP_LOG2", LLR_STEP_LOG2), ("SNR_Y1_MIN", SNR_Y1_MIN),
                        ("SNR_Y2_MIN", SNR_Y2_MIN)):
        lines.append(f"  localparam int {name} = {value};")
    lines += ["", "  function automatic logic [31:0] cordic_atan(input logic [3:0] step);",
              "    case (step)"]
    for i, v in enumerate(CORDIC_ATAN):
        lines.append(f"      4'd{i}: cordic_atan = 32'd{v};")
    lines += ["      default: cordic_atan = 32'd0;", "    endcase", "  endfunction", "",
              "  function automatic logic [15:0] exp2_mantissa(input logic [5:0] index);",
              "    case (index)"]
    for i, v in enumerate(EXP_TABLE):
        lines.append(f"      6'd{i}: exp2_mantissa = 16'd{v};")
    lines += ["      default: exp2_mantissa = 16'd0;", "    endcase", "  endfunction", "",
              "endpackage", "/* verilator lint_on UNUSEDPARAM */", ""]
    return "\n".join(lines)


def tables_text():
    """SystemVerilog source of the equalizer's block RAM tables."""
    lines = [GENERATED, "/* verilator lint_off DECLFILENAME */", ""]
    sincos = [(_field(c, 18) << 18) | _field(s, 18) for c, s in SINCOS]
    lines += _rom_lines("equalizer_sincos_rom", 36, SINCOS_ENTRIES, sincos)
    setup = [(FRACTION_MU[j] << 26) | (FRACTION_GAIN[j] << 10) | LOG_TABLE[j % LOG_ENTRIES]
             for j in range(FRACTION_ENTRIES)]
    lines += _rom_lines("equalizer_setup_rom", 36, FRACTION_ENTRIES, setup)
    snr = [(_field(d1, 18) << 18) | _field(d2, 18) for d1, d2 in SNR_TABLE]
    lines += _rom_lines("equalizer_snr_rom", 36, len(SNR_TABLE), snr)
    return "\n".join(lines)


# Design figures quoted in the unit document

def interpolator_bias(points=51):
    """Worst delay error in samples of the fraction estimate on noise-free peaks, mu in 0..0.5."""
    worst = 0.0
    for mu in np.linspace(0.0, 0.5, points):
        combined = []
        for n in (-1, 0, 1):
            value = 3 * 144 * 400 / 576 * peak_shape(n - mu) * np.exp(-1j * np.pi * (n - mu) / 1024)
            combined.append((int(round(value.real)), int(round(value.imag))))
        estimate_mu = fraction(combined)[0] / 256
        worst = max(worst, abs(estimate_mu - mu))
    return worst


def _quantized_information(rho, step):
    mean, deviation = 2 * rho, 2 * math.sqrt(rho)
    edges = [-math.inf] + [(k + 0.5) * step for k in range(-LLR_MAX, LLR_MAX)] + [math.inf]

    def cdf(v):
        return 0.5 * math.erfc(-v / math.sqrt(2))

    total = 0.0
    for low, high in zip(edges[:-1], edges[1:]):
        p0 = cdf((high - mean) / deviation) - cdf((low - mean) / deviation)
        p1 = cdf((high + mean) / deviation) - cdf((low + mean) / deviation)
        average = 0.5 * (p0 + p1)
        for p in (p0, p1):
            if p > 0:
                total += 0.5 * p * math.log2(p / average)
    return total


def _ideal_information(rho):
    mean, deviation = 2 * rho, 2 * math.sqrt(rho)
    grid = np.linspace(mean - 12 * deviation, mean + 12 * deviation, 20001)
    density = np.exp(-(grid - mean) ** 2 / (2 * deviation ** 2)) / (deviation * math.sqrt(2 * math.pi))
    return 1 - np.trapezoid(density * np.log2(1 + np.exp(-grid)), grid)


def llr_step_loss(step, rates=(1 / 3, 1 / 2, 2 / 3, 4 / 5)):
    """SNR loss in dB of 4-bit LLRs with the given step against unquantized LLRs, per bit rate."""
    snrs = np.arange(-6.0, 12.0, 0.05)
    ideal = np.array([_ideal_information(10 ** (s / 10)) for s in snrs])
    quantized = np.array([_quantized_information(10 ** (s / 10), step) for s in snrs])
    return [float(np.interp(r, quantized, snrs) - np.interp(r, ideal, snrs)) for r in rates]


def _main(argv):
    import pathlib
    import sys
    if argv[:1] == ["tables"]:
        folder = pathlib.Path(argv[1]) if len(argv) > 1 else \
            pathlib.Path(__file__).resolve().parents[2] / "rtl" / "loop"
        for name, text in (("equalizer_tables_pkg.sv", package_text()), ("equalizer_tables.sv", tables_text())):
            (folder / name).write_text(text)
            print(f"wrote {folder / name}")
    elif argv[:1] == ["design"]:
        print(f"interpolator worst error: {interpolator_bias():.4f} sample")
        for step in (0.5, 0.6, 0.75, 1.0):
            loss = ", ".join(f"{v:.3f}" for v in llr_step_loss(step))
            print(f"LLR step {step}: loss at rates 1/3 1/2 2/3 4/5 = {loss} dB")
        for db in (-3, 0, 3, 6, 10, 20):
            print(f"true SNR {db:3d} dB reads {10 * math.log10(naive_snr(10 ** (db / 10))):6.2f} dB"
                  " before correction")
        print(f"loop gain constant {LOOP_GAIN}, CORDIC gain {cordic_gain():.6f}")
    else:
        print("usage: python3 -m cetara.equalizer tables [folder] | design", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    import sys
    raise SystemExit(_main(sys.argv[1:]))
