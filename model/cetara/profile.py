"""Terminal profile: numerology, symbol timing, pilot and scrambling sequences."""
import numpy as np

SAMPLE_RATE = 30_720_000
FFT_SIZE = 1024
SLOT_SAMPLES = 15_360
SYMBOLS = 14
SUBCARRIERS = 576
FIRST_SUBCARRIER = -288
CYCLIC_PREFIX = (88,) + (72,) * 13
SYMBOL_START = tuple(0 if l == 0 else 1112 + 1096 * (l - 1) for l in range(SYMBOLS))

PILOT_SYMBOLS = (2, 7, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 5, 6, 8, 9, 10, 12, 13)
SEQUENCES = 8
CANDIDATE_SUBCARRIERS = 72
CANDIDATE_ELEMENTS = CANDIDATE_SUBCARRIERS * len(DATA_SYMBOLS)  # 792
CANDIDATE_BITS = 2 * CANDIDATE_ELEMENTS  # 1584

# FFT window starts this many samples before the end of the cyclic prefix
WINDOW_BACKOFF = 36
DELAY_WINDOW = 32
SEARCH_FIRST_BIN = 33
SEARCH_LAST_BIN = 70
KEPT_FIRST_BIN = 32
KEPT_LAST_BIN = 71
KEPT_BINS = KEPT_LAST_BIN - KEPT_FIRST_BIN + 1  # 40
FLOOR_BINS = FFT_SIZE - KEPT_BINS  # 984

GOLD_NC = 1600


def window_start(symbol):
    """First sample of a symbol's FFT window, relative to the slot anchor."""
    return SYMBOL_START[symbol] + CYCLIC_PREFIX[symbol] - WINDOW_BACKOFF


def fft_index(subcarrier):
    """FFT bin of subcarrier m (0..575), i.e. k = m - 288 modulo 1024."""
    return (np.asarray(subcarrier) + FIRST_SUBCARRIER) % FFT_SIZE


def gold(c_init, length):
    """Length-31 Gold sequence c(n) with Nc = 1600, as in 3GPP TS 38.211 section 5.2.1."""
    total = GOLD_NC + length + 31
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[GOLD_NC:GOLD_NC + length] ^ x2[GOLD_NC:GOLD_NC + length]).astype(np.uint8)


PILOT_IDENTITY_BASE = 15


def pilot_seed(sequence, pilot):
    """Seed in the form of NR's DM-RS: the symbol index multiplies the identity,
    so two sequences differ in a different way on each pilot symbol and their
    cross-correlation does not add up coherently over the three pilots."""
    identity = PILOT_IDENTITY_BASE + sequence
    symbol = PILOT_SYMBOLS[pilot]
    return ((1 << 17) * (symbol + 1) * (2 * identity + 1) + 2 * identity) % (1 << 31)


def pilot_phase(sequence, pilot):
    """Quarter-turn index q (0..3) per subcarrier: the pilot value is j**q."""
    c = gold(pilot_seed(sequence, pilot), 2 * SUBCARRIERS).astype(np.int64)
    return 2 * c[0::2] + c[1::2]


def pilot_values(sequence, pilot):
    return (1j) ** pilot_phase(sequence, pilot)


def scrambling_seed(sequence, slot_number):
    return ((sequence & 7) << 28) | (slot_number & 0x0FFF_FFFF)


def scrambling(sequence, slot_number):
    return gold(scrambling_seed(sequence, slot_number), CANDIDATE_BITS)


def candidate_subcarriers(sequence):
    return np.arange(CANDIDATE_SUBCARRIERS) + CANDIDATE_SUBCARRIERS * sequence


def element_position(element):
    """Data symbol index d (0..10) and subcarrier m of payload element e (0..791)."""
    return element // CANDIDATE_SUBCARRIERS, element % CANDIDATE_SUBCARRIERS
