#!/usr/bin/env python3

import argparse
import itertools
import re
import sys
from pathlib import Path


# LIBERTY READER

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.!\-+*^&|\'\[\]$]+|[(){};,:]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_quotes(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}") and not (
                    position + 1 < len(tokens) and tokens[position + 1] in (":", "(") and value):
                value.append(strip_quotes(tokens[position]))
                position += 1
            stack[-1].attrs[token] = " ".join(value)
            continue
        if following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(strip_quotes(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs[token] = ", ".join(args)
            continue
        raise SystemExit(f"{path}: can't read the Liberty near token {position} ({token!r})")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces in the Liberty")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# LEF READER

def parse_lef(path):
    macros = {}
    name = None
    definitions = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            definitions = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            definitions = False
        elif definitions:
            continue
        elif words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "width": 0.0, "height": 0.0}
        elif name and words[0] == "CLASS" and not macros[name]["class"]:
            macros[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE":
            macros[name]["width"] = float(words[1])
            macros[name]["height"] = float(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not macros:
        raise SystemExit(f"{path}: no MACRO found")
    return macros


# BOOLEAN FUNCTIONS

def evaluate(function, values):
    """Evaluate a Liberty function string for a dict of pin values."""
    expression = function.replace("'", "")
    expression = re.sub(r"\s+", " ", expression)
    python = []
    for token in re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()]| ", expression):
        if token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "!":
            python.append(" not ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("True" if token == "1" else "False")
        elif token == " ":
            continue
        else:
            python.append(f"values[{token!r}]")
    return bool(eval("".join(python), {}, {"values": values}))


def truth_table(function, inputs):
    return tuple(evaluate(function, dict(zip(inputs, bits)))
                 for bits in itertools.product((False, True), repeat=len(inputs)))


def is_mux4(function, inputs):
    if len(inputs) != 6:
        return False
    table = truth_table(function, inputs)
    for selects in itertools.permutations(inputs, 2):
        data = [pin for pin in inputs if pin not in selects]
        for order in itertools.permutations(data):
            matched = True
            for index, bits in enumerate(itertools.product((False, True), repeat=6)):
                values = dict(zip(inputs, bits))
                chosen = order[values[selects[0]] + 2 * values[selects[1]]]
                if table[index] != values[chosen]:
                    matched = False
                    break
            if matched:
                return True
    return False


def wide_gate(function, inputs):
    """'and', 'nand', 'or' or 'nor' for a gate of every input, else ''."""
    table = truth_table(function, inputs)
    rows = list(itertools.product((False, True), repeat=len(inputs)))
    for name, rule in (("and", all), ("or", any)):
        if all(table[i] == rule(row) for i, row in enumerate(rows)):
            return name
        if all(table[i] != rule(row) for i, row in enumerate(rows)):
            return "n" + name
    return ""


# CELL CLASSIFICATION

def table_mean(group):
    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", group.attrs.get("values", ""))]
    return sum(numbers) / len(numbers) if numbers else 0.0


def first_entry(group):
    numbers = re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", group.attrs.get("values", ""))
    return float(numbers[0]) if numbers else 0.0


def describe(cell, lef):
    """Return kind, data-pin function class and delay of one Liberty cell."""
    name = cell.args[0]
    pins = cell.children("pin")
    inputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attrs.get("direction") == "output"]
    lef_class = lef.get(name, {}).get("class", "")
    info = {"inputs": inputs, "delay": 0.0, "function": ""}

    if cell.attrs.get("clock_gating_integrated_cell"):
        return "clock_gate", info
    if cell.children("latch"):
        return "latch", info
    if cell.children("ff"):
        scan = any(pin.attrs.get("signal_type") in ("test_scan_enable", "test_scan_in")
                   for test in cell.children("test_cell") for pin in test.children("pin"))
        scan = scan or {"SCE", "SCD"} <= set(inputs)
        return ("scan_flop" if scan else "flop"), info
    if cell.attrs.get("is_filler_cell") == "true" or (lef_class == "CORE SPACER" and not cell.attrs.get("is_decap_cell")):
        return "filler", info
    if cell.attrs.get("is_decap_cell") == "true":
        return "decap", info
    if lef_class == "CORE ANTENNACELL":
        return "antenna", info
    if len(outputs) != 1:
        return "other", info

    output = outputs[0]
    function = output.attrs.get("function", "")
    info["function"] = function
    three_state = output.attrs.get("three_state", "")
    data = [pin for pin in inputs if pin not in re.findall(r"[A-Za-z_][A-Za-z_0-9]*", three_state)]
    if function in ("0", "1") and not inputs:
        return "tie", info
    if not function:
        return "other", info
    if len(data) == 1:
        table = truth_table(function, data)
        delays = [table_mean(group) for timing in output.children("timing")
                  for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
        light = [first_entry(group) for timing in output.children("timing")
                 for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
        info["delay"] = sum(delays) / len(delays) if delays else 0.0
        info["light_delay"] = sum(light) / len(light) if light else 0.0
        prefix = "tristate_" if three_state else ""
        if table == (False, True):
            return prefix + "buffer", info
        if table == (True, False):
            return prefix + "inverter", info
    if not three_state and is_mux4(function, inputs):
        return "mux4", info
    if not three_state and len(inputs) == 4:
        gate = wide_gate(function, inputs)
        if gate:
            return gate + "4", info
    return "logic", info


def drive_of(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def classify(library, lef):
    cells = {}
    for cell in library.children("cell"):
        name = cell.args[0]
        kind, info = describe(cell, lef)
        cells[name] = {
            "kind": kind,
            "family": re.sub(r"_\d+$", "", name),
            "drive": drive_of(name),
            "width": lef.get(name, {}).get("width", 0.0),
            "verdict": "approved",
            "rule": "",
            **info,
        }
    # A family is the name less its drive suffix. The footprints are not used
    # because the library copies in the kit and in the flow's platform differ in them.
    kinds = {}
    for name, cell in cells.items():
        kinds.setdefault(cell["family"], set()).add(cell["kind"])
    for family, found in kinds.items():
        if len(found) > 1:
            raise SystemExit(f"family {family} mixes kinds {sorted(found)}")
    for name in lef:
        if name not in cells:
            raise SystemExit(f"{name}: in the LEF but not in the Liberty")
    for name in cells:
        if name not in lef:
            raise SystemExit(f"{name}: in the Liberty but not in the LEF")

    # A delay cell is a plain buffer whose delay at the sharpest input and the
    # lightest load is over twice the fastest buffer's.
    buffers = [cell for cell in cells.values() if cell["kind"] == "buffer"]
    if not buffers:
        raise SystemExit("no buffer found in the Liberty")
    fastest = min(cell["light_delay"] for cell in buffers)
    for cell in buffers:
        if cell["light_delay"] > 2.0 * fastest:
            cell["kind"] = "delay"
    return cells


# DROP RULES

def drop(cells, names, rule):
    for name in names:
        cells[name]["verdict"] = "dropped"
        cells[name]["rule"] = rule


def families(cells, kinds):
    grouped = {}
    for name, cell in cells.items():
        if cell["kind"] in kinds:
            grouped.setdefault(cell["family"], []).append(name)
    return grouped


def by_drive(names, cells):
    return sorted(names, key=lambda name: (cells[name]["drive"], cells[name]["width"]))


def apply_rules(cells):
    drop(cells, [name for name, cell in cells.items() if cell["kind"] == "latch"],
         "stand-alone latch")
    drop(cells, [name for name, cell in cells.items() if cell["kind"] == "mux4"],
         "four-input multiplexer")

    for family, names in families(cells, {"nand4", "nor4", "and4", "or4"}).items():
        drop(cells, by_drive(names, cells)[:1], f"smallest drive of {family}")

    # Tri-state buffers and inverters lose their largest drive too, as families
    # of their own. Clock buffers and inverters would do the same; this kit has
    # none apart from the plain ones.
    for family, names in families(cells, {"buffer", "inverter", "tristate_buffer", "tristate_inverter"}).items():
        if len(names) > 1:
            drop(cells, by_drive(names, cells)[-1:], f"largest drive of {family}")

    delays = [name for name, cell in cells.items() if cell["kind"] == "delay"]
    if delays:
        shortest = min(delays, key=lambda name: cells[name]["delay"])
        drop(cells, [shortest], "shortest delay cell")

    kept = {"clock_gate", "scan_flop", "tie", "filler", "decap", "antenna"}
    for name, cell in cells.items():
        if cell["kind"] in kept and cell["verdict"] != "approved":
            raise SystemExit(f"{name}: a {cell['kind']} must stay approved")
    for kind in kept:
        if not any(cell["kind"] == kind for cell in cells.values()):
            raise SystemExit(f"no cell of kind {kind} found: the views changed")


# OUTPUT

def write(cells, folder):
    folder.mkdir(parents=True, exist_ok=True)
    approved = sorted(name for name, cell in cells.items() if cell["verdict"] == "approved")
    dropped = sorted(name for name, cell in cells.items() if cell["verdict"] == "dropped")
    (folder / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (folder / "dont_use.txt").write_text("".join(f"{name}\n" for name in dropped))
    rows = ["cell\tkind\tfamily\tdrive\tdelay_ns\tverdict\trule"]
    for name in sorted(cells):
        cell = cells[name]
        rows.append(f"{name}\t{cell['kind']}\t{cell['family']}\t{cell['drive']}\t"
                    f"{cell['delay']:.4f}\t{cell['verdict']}\t{cell['rule']}")
    (folder / "cells.tsv").write_text("\n".join(rows) + "\n")
    return approved, dropped


def write_stubs(library, path):
    modules = []
    for cell in library.children("cell"):
        pins = [(pin.attrs.get("direction"), pin.args[0]) for pin in cell.children("pin")
                if pin.attrs.get("direction") in ("input", "output")]
        ports = ", ".join(f"{direction} {name}" for direction, name in pins)
        modules.append(f"module {cell.args[0]} ({ports});\nendmodule\n")
    Path(path).write_text("\n".join(modules))


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list from the Liberty and LEF.")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the core cells")
    parser.add_argument("--lef", required=True, help="LEF of the core cells")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--stubs", help="also write port-only Verilog modules of every cell here")
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    lef = parse_lef(args.lef)
    cells = classify(library, lef)
    apply_rules(cells)
    approved, dropped = write(cells, args.out)
    if args.stubs:
        write_stubs(library, args.stubs)

    for name in dropped:
        print(f"dropped {name:28s} {cells[name]['rule']}")
    print(f"{len(cells)} cells, {len(approved)} approved, {len(dropped)} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
