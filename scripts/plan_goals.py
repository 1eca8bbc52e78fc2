#!/usr/bin/env python3
"""Release 3.2's placement goals against the mouth report and the fill-margin reports.

Every channel mouth must stay under the limit on each of Metal2 to Metal5 in
the route stage's global route, and at the scaled capacitance setup at the
slow corner must keep the margin and hold must be met at both corners, in
every mode. A goal given with --open GOAL=ROW stands open under that row of
the pending file: its miss is reported as OPEN and does not count, and if it
is met the row must go, so that counts as a miss. Exit 1 on a missed goal, 2
on a report that is missing or unparsed or on an open row that the pending
file lacks.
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
    parser.add_argument("--open", action="append", default=[], metavar="GOAL=ROW",
                        help="goal (mouths, fill_setup, fill_hold) that stands open under ROW of the pending file")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    open_rows = {}
    if args.open:
        if not os.path.isfile(args.pending):
            cannot(f"{args.pending} not found")
        rows = {line.split()[0] for line in open(args.pending) if line.strip()}
        for item in args.open:
            goal, _, row = item.partition("=")
            if goal not in ("mouths", "fill_setup", "fill_hold") or not row:
                cannot(f"--open {item}: not GOAL=ROW with a known goal")
            if row not in rows:
                cannot(f"--open {item}: {args.pending} has no row {row}")
            open_rows[goal] = row
    results = []

    def judge(goal, ok, text):
        results.append((goal, ok, text))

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
            judge("mouths", float(value) < args.mouth_max,
                  f"channel {match.group(1)} mouth {layer} {value}% (under {args.mouth_max:g}%)")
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
                judge("fill_setup", found["setup"] >= args.setup_min,
                      f"{mode} slow x{args.factor} setup {found['setup']:+.3f} ns (at least {args.setup_min:+.3f})")
            judge("fill_hold", found["hold"] >= 0.0, f"{mode} {corner} x{args.factor} hold {found['hold']:+.3f} ns (met)")

    # An open goal that is met everywhere counts as a miss, since its row must go
    missed = 0
    for goal, ok, text in results:
        if goal in open_rows:
            if not ok:
                print(f"OPEN  {text} ({open_rows[goal]} in {args.pending})")
            elif all(other_ok for other_goal, other_ok, _ in results if other_goal == goal):
                print(f"FAIL  {text}, while {goal} stands open as {open_rows[goal]}: remove the row")
                missed += 1
            else:
                print(f"PASS  {text}")
            continue
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        missed += not ok
    print(f"plan goals: {'PASS' if missed == 0 else f'FAIL, {missed} missed'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
