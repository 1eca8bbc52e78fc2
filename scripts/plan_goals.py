#!/usr/bin/env python3
"""Release 3.2's placement goals against the mouth report and the fill-margin reports.

Every channel mouth must stay under the limit on each of Metal2 to Metal5 in
the route stage's global route, and at the scaled capacitance setup at the
slow corner must keep the margin and hold must be met at both corners, in
every mode. Exit 1 on a missed goal, 2 on a report that is missing or
unparsed.
"""
import argparse
import os
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MODES = ["func", "shift", "capture"]


def cannot(message):
    print(f"plan goals: cannot check: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--mouths", required=True, help="route stage mouth report")
    parser.add_argument("--mouth-max", type=float, required=True, help="percent, every mouth and layer")
    parser.add_argument("--fill", required=True, help="folder of the fill-margin reports")
    parser.add_argument("--factor", default="1.20", help="capacitance factor of the goal")
    parser.add_argument("--setup-min", type=float, required=True, help="ns at the slow corner")
    args = parser.parse_args()

    missed = 0
    if not os.path.isfile(args.mouths):
        cannot(f"{args.mouths} not found")
    channels = 0
    for line in open(args.mouths):
        if not line.strip():
            continue
        match = re.match(r"channel (\S+) mouth" + "".join(rf"\s+{layer} (\d+)%" for layer in LAYERS) + r"\s*$", line)
        if not match:
            cannot(f"unparsed line in {args.mouths}: {line.strip()}")
        channels += 1
        for layer, value in zip(LAYERS, match.groups()[1:]):
            ok = float(value) < args.mouth_max
            missed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  channel {match.group(1)} mouth {layer} {value}% "
                  f"(under {args.mouth_max:g}%)")
    if channels == 0:
        cannot(f"no channel in {args.mouths}")

    for mode in MODES:
        for corner in ("slow", "fast"):
            path = os.path.join(args.fill, f"{mode}_{corner}_{args.factor}.txt")
            if not os.path.isfile(path):
                cannot(f"{path} not found")
            found = {}
            for line in open(path):
                match = re.match(rf"fill margin: {mode}\s+{corner}\s+{re.escape(args.factor)} (setup|hold)\s+(-?[\d.]+)\s",
                                 line)
                if match:
                    found[match.group(1)] = float(match.group(2))
            if set(found) != {"setup", "hold"}:
                cannot(f"{path} lacks its setup or hold line")
            if corner == "slow":
                ok = found["setup"] >= args.setup_min
                missed += not ok
                print(f"{'PASS' if ok else 'FAIL'}  {mode} slow x{args.factor} setup {found['setup']:+.3f} ns "
                      f"(at least {args.setup_min:+.3f})")
            ok = found["hold"] >= 0.0
            missed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {mode} {corner} x{args.factor} hold {found['hold']:+.3f} ns (met)")

    print(f"plan goals: {'PASS' if missed == 0 else f'FAIL, {missed} missed'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
