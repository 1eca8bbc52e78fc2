#!/usr/bin/env python3
"""Supply feed variants for the static drop.

Sign-off's static drop takes the chip's TopMetal2 straps as feed points on the
block's TopMetal1 straps (power.sources in the sign-off configuration). This
script writes copies of that configuration that differ only in the feed
points, one for each case below, so that the same check judges each feed:

    write   --config signoff/txdfe.toml --def build/flow/6_final.def --out build/feed
    table   --out build/feed

'table' reads the run report of each case (OUT/CASE/report.json) and prints
the drop of each net. It fails on a case with no report or no drop figure.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import grid_budget  # noqa: E402

# Each case: name, description, and either a pitch per net (first strap at the
# grid budget's first rows) or one strap per net at the given height.
CASES = [
    ("pitch200", "every 200 um (sign-off)", {"pitch": 200.0}),
    ("pitch400", "every 400 um", {"pitch": 400.0}),
    ("pitch800", "every 800 um", {"pitch": 800.0}),
    ("pitch1200", "every 1,200 um", {"pitch": 1200.0}),
    ("one_bottom", "one, at y = 50 um (VDD) and 150 um (VSS)", {"at": {"VDD": 50.0, "VSS": 150.0}}),
    ("one_east", "one, across the east arm (y = 900 and 850 um)", {"at": {"VDD": 900.0, "VSS": 850.0}}),
    ("one_top", "one, at the top edge (y = 1,505 and 1,455 um)", {"at": {"VDD": 1505.0, "VSS": 1455.0}}),
]

SOURCE_LINE = re.compile(r"^sources\.(VDD|VSS) = .*$", re.M)


def points(found, case):
    if "pitch" in case:
        return grid_budget.feed_points(found, case["pitch"])
    result = {}
    for net, spans in found.items():
        y = case["at"][net]
        result[net] = [(x, y) for x, low, high, _ in spans if low <= y <= high]
    return result


def write(args):
    text = open(args.config).read()
    if len(SOURCE_LINE.findall(text)) != 2:
        sys.exit(f"{args.config}: expected one sources line for VDD and one for VSS")
    found = grid_budget.straps(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.config))[0]
    for name, _, case in CASES:
        feeds = points(found, case)
        for net, spots in feeds.items():
            if not spots:
                sys.exit(f"{name}: no feed point on {net}")

        def line(match):
            net = match.group(1)
            rows = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in feeds[net])
            return f"sources.{net} = [{rows}]"

        variant = SOURCE_LINE.sub(line, text)
        top = variant.index("\n[")
        if re.search(r"^name = ", variant[:top], re.M):
            sys.exit(f"{args.config}: a top-level name; the variants set their own")
        head = (f"# Written by scripts/feed_variants.py from {args.config}: only the feed points differ "
                f"({name}).\nname = \"{stem}_{name}\"\n")
        path = os.path.join(args.out, f"{stem}_{name}.toml")
        with open(path, "w") as handle:
            handle.write(head + variant)
        print(f"{path}: VDD {len(feeds['VDD'])}, VSS {len(feeds['VSS'])} feed points")
    return 0


def drops(report):
    """The drop of each net in percent of the supply, with its place, from the ir check's items."""
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
        if not match:
            continue
        text = re.match(r"([0-9.]+) % \(at most [0-9.]+\), [0-9.]+ mV at (\S+)", item.get("text", ""))
        if not text:
            sys.exit(f"unparsed ir item: {item}")
        found[match.group(1)] = (float(text.group(1)), text.group(2))
    return found


def table(args):
    failed = False
    print(f"{'case':12s} {'VDD drop':>9s} {'VSS drop':>9s}  verdict  feed")
    for name, text, _ in CASES:
        path = os.path.join(args.out, name, "report.json")
        if not os.path.exists(path):
            print(f"{name:12s} no report at {path}")
            failed = True
            continue
        report = json.load(open(path))
        found = drops(report)
        status = report.get("checks", {}).get("ir", {}).get("status")
        if set(found) != {"VDD", "VSS"} or status is None:
            print(f"{name:12s} no drop figure for both nets, or no ir check, in {path}")
            failed = True
            continue
        print(f"{name:12s} {found['VDD'][0]:8.3f}% {found['VSS'][0]:8.3f}%  {status:7s}  {text}")
        failed |= status != "pass"
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["write", "table"])
    parser.add_argument("--config", default="signoff/txdfe.toml")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    parser.add_argument("--out", default="build/feed")
    args = parser.parse_args()
    return write(args) if args.action == "write" else table(args)


if __name__ == "__main__":
    sys.exit(main())
