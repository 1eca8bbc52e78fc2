import argparse
import sys

import numpy as np

from txdfe_model import HALFBAND1, HALFBAND2, SAMPLE_RATE

PASSBAND_EDGE = 15.0e6
GRID = 20001

# Figures as stated in the specification, Interpolator section
STATED = {
    "halfband1 ripple to 15.0 MHz (dB)": "0.04",
    "halfband1 rejection above 20.33 MHz (dB)": "49.7",
    "halfband2 rejection above 55.66 MHz (dB)": "52.9",
    "halfband1 odd-phase absolute sum": "2.37",
    "halfband2 odd-phase absolute sum": "1.64",
    "halfband1 odd-phase sum": "16384",
    "halfband2 odd-phase sum": "16384",
}


# DERIVATION
def derive(taps, beta):
    """Kaiser-windowed sinc, odd phase scaled to 2^14 with the rounding residue put on d[0]."""
    middle = (taps - 1) // 2
    n = np.arange(taps) - middle
    impulse = np.sinc(n / 2) * np.kaiser(taps, beta)
    odd = impulse[middle + 1::2]
    scaled = odd / odd.sum() * 2**14
    d = np.round(scaled).astype(np.int64)
    d[0] += 2**14 - d.sum()
    return [int(v) for v in d]


# RESPONSE
def response(d, freq, rate):
    """Gain of one stage at its output rate, normalized to 1 at DC."""
    k = np.arange(len(d))
    phase = 2 * np.pi * np.outer(freq, 2 * k + 1) / rate
    return 0.5 + (np.cos(phase) * (np.asarray(d) / 2**15)).sum(axis=1)


def ripple_db(d, rate):
    gain = 20 * np.log10(np.abs(response(d, np.linspace(0, PASSBAND_EDGE, GRID), rate)))
    return gain.max() - gain.min()


def rejection_db(d, rate, edge):
    freq = np.linspace(edge, rate / 2, GRID)
    return -20 * np.log10(np.abs(response(d, freq, rate)).max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", action="store_true",
                        help="add 1 to halfband1 d[3] to see the check fail")
    args = parser.parse_args()

    d1 = list(HALFBAND1)
    d2 = list(HALFBAND2)
    if args.perturb:
        d1[3] += 1
    rate1 = 2 * SAMPLE_RATE
    rate2 = 4 * SAMPLE_RATE
    failures = 0

    # Coefficients from their design
    for name, d, taps, beta in (("halfband1", d1, 47, 4.5), ("halfband2", d2, 15, 4.0)):
        derived = derive(taps, beta)
        same = derived == d
        failures += not same
        print("%s %d taps, Kaiser beta %.1f: %s" % (name, taps, beta, derived))
        print("  %s the integers in use" % ("matches" if same else "DIFFERS from"))

    # Stated figures
    cascade = response(d1, np.linspace(0, PASSBAND_EDGE, GRID), rate1) * \
        response(d2, np.linspace(0, PASSBAND_EDGE, GRID), rate2)
    cascade_db = 20 * np.log10(np.abs(cascade))
    computed = {
        "halfband1 ripple to 15.0 MHz (dB)": ripple_db(d1, rate1),
        "halfband1 rejection above 20.33 MHz (dB)": rejection_db(d1, rate1, 20.33e6),
        "halfband2 rejection above 55.66 MHz (dB)": rejection_db(d2, rate2, 55.66e6),
        "halfband1 odd-phase absolute sum": 2 * sum(abs(v) for v in d1) / 2**15,
        "halfband2 odd-phase absolute sum": 2 * sum(abs(v) for v in d2) / 2**15,
        "halfband1 odd-phase sum": sum(d1),
        "halfband2 odd-phase sum": sum(d2),
    }
    for name, stated in STATED.items():
        decimals = len(stated.split(".")[1]) if "." in stated else 0
        value = computed[name]
        # Integer figures must be exact, the others may differ by one in their last digit.
        tolerance = 10.0**-decimals if decimals else 0.0
        ok = abs(value - float(stated)) <= tolerance
        failures += not ok
        print("%-42s %10.4f  stated %-6s %s" % (name, value, stated, "ok" if ok else "FAIL"))

    print("%-42s %10.4f  (not stated)" % ("halfband2 ripple to 15.0 MHz (dB)", ripple_db(d2, rate2)))
    print("%-42s %10.4f  (not stated)" % ("cascade ripple to 15.0 MHz (dB)",
                                          cascade_db.max() - cascade_db.min()))

    if failures:
        print("FAIL: %d figure(s) differ" % failures)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
