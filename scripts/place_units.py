#!/usr/bin/env python3
"""Where each unit's cells stand on a placed or routed layout.

Synthesis flattens the design, so only registers, macros and a few named
cells keep their unit's name. A cell without a name belongs to the units
whose registers or macros its output reaches through logic alone (scan and
clock pins aside); a cell that reaches one unit is that unit's, one that
reaches several is shared between them.

The report gives, for each unit, its cell area in each region of the
floorplan (the two SRAM channels, their 40 um mouths, the central column
between the channels' open ends, and the rest), the centroid of its cells,
the units that the cells of one unit inside a channel connect to, a density
map of logic area around each mouth, and the place of named cells.
"""
import argparse
import collections
import json
import re
import sys

MOUTH = 40.0                      # um from a channel's open end, as the flow's mouth report
NOT_FOLLOWED = {"SCD", "SCE", "SE", "CLK", "GATE", "RESET_B"}
FLOP = re.compile(r"^sg13g2_(s?df|dll|dlh|sdl)")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|tap)")
BIN = 20.0


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        sys.exit("place units: no MACRO in the LEF files")
    return cells


def read_def(path, cells):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not comps or not nets:
        sys.exit(f"place units: {path} lacks UNITS, COMPONENTS or NETS")
    dbu = int(units.group(1))
    components = {}
    for statement in comps.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            if statement.strip():
                sys.exit(f"place units: unplaced or unparsed component: {statement.strip()[:80]}")
            continue
        name, master = match.group(1), match.group(2)
        if master not in cells:
            sys.exit(f"place units: master {master} of {name} is in no LEF given")
        width, height = cells[master]["size"]
        if match.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        components[name] = {"master": master, "x": x + width / 2, "y": y + height / 2, "area": width * height}
    connections = {}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            body = statement[head.end():].split("+", 1)[0]
            connections[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return components, connections


def unit_of(name):
    """A named instance's unit: a buffer's SRAM wrapper or port, else the top-level instance."""
    name = unescape(name)
    match = re.match(r"(u_buffer\.u_(?:sram|port)_\d)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"(u_\w+?)\.", name)
    return match.group(1) if match else None


def attribute(components, connections, cells):
    """Unit of every cell: its name's, or the units that its output reaches through unnamed logic."""
    sinks = collections.defaultdict(list)      # instance -> instances its outputs drive
    for pins in connections.values():
        drivers = [inst for inst, pin in pins
                   if inst in components and cells[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"]
        loads = [inst for inst, pin in pins
                 if inst in components and pin not in NOT_FOLLOWED
                 and cells[components[inst]["master"]]["pins"].get(pin) == "INPUT"]
        for driver in drivers:
            sinks[driver].extend(loads)
    named = {}
    for name, comp in components.items():
        unit = unit_of(name)
        if unit and (FLOP.match(comp["master"]) or not comp["master"].startswith("sg13g2_") or "." in name):
            named[name] = unit
    reach = {}
    sys.setrecursionlimit(100000)

    def reached(name, trail):
        if name in named:
            return frozenset([named[name]])
        if name in reach:
            return reach[name]
        if name in trail or FLOP.match(components[name]["master"]):
            return frozenset()
        trail.add(name)
        found = set()
        for sink in sinks.get(name, []):
            found |= reached(sink, trail)
        trail.discard(name)
        reach[name] = frozenset(found)
        return reach[name]

    owner = {}
    for name, comp in components.items():
        if NOT_COUNTED.match(comp["master"]):
            continue
        if name in named:
            owner[name] = named[name]
            continue
        units = set()
        for sink in sinks.get(name, []):
            units |= reached(sink, set())
        if not units:
            owner[name] = "(none)"
        elif len(units) == 1:
            owner[name] = next(iter(units))
        else:
            owner[name] = "shared: " + " + ".join(sorted(units))
    return owner


def regions(floorplan):
    """Named boxes, first match wins: the mouths, the channels, the central column, the rest."""
    boxes = []
    names = floorplan.get("channel_names") or range(len(floorplan["channel_boxes"]))
    mouths = []
    for name, (x0, y0, x1, y1) in zip(names, floorplan["channel_boxes"]):
        mouth = (x1 - MOUTH, y0, x1, y1) if x0 < 1.0 else (x0, y0, x0 + MOUTH, y1)
        mouths.append((f"ch{name} mouth", mouth))
        boxes.append((f"ch{name} rest", (x0, y0, x1, y1)))
    west_end = min(box[2] for _, box in boxes if box[0] < 1.0) if any(box[0] < 1.0 for _, box in boxes) else 0.0
    east_start = max(box[0] for _, box in boxes if box[0] >= 1.0) if any(box[0] >= 1.0 for _, box in boxes) else 1e9
    die = floorplan["die"]
    central = ("central", (west_end, die[1], east_start, die[3]))
    return mouths + boxes + [central]


def region_of(x, y, boxes):
    for name, (x0, y0, x1, y1) in boxes:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the same build")
    parser.add_argument("--label", default="", help="name of the layout in the report")
    parser.add_argument("--unit", action="append", default=[],
                        help="unit whose cells in each channel are followed to the units they connect to")
    parser.add_argument("--cells", nargs="*", default=[], help="regular expressions of cell names to place")
    parser.add_argument("--map", type=float, default=100.0, help="half width of the density map at each mouth, um")
    parser.add_argument("--tsv", help="write every cell's unit and place to this file")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    floorplan = json.load(open(args.floorplan))
    components, connections = read_def(args.def_file, cells)
    owner = attribute(components, connections, cells)
    boxes = regions(floorplan)
    names = [name for name, _ in boxes] + ["rest"]
    label = f" ({args.label})" if args.label else ""

    # UNITS BY REGION
    area = collections.defaultdict(collections.Counter)
    count = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, unit in owner.items():
        comp = components[name]
        if not comp["master"].startswith("sg13g2_"):
            continue
        key = unit if not unit.startswith("shared") else "shared"
        area[key][region_of(comp["x"], comp["y"], boxes)] += comp["area"]
        count[key] += 1
        sums[key][0] += comp["area"] * comp["x"]
        sums[key][1] += comp["area"] * comp["y"]
        sums[key][2] += comp["area"]
    print(f"cell area by unit and region{label}, um2 (cells of each unit, centroid in um)")
    print(f"  {'unit':22s}{'cells':>7s}" + "".join(f"{name:>11s}" for name in names) + "   centroid")
    for unit in sorted(area, key=lambda key: -sums[key][2]):
        total = sums[unit][2]
        print(f"  {unit:22s}{count[unit]:7d}" + "".join(f"{area[unit][name]:11.0f}" for name in names)
              + f"   ({sums[unit][0] / total:.0f}, {sums[unit][1] / total:.0f})")
    shared = collections.Counter(unit for unit in owner.values() if unit.startswith("shared"))
    print("  largest shared groups: " + ", ".join(f"{unit[8:]} {n}" for unit, n in shared.most_common(6)))

    # WHAT HOLDS A UNIT IN A CHANNEL
    by_instance = collections.defaultdict(list)
    for net, pins in connections.items():
        for inst, _ in pins:
            by_instance[inst].append(net)
    for unit in args.unit:
        for region in [name for name in names if name.startswith("ch")]:
            members = [name for name, owned in owner.items() if owned == unit
                       and region_of(components[name]["x"], components[name]["y"], boxes) == region]
            if not members:
                continue
            links = collections.Counter()
            for name in members:
                for net in by_instance[name]:
                    others = {owner.get(inst, "port" if inst == "PIN" else "(other)")
                              for inst, _ in connections[net] if inst != name}
                    for other in others - {unit}:
                        links[other] += 1
            print(f"{unit}'s {len(members)} cells in {region}{label}: connections to other units' cells by unit")
            print("  " + ", ".join(f"{other} {n}" for other, n in links.most_common(8)))

    # DENSITY AT THE MOUTHS
    for name, (x0, y0, x1, y1) in boxes:
        if not name.endswith("mouth"):
            continue
        west = x0 < 1.0 or x1 < floorplan["die"][2] / 2
        cx = x1 if x0 < 1.0 else x0
        cy = (y0 + y1) / 2
        gx0 = cx - args.map
        gy0 = max(floorplan["die"][1], cy - args.map)
        columns = int(2 * args.map / BIN)
        rows = int(2 * args.map / BIN)
        grid = collections.Counter()
        for comp in components.values():
            if NOT_COUNTED.match(comp["master"]) or not comp["master"].startswith("sg13g2_"):
                continue
            col, row = int((comp["x"] - gx0) // BIN), int((comp["y"] - gy0) // BIN)
            if 0 <= col < columns and 0 <= row < rows:
                grid[(col, row)] += comp["area"]
        print(f"{name}{label}: logic area in {BIN:.0f} um bins, percent, x {gx0:.0f} to {gx0 + columns * BIN:.0f}, "
              f"rows from the top (y {gy0 + rows * BIN:.0f}) down; | marks the channel's open end")
        for row in reversed(range(rows)):
            line = ""
            for col in range(columns):
                if abs(gx0 + col * BIN - cx) < 1e-6 or (col == 0 and west is None):
                    line += " |"
                line += f"{min(99, round(100 * grid[(col, row)] / BIN / BIN)):4d}"
            print(f"  y {gy0 + row * BIN:6.0f} {line}")

    # NAMED CELLS
    for pattern in args.cells:
        regex = re.compile(pattern)
        for name in sorted(components):
            if regex.search(unescape(name)):
                comp = components[name]
                print(f"cell {unescape(name)} {comp['master']} at ({comp['x']:.1f}, {comp['y']:.1f}) "
                      f"{region_of(comp['x'], comp['y'], boxes)}, unit {owner.get(name, '-')}{label}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("cell\tmaster\tx\ty\tunit\n")
            for name in sorted(owner):
                comp = components[name]
                out.write(f"{unescape(name)}\t{comp['master']}\t{comp['x']:.2f}\t{comp['y']:.2f}\t{owner[name]}\n")


if __name__ == "__main__":
    main()
