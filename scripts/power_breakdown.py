#!/usr/bin/env python3
"""Power by unit and by group, summed from sign-off's instance power table."""

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK"}
CLOCK_PORTS = ("dsp_clk", "hclk")

UNITS = [
    ("u_ifft_rx", "IFFT receiver"),
    ("u_buffer", "symbol buffers and SRAMs"),
    ("u_engine", "clip engine"),
    ("u_notch", "notches"),
    ("u_interp", "interpolator"),
    ("u_drain", "drain"),
    ("u_regs", "AHB registers"),
    ("u_commit", "commit"),
    ("u_status", "status"),
    ("reset", "reset synchronizers"),
    ("clock", "shared clock tree"),
    ("spare", "spare cells"),
    ("top", "top level"),
]
GROUPS = [
    ("clock_tree", "clock tree buffers and gates"),
    ("flop_internal", "flop internal (clock pin and data)"),
    ("flop_output", "flop output switching"),
    ("combinational", "combinational switching and internal"),
    ("macro", "SRAM macros"),
    ("leakage", "leakage"),
]


class Failed(Exception):
    pass


# NETLIST
# Instances with their master and pin connections, from a flat Verilog netlist.
def read_netlist(path):
    text = Path(path).read_text()
    body = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (master, connections)
    if not instances:
        raise Failed(f"{path}: no instances read")
    return instances


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT"))


def is_sequential(master):
    return "sdfrbpq" in master or "dfrbp" in master


def named_unit(name):
    if name.startswith("spare_i"):
        return "spare"
    if name.startswith(("u_dsp_reset", "u_hclk_reset", "u_reset")):
        return "reset"
    head = name.split(".", 1)[0]
    if "." in name and any(head == unit for unit, _ in UNITS):
        return head
    return None


# UNITS OF UNNAMED CELLS
# A named cell keeps its unit. A clock cell takes the unit of every register it
# clocks, or the shared tree where they differ. Any other cell takes the unit
# of the nearest register or macro that it feeds.
def assign_units(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    unit = {}
    for name in instances:
        found = named_unit(name)
        if found:
            unit[name] = found

    # clock network from the clock ports
    clock_cells = set()
    queue = deque(CLOCK_PORTS)
    seen_nets = set(CLOCK_PORTS)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if is_sequential(master) or master.startswith("RM_"):
                continue
            if "slgcp" in master and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin, out_net in pins.items():
                if is_output(master, out_pin) and out_net not in seen_nets:
                    seen_nets.add(out_net)
                    queue.append(out_net)
    if not clock_cells:
        raise Failed("no clock network found from the clock ports")

    def clock_sinks(name, memo):
        if name in memo:
            return memo[name]
        memo[name] = set()
        result = set()
        master, pins = instances[name]
        for out_pin, out_net in pins.items():
            if not is_output(master, out_pin):
                continue
            for load, pin in loads.get(out_net, []):
                load_master = instances[load][0]
                if load in clock_cells and (pin == "CLK" or "slgcp" not in load_master):
                    result |= clock_sinks(load, memo)
                elif pin in CLOCK_PINS:
                    result.add(unit.get(load, "top"))
        memo[name] = result
        return result

    memo = {}
    for name in clock_cells:
        if name in unit and "slgcp" in instances[name][0]:
            continue
        sinks = clock_sinks(name, memo) - {"spare"}
        unit[name] = sinks.pop() if len(sinks) == 1 else "clock"

    # data cells, nearest register or macro first
    queue = deque(name for name in unit if is_sequential(instances[name][0])
                  or instances[name][0].startswith("RM_") or name not in clock_cells)
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        for pin, net in pins.items():
            if is_output(master, pin) or pin in CLOCK_PINS:
                continue
            driver = drivers.get(net)
            if driver is None or driver in unit or driver in clock_cells:
                continue
            unit[driver] = unit[name]
            queue.append(driver)
    for name in instances:
        unit.setdefault(name, "top")
    return unit, clock_cells


def group_of(name, master, clock_cells):
    if master.startswith("RM_"):
        return "macro"
    if name in clock_cells:
        return "clock_tree"
    if is_sequential(master):
        return "flop"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--report", help="sign-off's report.json, whose power_mw the sum must match")
    parser.add_argument("--out", required=True, help="folder for breakdown.tsv and breakdown.rst")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        unit, clock_cells = assign_units(instances)

        table = defaultdict(float)
        counts = defaultdict(int)
        total = 0.0
        rows = 0
        with open(args.instances) as source:
            header = source.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failed(f"{args.instances}: unexpected header {header}")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Failed(f"{args.instances}:{number}: {len(fields)} fields")
                name, master = fields[0], fields[1]
                internal, switching, leakage, whole = (float(value) for value in fields[2:])
                if abs(internal + switching + leakage - whole) > 1e-9 + 1e-6 * abs(whole):
                    raise Failed(f"{args.instances}:{number}: parts do not add up to the total")
                if name not in instances:
                    raise Failed(f"{args.instances}:{number}: {name} is not in the netlist")
                where = unit[name]
                group = group_of(name, master, clock_cells)
                if group == "flop":
                    table[where, "flop_internal"] += internal
                    table[where, "flop_output"] += switching
                else:
                    table[where, group] += internal + switching
                table[where, "leakage"] += leakage
                counts[where, group] += 1
                total += whole
                rows += 1
        if rows != len(instances):
            raise Failed(f"{rows} rows in the table against {len(instances)} instances in the netlist")
        if args.report:
            figure = json.loads(Path(args.report).read_text())["figures"]["power_mw"]
            if abs(total * 1e3 - figure) > 1e-3 * figure:
                raise Failed(f"the table sums to {total * 1e3:.3f} mW against power_mw {figure:.3f}")
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "breakdown.tsv", "w") as tsv:
        tsv.write("unit\tgroup\tcells\tpower_mw\n")
        for key, _ in UNITS:
            for group, _ in GROUPS:
                cells = counts[key, "flop" if group.startswith("flop") else group]
                tsv.write(f"{key}\t{group}\t{cells if group != 'leakage' else ''}\t{table[key, group] * 1e3:.4f}\n")

    names = [label for _, label in GROUPS]
    width = [max(24, max(len(label) for _, label in UNITS))] + [max(9, len(n)) for n in names] + [9]
    rule = " ".join("=" * w for w in width)
    lines = [rule, " ".join(text.ljust(w) for text, w in zip(["Unit"] + names + ["Total"], width)), rule]
    column = defaultdict(float)
    for key, label in UNITS:
        values = [table[key, group] * 1e3 for group, _ in GROUPS]
        for group, value in zip(GROUPS, values):
            column[group[0]] += value
        cells = [label] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]
        lines.append(" ".join(text.ljust(w) for text, w in zip(cells, width)))
    lines.append(rule)
    sums = [column[group] for group, _ in GROUPS]
    lines.append(" ".join(text.ljust(w) for text, w in zip(["Total"] + [f"{v:.3f}" for v in sums] + [f"{sum(sums):.3f}"], width)))
    lines.append(rule)
    (out / "breakdown.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power breakdown: {rows} instances, {total * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
