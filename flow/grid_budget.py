#!/usr/bin/env python3
import argparse
import re
import sys

# CHIP GRID ASSUMPTION
# The chip's TopMetal2 straps run east-west over the block, one VDD and one VSS
# strap every TM2_PITCH, the first of each net at TM2_FIRST. The block is fed
# where they cross its TopMetal1 straps of the same net.
TM2_PITCH = 200.0                  # um, per net, unless --pitch is given
TM2_FIRST = {"VDD": 50.0, "VSS": 150.0}

# KIT FIGURES
SUPPLY = 1.2                       # V, typical corner
METAL1_SHEET = 0.135               # ohm per square
TOPMETAL1_SHEET = 0.021
RAIL_WIDTH = 0.44
ROWS_PER_RAIL = 2                  # a rail serves the rows on both sides
ROW_HEIGHT = 3.78
STACK_OHMS = 1.5                   # Via1 to TopVia1 under one strap crossing, estimate
LIMIT = 0.03

# Local power density may reach this multiple of the block's average.
HOT_SPOT = 3.0


def straps(def_file):
    """TopMetal1 stripes of each supply net: (x centre, y low, y high) in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for net in ("VDD", "VSS"):
        start = special.index(f"- {net} ")
        body = special[start:special.index(";", start)]
        spans = set()
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (-?\d+) \)", body):
            x = int(match.group(2)) / units
            low, high = sorted((int(match.group(3)) / units, int(match.group(5)) / units))
            spans.add((x, low, high, int(match.group(1)) / units))
        if not spans:
            sys.exit(f"no TopMetal1 straps on {net} in {def_file}")
        found[net] = sorted(spans)
    return found


def feed_points(found, tm2_pitch):
    points = {}
    for net, spans in found.items():
        points[net] = []
        for x, low, high, _ in spans:
            y = TM2_FIRST[net]
            while y <= high:
                if y >= low:
                    points[net].append((x, y))
                y += tm2_pitch
    return points


def estimate(found, power_mw, free_area_mm2, tm2_pitch):
    density = HOT_SPOT * power_mw * 1e-3 / SUPPLY / (free_area_mm2 * 1e6)   # A per um2
    xs = sorted(s[0] for s in found["VDD"])
    pitch = max(b - a for a, b in zip(xs, xs[1:]))
    width = found["VDD"][0][3]
    rail_current = density * ROWS_PER_RAIL * ROW_HEIGHT                     # A per um of rail
    rail = rail_current * METAL1_SHEET / RAIL_WIDTH * pitch ** 2 / 8
    stack = rail_current * pitch * STACK_OHMS
    strap_current = density * pitch                                          # A per um of strap
    end = max(TM2_FIRST.values())
    strap = strap_current * TOPMETAL1_SHEET / width * max(tm2_pitch ** 2 / 8, end ** 2 / 2)
    return pitch, width, [("Metal1 rail between straps", rail), ("via stack", stack),
                          ("TopMetal1 strap between feeds", strap)]


def main():
    parser = argparse.ArgumentParser(description="Static IR estimate of the core grid and its feed points.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--power-mw", type=float, default=120.0, help="block power at the typical corner")
    parser.add_argument("--free-area-mm2", type=float, default=1.17)
    parser.add_argument("--pitch", type=float, default=TM2_PITCH,
                        help="pitch of the chip's TopMetal2 straps of each net, in um")
    parser.add_argument("--toml", help="write the feed points as a [power] sources table")
    parser.add_argument("--vsrc", help="write the feed points as voltage source files NET.vsrc in this folder")
    args = parser.parse_args()

    found = straps(args.def_file)
    if args.pitch <= 0:
        parser.error("--pitch must be positive")
    pitch, width, parts = estimate(found, args.power_mw, args.free_area_mm2, args.pitch)
    print(f"TopMetal1 straps {width:g} um wide, {pitch:g} um apart per net; "
          f"TopMetal2 assumed every {args.pitch:g} um per net")
    print(f"power {args.power_mw:g} mW over {args.free_area_mm2:g} mm2, hot spots at {HOT_SPOT:g} times the mean")
    total = 0.0
    for name, drop in parts:
        total += drop
        print(f"  {name:32s} {1e3 * drop:7.3f} mV")
    print(f"  {'total per rail':32s} {1e3 * total:7.3f} mV = {100 * total / SUPPLY:.3f}% (limit {100 * LIMIT:g}%)")
    # Taking every term as growing with the square of the pitch gives a safe bound.
    widest = pitch * (LIMIT * SUPPLY / total) ** 0.5
    print(f"  widest strap pitch within the limit about {widest:.0f} um")

    points = feed_points(found, args.pitch)
    for net, spots in points.items():
        print(f"{net}: {len(spots)} feed points")
    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write("[power]\n")
            for net, spots in points.items():
                rows = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in spots)
                handle.write(f"sources.{net} = [{rows}]\n")
    if args.vsrc:
        for net, spots in points.items():
            volts = SUPPLY if net == "VDD" else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as handle:
                for x, y in spots:
                    handle.write(f"{x:.3f}, {y:.3f}, {found[net][0][3]:g}, {volts:g}\n")
    return 0 if total <= LIMIT * SUPPLY else 1


if __name__ == "__main__":
    sys.exit(main())
