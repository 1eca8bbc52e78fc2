import argparse
import sys

import numpy as np

import txdfe_model as model

# Halfband integers typed in from the specification, kept apart from the model
SPEC_HALFBAND1 = (20799, -6728, 3799, -2473, 1695, -1177, 811, -545, 352, -213, 116, -52)
SPEC_HALFBAND2 = (20106, -4991, 1532, -263)

# Notch from the overflow case: 1.9 MHz, pole radius 0.98
R6_NOTCH = (-30915, -30297, 15735)

FULL_SCALE = 32767
failures = []
perturb = None


def check(name, ok, detail=""):
    print("%-4s %s%s" % ("ok" if ok else "FAIL", name, (": " + detail) if detail else ""))
    if not ok:
        failures.append(name)


def tone(tone_index, length, amplitude, phase=0.0):
    n = np.arange(length)
    return np.round(amplitude * np.cos(2 * np.pi * tone_index * n / model.SYMBOL_SAMPLES + phase)).astype(np.int64)


def model_coef(coef, index):
    coef = list(coef)
    if perturb == "clip":
        coef[index] += 1
    return coef


# CLIP REFERENCES
def clip_direct(x, threshold, coef):
    """Plain integer loop over the pass formula, wrap by explicit modulo."""
    size = len(x)
    residue = [v - min(max(v, -threshold), threshold) for v in x]
    out = []
    for n in range(size):
        total = coef[0] * residue[n]
        for k in range(1, len(coef)):
            total += coef[k] * (residue[(n - k) % size] + residue[(n + k) % size])
        value = x[n] - ((total + 1024) // 2048)
        out.append(min(max(value, -32768), 32767))
    return out


def clip_float(x, threshold, coef):
    x = np.asarray(x, dtype=float)
    residue = x - np.clip(x, -threshold, threshold)
    spectrum = np.zeros(len(x))
    spectrum[0] = coef[0]
    for k in range(1, len(coef)):
        spectrum[k] = coef[k]
        spectrum[-k] = coef[k]
    filtered = np.real(np.fft.ifft(np.fft.fft(residue) * np.fft.fft(spectrum))) / 2048
    return np.clip(x - filtered, -32768, 32767)


def check_clip(rng):
    print("CLIP ENGINE")
    for h in (6, 8, 12):
        x = [int(v) for v in rng.integers(-32768, 32768, model.SYMBOL_SAMPLES)]
        x[0] = 32767
        x[-1] = -32768
        threshold = int(rng.integers(4000, 20000))
        coef = [int(v) for v in rng.integers(-2048, 2048, h + 1)]
        expected = x
        for _ in range(3):
            expected = clip_direct(expected, threshold, coef)
        got = model.clip_job(x, (threshold, model_coef(coef, 1)))
        check("clip_job equals direct loop, h = %d, T = %d" % (h, threshold),
              list(map(int, got)) == expected,
              "%d samples differ" % sum(int(a) != b for a, b in zip(got, expected)))

    # Wrap: one large sample at each end reaches the other end through the filter
    x = np.zeros(model.SYMBOL_SAMPLES, dtype=np.int64)
    x[1] = 30000
    coef = [1000, -300, 200, -100, 50, 0, 0, 0, 40]
    got = model.clip_pass(x, 10000, model_coef(coef, 1))
    check("residue wraps from sample 1 to sample 8,185",
          int(got[8185]) == -((40 * 20000 + 1024) >> 11) and int(got[8184]) == 0,
          "x'[8185] = %d" % got[8185])

    x = rng.integers(-12000, 12000, model.SYMBOL_SAMPLES)
    coef = [1300, -200, -160, -100, -50, -20, 4, 8, 6]
    got = model.clip_pass(x, 6000, model_coef(coef, 1))
    error = np.abs(got - clip_float(x, 6000, coef)).max()
    check("clip pass within 0.5 LSB of floating point", error <= 0.5 + 1e-9, "max error %.3f" % error)

    x = rng.integers(-32768, 32768, model.SYMBOL_SAMPLES)
    check("reset settings leave a symbol unchanged",
          np.array_equal(model.clip_job(x, model.DEFAULT_CLIP_SET), x))

    got = model.clip_job(x, (24575, model_coef([2048] + [0] * 8, 1)))
    check("unit centre tap gives a hard clip", np.array_equal(got, np.clip(x, -24575, 24575)))


# NOTCH REFERENCES
def notch_direct(x, settings, fraction_bits=4, saturate=True):
    """One notch, settings given per sample as (enable, a, b1, b2)."""
    state_bits = 16 + fraction_bits
    low, high = -(1 << (state_bits - 1)), (1 << (state_bits - 1)) - 1
    x1 = x2 = y1 = y2 = 0
    out = []
    for n, sample in enumerate(x):
        enable, a, b1, b2 = settings[n]
        if not enable:
            x1 = x2 = y1 = y2 = 0
            out.append(int(sample))
            continue
        acc = (int(sample + x2) << (14 + fraction_bits)) + ((a * x1) << fraction_bits) - b1 * y1 - b2 * y2
        state = (acc + 8192) >> 14
        if saturate:
            state = min(max(state, low), high)
        else:
            state = ((state - low) % (1 << state_bits)) + low
        value = (state + (1 << fraction_bits >> 1)) >> fraction_bits if fraction_bits else state
        if saturate:
            value = min(max(value, -32768), 32767)
        else:
            value = ((value + 32768) % 65536) - 32768
        out.append(value)
        x2, x1, y2, y1 = x1, int(sample), y1, state
    return np.array(out, dtype=np.int64)


def notch_float(x, a, b1, b2):
    a, b1, b2 = a / 2**14, b1 / 2**14, b2 / 2**14
    x1 = x2 = y1 = y2 = 0.0
    out = np.empty(len(x))
    for n, sample in enumerate(x):
        state = min(max(sample + a * x1 + x2 - b1 * y1 - b2 * y2, -32768.0), 32767.9375)
        out[n] = state
        x2, x1, y2, y1 = x1, float(sample), y1, state
    return np.clip(out, -32768, 32767)


def check_notch(rng):
    print("NOTCH BANK")
    a, b1, b2 = R6_NOTCH
    model_b1 = b1 + 1 if perturb == "notch" else b1

    # Bit-exact against the independent loop, with a coefficient change and a disable
    x = rng.integers(-20000, 20000, 3000)
    first = (1, a, b1, b2)
    second = (1, -20000, -19000, 15000)
    plan = [first] * 1000 + [second] * 1000 + [model.NOTCH_OFF] * 500 + [first] * 500
    bank = model.NotchBank()
    sets = [((1, a, model_b1, b2),) + (model.NOTCH_OFF,) * 3,
            (second,) + (model.NOTCH_OFF,) * 3,
            model.DEFAULT_NOTCH_SET,
            ((1, a, model_b1, b2),) + (model.NOTCH_OFF,) * 3]
    got = model.notch_stream(x, [0, 1000, 2000, 2500], sets, bank)
    expected = notch_direct(x, plan)
    check("notch_stream equals direct loop across setting changes", np.array_equal(got, expected),
          "%d samples differ" % np.count_nonzero(got != expected))
    check("disabled notch passes x", np.array_equal(got[2000:2500], x[2000:2500]))

    # Four in cascade
    chain = [(1, a, b1, b2), (1, -20000, -19000, 15000), model.NOTCH_OFF, (1, 12000, 11000, 15500)]
    model_chain = [(1, a, model_b1, b2)] + chain[1:]
    got = model.notch_stream(x, [0], [model_chain])
    expected = x
    for setting in chain:
        expected = notch_direct(expected, [setting] * len(x))
    check("four notches in cascade equal direct loops", np.array_equal(got, expected))

    # Against floating point below overload
    x = rng.integers(-8000, 8000, 4000)
    got = model.notch_stream(x, [0], [((1, a, model_b1, b2),) + (model.NOTCH_OFF,) * 3])
    # The loop has a pole radius of 0.98, so the state rounding is amplified to about one LSB.
    error = np.abs(got - notch_float(x, a, b1, b2)).max()
    check("notch within 2 LSB of floating point", error <= 2.0, "max error %.3f" % error)

    # Overload: full-scale 17.0 MHz tone then zeros
    n = np.arange(6000)
    x = np.where(n < 2000, np.round(FULL_SCALE * np.cos(2 * np.pi * 17.0e6 / model.SAMPLE_RATE * n)), 0).astype(np.int64)
    setting = ((1, a, model_b1, b2),) + (model.NOTCH_OFF,) * 3
    got = model.notch_stream(x, [0], [setting])
    reference = notch_float(x, a, b1, b2)
    wrapped = notch_direct(x, [(1, a, b1, b2)] * len(x), fraction_bits=4, saturate=False)
    state16 = notch_direct(x, [(1, a, b1, b2)] * len(x), fraction_bits=0)
    peak_free = np.abs(notch_float_unsaturated(x, a, b1, b2)).max()
    print("     17.0 MHz tone: unsaturated peak %.0f, model peak %d / %d"
          % (peak_free, got.max(), got.min()))
    check("y saturates on the 17.0 MHz tone", got.max() == 32767 or got.min() == -32768)
    error = np.abs(got - reference).max()
    check("y follows the saturating floating-point model (no wrap)", error <= 64, "max error %.1f LSB" % error)
    tail = got[4000:]
    check("zero-input tail within 2 LSB after 2,000 samples", np.abs(tail).max() <= 2,
          "max |y| %d" % np.abs(tail).max())
    cycle20 = np.abs(got[-1000:]).max()
    cycle16 = np.abs(state16[-1000:]).max()
    print("     limit cycle over the last 1,000 samples: %d LSB with 4 fraction bits, %d LSB with a 16-bit state"
          % (cycle20, cycle16))
    error = np.abs(wrapped - reference).max()
    print("     a wrapping state would differ by %.0f LSB from the saturating model" % error)
    check("wrapping variant is told apart from the saturating model", error > 64)


def notch_float_unsaturated(x, a, b1, b2):
    a, b1, b2 = a / 2**14, b1 / 2**14, b2 / 2**14
    x1 = x2 = y1 = y2 = 0.0
    out = np.empty(len(x))
    for n, sample in enumerate(x):
        out[n] = sample + a * x1 + x2 - b1 * y1 - b2 * y2
        x2, x1, y2, y1 = x1, float(sample), y1, out[n]
    return out


# HALFBAND REFERENCES
def halfband_float(u, d):
    """Unsaturated stage output as floats."""
    size = len(d)
    padded = np.concatenate((np.zeros(2 * size), np.asarray(u, dtype=float)))
    out = np.empty(2 * len(u))
    for j in range(len(u)):
        centre = j + size
        out[2 * j] = padded[centre]
        out[2 * j + 1] = sum(d[k] * (padded[centre - k] + padded[centre + 1 + k]) for k in range(size)) / 2**15
    return out


def check_halfband_stage(name, u, d_spec, model_d):
    got = model.halfband(u, model_d)
    free = halfband_float(u, d_spec)
    expected = np.clip(np.floor(free + 0.5), -32768, 32767)
    check("%s equals the formula" % name, np.array_equal(got, expected),
          "%d samples differ" % np.count_nonzero(got != expected))
    return got, free


def check_halfbands(rng):
    print("INTERPOLATOR")
    model_d1 = model.HALFBAND1

    u = rng.integers(-32768, 32768, 3000)
    check_halfband_stage("halfband1 on random data", u, SPEC_HALFBAND1, model_d1)
    check_halfband_stage("halfband2 on random data", u, SPEC_HALFBAND2, model.HALFBAND2)

    pattern = np.tile([-32768, 32767, 32767, -32768], 200)
    for name, d_spec, model_d in (("halfband1", SPEC_HALFBAND1, model_d1),
                                  ("halfband2", SPEC_HALFBAND2, model.HALFBAND2)):
        got, free = check_halfband_stage("%s on -, +, +, - at full scale" % name, pattern, d_spec, model_d)
        print("     unsaturated peak %.2f of full scale after the start transient, %.2f in it, model %d / %d"
              % (np.abs(free[200:]).max() / 32768, np.abs(free[:200]).max() / 32768, got.max(), got.min()))
        check("%s saturates on -, +, +, -" % name, got.max() == 32767 and got.min() == -32768)

    # Quarter-rate tone at 45 degrees, samples at full scale, hard-clipped at 0.75 of full scale
    symbol = model.sat16(tone(2048, model.SYMBOL_SAMPLES, FULL_SCALE * np.sqrt(2), np.pi / 4))
    clipped = model.clip_job(symbol, (24575, model_coef([2048] + [0] * 8, 1)))
    got, free = check_halfband_stage("halfband1 on the clipped quarter-rate tone", clipped, SPEC_HALFBAND1, model_d1)
    print("     input +-%d, unsaturated peak %.0f after the start transient, %.0f in it, model %d / %d"
          % (np.abs(clipped).max(), np.abs(free[200:]).max(), np.abs(free[:200]).max(), got.max(), got.min()))
    check("halfband1 saturates on the clipped quarter-rate tone", got.max() == 32767 and got.min() == -32768)
    check_halfband_stage("halfband2 after the saturated halfband1", got, SPEC_HALFBAND2, model.HALFBAND2)


# TONE SWEEP
def image_level_db(tone_index, amplitude=8000):
    """Image at 35.328 MHz minus the tone, relative to the tone, measured on the output words."""
    symbol = tone(tone_index, model.SYMBOL_SAMPLES, amplitude)
    words = model.burst([symbol, symbol], [model.DEFAULT_CLIP_SET] * 2, [model.DEFAULT_NOTCH_SET] * 2)
    start = model.DRAINED_SAMPLES + model.PREFIX_SAMPLES + model.CHAIN_DELAY
    samples = [s for word in words[start:start + model.SYMBOL_SAMPLES] for s in model.unpack_word(word)]
    spectrum = np.abs(np.fft.fft(np.array(samples, dtype=float)))
    return 20 * np.log10(max(spectrum[model.SYMBOL_SAMPLES - tone_index], 1e-9) / spectrum[tone_index])


def expected_image_db(tone_index):
    frequency = tone_index * model.TONE_SPACING
    image = model.SAMPLE_RATE - frequency

    def gain(f):
        total = 1.0
        for d, rate in ((SPEC_HALFBAND1, 2 * model.SAMPLE_RATE), (SPEC_HALFBAND2, 4 * model.SAMPLE_RATE)):
            k = np.arange(len(d))
            total *= 0.5 + np.sum(np.array(d) / 2**15 * np.cos(2 * np.pi * f * (2 * k + 1) / rate))
        return abs(total)

    return 20 * np.log10(gain(image) / gain(frequency))


def check_tones():
    print("TONE SWEEP")
    for tone_index in (1000, 3478, 3700, 4000, 4095):
        measured = image_level_db(tone_index)
        expected = expected_image_db(tone_index)
        print("     tone %d (%.3f MHz): image %.2f dB, response %.2f dB"
              % (tone_index, tone_index * model.TONE_SPACING / 1e6, measured, expected))
        if expected > -55:
            check("image of tone %d matches the response" % tone_index, abs(measured - expected) <= 0.5)
    check("image of tone 3,478 at least 49.7 dB down", image_level_db(3478) <= -49.7)


# BURST
def check_burst(rng):
    print("BURST")
    symbols = [rng.integers(-9000, 9000, model.SYMBOL_SAMPLES) for _ in range(2)]
    words = model.burst(symbols, [model.DEFAULT_CLIP_SET] * 2, [model.DEFAULT_NOTCH_SET] * 2)
    check("word count is 8,832 S + 64", len(words) == 8832 * 2 + 64, "%d words" % len(words))
    drained = np.concatenate([model.drain_order(s) for s in symbols] + [np.zeros(64, dtype=np.int64)])
    check("drain order is 7,552..8,191 then 0..8,191",
          np.array_equal(drained[:640], symbols[0][7552:]) and np.array_equal(drained[640:8832], symbols[0]))
    first = np.array([model.unpack_word(w)[0] for w in words])
    delay = model.CHAIN_DELAY
    check("oldest sample of word j is drained sample j - 14", delay == 14 and
          np.array_equal(first[delay:], drained[:-delay]) and not first[:delay].any())
    check("first word packs its oldest sample in bits 15:0",
          model.pack_words([1, -2, 3, -4]) == [0xFFFC0003FFFE0001])


def main():
    global perturb
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", choices=("clip", "notch", "halfband"),
                        help="feed the model one wrong coefficient to see the checks fail")
    args = parser.parse_args()
    perturb = args.perturb
    if perturb == "halfband":
        model.HALFBAND1 = (SPEC_HALFBAND1[0] + 1,) + SPEC_HALFBAND1[1:]

    rng = np.random.default_rng(20)
    check_clip(rng)
    check_notch(rng)
    check_halfbands(rng)
    check_tones()
    check_burst(rng)

    if failures:
        print("FAIL: %d check(s)" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
