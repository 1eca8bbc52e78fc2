import numpy as np

# RATES AND SIZES
SYMBOL_SAMPLES = 8192
PREFIX_SAMPLES = 640
DRAINED_SAMPLES = SYMBOL_SAMPLES + PREFIX_SAMPLES
PREFIX_START = SYMBOL_SAMPLES - PREFIX_SAMPLES
FLUSH_SAMPLES = 64
CFR_TAPS = 13
CLIP_PASSES = 3
NOTCHES = 4
SAMPLE_RATE = 35.328e6
OUTPUT_RATE = 4 * SAMPLE_RATE
TONE_SPACING = SAMPLE_RATE / SYMBOL_SAMPLES

HALFBAND1 = (20799, -6728, 3799, -2473, 1695, -1177, 811, -545, 352, -213, 116, -52)
HALFBAND2 = (20106, -4991, 1532, -263)
CHAIN_DELAY = len(HALFBAND1) + len(HALFBAND2) // 2  # drained samples

DEFAULT_CLIP_SET = (32767, (0,) * ((CFR_TAPS + 1) // 2))
NOTCH_OFF = (0, 0, 0, 0)
DEFAULT_NOTCH_SET = (NOTCH_OFF,) * NOTCHES


# NUMBER FORMATS
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat16(value):
    return sat(value, 16)


def sat20(value):
    return sat(value, 20)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CLIP-AND-FILTER ENGINE
def clip_residue(x, threshold):
    x = np.asarray(x, dtype=np.int64)
    threshold = int(threshold)
    return x - np.clip(x, -threshold, threshold)


def clip_correction(x, threshold, coef):
    residue = clip_residue(x, threshold)
    total = int(coef[0]) * residue
    for k in range(1, len(coef)):
        total = total + int(coef[k]) * (np.roll(residue, k) + np.roll(residue, -k))
    return (total + 1024) >> 11


def clip_pass(x, threshold, coef):
    x = np.asarray(x, dtype=np.int64)
    return sat16(x - clip_correction(x, threshold, coef))


def clip_job(x, clip_set):
    threshold, coef = clip_set
    for _ in range(CLIP_PASSES):
        x = clip_pass(x, threshold, coef)
    return x


# DRAIN
def drain_order(symbol):
    symbol = np.asarray(symbol, dtype=np.int64)
    if len(symbol) != SYMBOL_SAMPLES:
        raise ValueError("symbol must hold 8192 samples")
    return np.concatenate((symbol[PREFIX_START:], symbol))


# NOTCH BANK
class Notch:
    def __init__(self):
        self.setting = NOTCH_OFF
        self.clear()

    def clear(self):
        self.x1 = 0
        self.x2 = 0
        self.y1 = 0
        self.y2 = 0

    def load(self, setting):
        # Coefficient changes keep the state, a disable zeroes it.
        enable, a, b1, b2 = setting
        self.setting = (1 if enable else 0, int(a), int(b1), int(b2))
        if not enable:
            self.clear()

    def run(self, x):
        enable, a, b1, b2 = self.setting
        if not enable:
            return list(x)
        x1, x2, y1, y2 = self.x1, self.x2, self.y1, self.y2
        out = []
        append = out.append
        for sample in x:
            acc = ((sample + x2) << 18) + ((a * x1) << 4) - b1 * y1 - b2 * y2
            state = (acc + 8192) >> 14
            if state > 524287:
                state = 524287
            elif state < -524288:
                state = -524288
            value = (state + 8) >> 4
            if value > 32767:
                value = 32767
            append(value)
            x2 = x1
            x1 = sample
            y2 = y1
            y1 = state
        self.x1, self.x2, self.y1, self.y2 = x1, x2, y1, y2
        return out


class NotchBank:
    def __init__(self):
        self.notches = [Notch() for _ in range(NOTCHES)]

    def load(self, notch_set):
        for notch, setting in zip(self.notches, notch_set):
            notch.load(setting)

    def clear(self):
        for notch in self.notches:
            notch.clear()

    def run(self, x):
        x = [int(v) for v in x]
        for notch in self.notches:
            x = notch.run(x)
        return np.array(x, dtype=np.int64)


def notch_stream(x, symbol_starts, notch_sets, bank=None):
    """Run x through the bank, loading notch_sets[i] at sample symbol_starts[i]."""
    bank = bank if bank is not None else NotchBank()
    x = np.asarray(x, dtype=np.int64)
    bounds = list(symbol_starts) + [len(x)]
    pieces = [bank.run(x[:bounds[0]])]
    for index, notch_set in enumerate(notch_sets):
        bank.load(notch_set)
        pieces.append(bank.run(x[bounds[index]:bounds[index + 1]]))
    return np.concatenate(pieces)


# INTERPOLATOR
def halfband(u, d):
    u = np.asarray(u, dtype=np.int64)
    length = len(d)
    padded = np.concatenate((np.zeros(2 * length, dtype=np.int64), u))
    count = len(u)
    base = length  # padded index of u[j - L] is j + base

    def delayed(offset):
        return padded[base + offset:base + offset + count]

    total = np.zeros(count, dtype=np.int64)
    for k in range(length):
        total += int(d[k]) * (delayed(-k) + delayed(1 + k))
    out = np.empty(2 * count, dtype=np.int64)
    out[0::2] = delayed(0)
    out[1::2] = sat16((total + 16384) >> 15)
    return out


def interpolate(x):
    return halfband(halfband(x, HALFBAND1), HALFBAND2)


# OUTPUT WORDS
def pack_words(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4) & 0xFFFF
    return [int(s[0]) | int(s[1]) << 16 | int(s[2]) << 32 | int(s[3]) << 48 for s in samples]


def unpack_word(word):
    return [signed(word >> (16 * i), 16) for i in range(4)]


# BURST
def drained_stream(symbols, clip_sets):
    pieces = [drain_order(clip_job(symbol, clip_set)) for symbol, clip_set in zip(symbols, clip_sets)]
    pieces.append(np.zeros(FLUSH_SAMPLES, dtype=np.int64))
    return np.concatenate(pieces)


def burst_samples(symbols, clip_sets, notch_sets):
    if not len(symbols) == len(clip_sets) == len(notch_sets):
        raise ValueError("one clip set and one notch set per symbol")
    drained = drained_stream(symbols, clip_sets)
    starts = [DRAINED_SAMPLES * i for i in range(len(symbols))]
    notched = notch_stream(drained, starts, notch_sets)
    return interpolate(notched)


def burst(symbols, clip_sets, notch_sets):
    return pack_words(burst_samples(symbols, clip_sets, notch_sets))


# REGISTER MAP
def _register_map():
    registers = {
        "ID": (0x000, "RO", 0x54584446),
        "CONFIG": (0x004, "RO", CFR_TAPS),
        "STATUS": (0x008, "RO/W1C", 0),
        "IRQ_ENABLE": (0x00C, "RW", 0),
        "COMMIT": (0x010, "W/RO", 0),
        "UNDERRUN_COUNT": (0x014, "RO", 0),
        "FRAMING_COUNT": (0x018, "RO", 0),
        "SYMBOL_COUNT": (0x01C, "RO", 0),
        "CLIP_THRESHOLD": (0x020, "RW staging", 0x7FFF),
    }
    for k in range(13):
        registers["CLIP_COEF_%d" % k] = (0x040 + 4 * k, "RW staging", 0)
    for i in range(NOTCHES):
        registers["NOTCH_%d_CONTROL" % i] = (0x080 + 16 * i, "RW staging", 0)
        registers["NOTCH_%d_A" % i] = (0x084 + 16 * i, "RW staging", 0)
        registers["NOTCH_%d_B1" % i] = (0x088 + 16 * i, "RW staging", 0)
        registers["NOTCH_%d_B2" % i] = (0x08C + 16 * i, "RW staging", 0)
    return {name: {"offset": offset, "access": access, "reset": reset}
            for name, (offset, access, reset) in registers.items()}


REGISTERS = _register_map()

def _field_masks():
    masks = {
        "ID": 0xFFFFFFFF,
        "CONFIG": 0xFF,
        "STATUS": 0x1F,
        "IRQ_ENABLE": 0x1E,
        "COMMIT": 0x1,
        "UNDERRUN_COUNT": 0xFFFF,
        "FRAMING_COUNT": 0xFFFF,
        "SYMBOL_COUNT": 0xFFFF,
        "CLIP_THRESHOLD": 0x7FFF,
    }
    for k in range(13):
        masks["CLIP_COEF_%d" % k] = 0xFFF if k <= (CFR_TAPS - 1) // 2 else 0
    for i in range(NOTCHES):
        masks["NOTCH_%d_CONTROL" % i] = 0x1
        masks["NOTCH_%d_A" % i] = 0xFFFF
        masks["NOTCH_%d_B1" % i] = 0xFFFF
        masks["NOTCH_%d_B2" % i] = 0xFFFF
    return masks


# Bits that a register holds; the others read zero.
FIELD_MASKS = _field_masks()

STATUS_BITS = {"PENDING": 0, "REFUSED": 1, "UNDERRUN": 2, "FRAMING": 3, "DONE": 4}


def settings_from_registers(values):
    """Turn staging register values (name -> int) into a clip set and a notch set."""
    def get(name):
        return values.get(name, REGISTERS[name]["reset"]) & FIELD_MASKS[name]

    h = (CFR_TAPS - 1) // 2
    clip_set = (get("CLIP_THRESHOLD"), tuple(signed(get("CLIP_COEF_%d" % k), 12) for k in range(h + 1)))
    notch_set = tuple((get("NOTCH_%d_CONTROL" % i),
                       signed(get("NOTCH_%d_A" % i), 16),
                       signed(get("NOTCH_%d_B1" % i), 16),
                       signed(get("NOTCH_%d_B2" % i), 16)) for i in range(NOTCHES))
    return clip_set, notch_set
