#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import re
import sys

NOT_LOGIC = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
ROTATED = {"E", "W", "FE", "FW"}
ISLAND_KEYS = ("index", "region", "x", "y", "cells")
CELL_KEYS = ("name", "kind", "master", "output", "inputs")


def stop(message):
    print(f"spare report: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        macro = pin = None
        for number, line in enumerate(lines, 1):
            fields = line.replace(";", " ").split()
            try:
                if fields[:1] == ["MACRO"]:
                    macro = masters[fields[1]] = {"size": None, "class": [], "pins": {}}
                elif macro is None or not fields:
                    continue
                elif fields[0] == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "CLASS" and pin is None:
                    macro["class"] = fields[1:]
                elif fields[0] == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = None
                elif fields[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = fields[1]
                elif fields[0] == "END" and fields[1:] == [pin]:
                    pin = None
            except (ValueError, IndexError):
                stop(f"{path} line {number} not parsed: {line.strip()}")
        if macro is None:
            stop(f"no MACRO in {path}")
    for name, macro in masters.items():
        if macro["size"] is None or not macro["class"]:
            stop(f"macro {name} has no SIZE or CLASS in the LEF")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        stop(f"{path} has no {name} section")
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        stop(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    """Units, row heights, placed components and the pins of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        stop(f"{path} has no UNITS")
    units = int(units.group(1))
    rows = sorted({int(y) / units for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if not rows:
        stop(f"{path} has no ROW")

    # COMPONENTS
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*$",
                         statement, re.S)
        if not match:
            stop(f"{path}: component not parsed: {' '.join(statement.split())[:120]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

    # NETS
    # Only the connections before the first option are read, and anything in
    # them that is not a plain (instance pin) pair stops the run.
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)) if match else None
        if not match or re.sub(r"\(\s*\S+\s+\S+\s*\)", "", match.group(2)).strip():
            stop(f"{path}: net not parsed: {' '.join(statement.split())[:120]}")
        nets[match.group(1)] = pins
    return rows, components, nets


def nearest(points, targets):
    """Largest distance from a point to its nearest target (Manhattan), with that point's name."""
    targets = sorted(targets)
    xs = [target[0] for target in targets]
    worst = (0.0, None)
    for name, x, y in points:
        best = float("inf")
        start = bisect.bisect_left(xs, x)
        for index in range(start, len(xs)):
            if xs[index] - x >= best:
                break
            best = min(best, xs[index] - x + abs(targets[index][1] - y))
        for index in range(start - 1, -1, -1):
            if x - xs[index] >= best:
                break
            best = min(best, x - xs[index] + abs(targets[index][1] - y))
        if best > worst[0]:
            worst = (best, name)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands of a routed DEF against their plan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares taken by a metal-only change: label, cell, kind, distance, reference")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    rows, components, nets = read_def(args.def_path)
    try:
        plan = json.load(open(args.plan))
        reach = float(plan["reach_um"])
        max_loads = int(plan["max_loads"])
        islands = plan["islands"]
        for island in islands:
            lacking = [key for key in ISLAND_KEYS if key not in island]
            lacking += [key for cell in island.get("cells", []) for key in CELL_KEYS if key not in cell]
            if lacking:
                stop(f"the plan {args.plan} lacks {', '.join(sorted(set(lacking)))} in island {island.get('index')}")
            island["x"], island["y"] = float(island["x"]), float(island["y"])
        planned = {cell["name"]: cell for island in islands for cell in island["cells"]}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        stop(f"cannot read the plan {args.plan}: {error!r}")
    if not islands:
        stop(f"the plan {args.plan} has no islands")

    # MASTERS AND PINS
    tie_masters = {cell["net"]: cell["master"] for cell in planned.values() if "net" in cell}
    for cell in planned.values():
        for net in cell["inputs"].values():
            if net not in tie_masters:
                stop(f"the plan ties {cell['name']} to {net}, which no tie cell of the plan drives")
    for name, (master, *_) in components.items():
        if master not in masters:
            stop(f"unknown master {master} of {name}")
    for cell in planned.values():
        pins = masters.get(cell["master"], {"pins": {}})["pins"]
        for pin in [*cell["inputs"], cell["output"]]:
            if pin not in pins:
                stop(f"the plan gives {cell['name']} pin {pin}, which {cell['master']} lacks")
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and (instance not in components or pin not in masters[components[instance][0]]["pins"]):
                stop(f"net {net} connects {instance}/{pin}, which the layout does not have")

    # SPARES IN USE
    used = {}
    if args.used:
        try:
            for line in open(args.used):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) < 5:
                    stop(f"unparsed line in {args.used}: {line.strip()}")
                label, name, kind, distance = fields[:4]
                used[name] = (label, kind, float(distance), " ".join(fields[4:]))
        except (OSError, ValueError) as error:
            stop(f"cannot read {args.used}: {error!r}")
        if not used:
            stop(f"{args.used} names no spare")
        for name, (label, kind, _, _) in used.items():
            if name not in planned or planned[name]["kind"] != kind:
                stop(f"{args.used} names {name} as a spare {kind}, which the plan lacks")

    faults = []
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if (instance, pin) in pin_net and instance.startswith("spare_"):
                faults.append(f"pin on two nets {instance}/{pin}: {pin_net[instance, pin]} and {net}")
            pin_net[instance, pin] = net

    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x + width / 2, y + height / 2

    def is_driver(instance, pin):
        return instance == "PIN" or masters[components[instance][0]]["pins"][pin] in ("OUTPUT", "INOUT")

    def tie_fault(net, prefix):
        """What is wrong with a tie net of one island, or None."""
        pins = nets[net]
        drivers = [(instance, pin) for instance, pin in pins if is_driver(instance, pin)]
        if len(drivers) != 1:
            named = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            return f"net {net} driven by {named}"
        instance, pin = drivers[0]
        master = components[instance][0] if instance != "PIN" else "a port"
        if master != tie_masters[net] or not instance.startswith(prefix):
            return f"net {net} driven by {instance}/{pin} ({master})"
        if len(pins) - 1 > max_loads:
            return f"net {net} has {len(pins) - 1} loads"
        return None

    # ISLANDS
    row_index = {y: index for index, y in enumerate(rows)}
    tie_verdict = {}
    centres = []
    spares = collections.defaultdict(list)
    table = []
    for island in islands:
        tag = f"i{island['index']:02d}"
        prefix = f"spare_{tag}_"
        present = [cell for cell in island["cells"] if cell["name"] in components]
        if not present:
            faults.append(f"missing island {tag}")
            table.append((island, None, [], []))
            continue
        cells = []
        island_rows = set()
        for cell in island["cells"]:
            name = cell["name"]
            if name not in components:
                faults.append(f"missing cell {name}")
                continue
            master, x, y, _ = components[name]
            if master != cell["master"]:
                faults.append(f"wrong master {name}: {master}, planned {cell['master']}")
            if y in row_index:
                island_rows.add(row_index[y])
            else:
                faults.append(f"cell off the rows {name} at ({x:.2f}, {y:.2f})")
            cells.append((cell["kind"], name, x, y))
            if name in used:
                # A spare in use drives logic, and its inputs may leave their ties.
                net = pin_net.get((name, cell["output"]))
                if not [instance for instance, _ in nets.get(net, []) if instance != name]:
                    faults.append(f"spare in use without a load {name}/{cell['output']}")
                continue
            spares[cell["kind"]].append((*centre(name), name))

            # Inputs on their tie nets
            for pin, net in cell["inputs"].items():
                found = pin_net.get((name, pin))
                if found is None:
                    faults.append(f"untied input {name}/{pin}: on no net, planned {net}")
                elif found != net:
                    faults.append(f"untied input {name}/{pin}: on net {found}, planned {net}")
                else:
                    if net not in tie_verdict:
                        tie_verdict[net] = tie_fault(net, prefix)
                    if tie_verdict[net]:
                        faults.append(f"untied input {name}/{pin}: {tie_verdict[net]}")

            # Outputs left open
            if cell["kind"] not in ("tielo", "tiehi"):
                net = pin_net.get((name, cell["output"]))
                others = [f"{instance}/{pin}" for instance, pin in nets.get(net, []) if instance != name]
                if others:
                    more = " ..." if len(others) > 4 else ""
                    faults.append(f"output with a load {name}/{cell['output']} -> {net}: {', '.join(others[:4])}{more}")

        points = [centre(name) for _, name, _, _ in cells]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres.append((*middle, tag))
        table.append((island, middle, sorted(island_rows), cells))
    for name in components:
        if name.startswith("spare_") and name not in planned:
            faults.append(f"unplanned cell {name}")

    # DISTANCES FROM THE LOGIC CELLS
    logic = []
    for name, (master, *_) in components.items():
        kind = masters[master]["class"]
        if kind[0] == "CORE" and not NOT_LOGIC & set(kind[1:]) and not name.startswith("spare_"):
            logic.append((name, *centre(name)))
    if not logic:
        stop(f"{args.def_path} has no logic cells")
    distances = [("island centre", *nearest(logic, centres))] if centres else []
    for kind in sorted(spares):
        distances.append((f"spare {kind}", *nearest(logic, spares[kind])))
    if not centres or distances[0][1] > reach:
        figure = f"{distances[0][1]:.1f} um ({distances[0][2]})" if centres else "no island"
        faults.append(f"logic cell beyond reach: nearest island centre {figure}, limit {reach:.0f} um")

    # REPORT
    lines = [f"Spare cells of {args.def_path}", "", "Islands", "",
             f"{'island':6s} {'region':14s} {'grid point (um)':>18s} {'centre (um)':>18s} {'shift':>6s} {'rows':>9s} {'cells':>5s}"]
    summary = []
    for island, middle, island_rows, cells in table:
        tag = f"i{island['index']:02d}"
        grid = f"{island['x']:8.2f} {island['y']:8.2f}"
        if middle is None:
            line = f"{tag:6s} {island['region']:14s} {grid:>18s} {'missing':>18s}"
        else:
            shift = abs(middle[0] - island["x"]) + abs(middle[1] - island["y"])
            span = f"{island_rows[0]}-{island_rows[-1]}" if island_rows else "none"
            line = (f"{tag:6s} {island['region']:14s} {grid:>18s} {middle[0]:8.2f} {middle[1]:8.2f}"
                    f" {shift:6.1f} {span:>9s} {len(cells):5d}")
        lines.append(line)
        summary.append(line)
    lines += ["", "Cell origins by kind (um)", ""]
    for island, _, _, cells in table:
        by_kind = collections.defaultdict(list)
        for kind, name, x, y in cells:
            by_kind[kind].append(f"({x:.2f}, {y:.2f})")
        for kind, places in by_kind.items():
            lines.append(f"i{island['index']:02d} {kind:6s} {' '.join(places)}")
    if used:
        lines += ["", "Spares in use", "", f"{'label':12s} {'cell':20s} {'kind':6s} {'distance':>9s}  from, inputs"]
        for name, (label, kind, distance, reference) in sorted(used.items(), key=lambda item: item[1][0]):
            inputs = ", ".join(f"{pin} {pin_net.get((name, pin), 'open')}" for pin in planned[name]["inputs"])
            lines.append(f"{label:12s} {name:20s} {kind:6s} {distance:6.1f} um  {reference}; {inputs}")
            print(f"spare in use: {label} {name}, {distance:.1f} um from {reference}")
    lines += ["", f"Largest distance from a logic cell ({len(logic)} cells) to the nearest free", ""]
    for what, distance, name in distances:
        lines.append(f"{what:14s} {distance:8.1f} um  {name}")
    lines += ["", f"Faults: {len(faults)}"] + ([""] + faults if faults else [])
    if faults:
        verdict = f"spare report: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}"
    else:
        verdict = (f"spare report: PASS, {len(islands)} islands, {len(planned)} cells, largest distance to an "
                   f"island centre {distances[0][1]:.1f} um (limit {reach:.0f})")
    lines += ["", verdict]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    print("\n".join(summary))
    for what, distance, name in distances:
        print(f"largest distance to the nearest {what}: {distance:.1f} um ({name})")
    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more in {args.out}")
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
