#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify",
    "initial", "always", "generate", "endgenerate", "genvar", "integer", "function", "endfunction",
    "task", "endtask", "timescale", "primitive", "endprimitive",
}


class Unreadable(Exception):
    pass


# NETLIST READERS

def verilog_instances(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise Unreadable("no module found")
    defined = {name for name, _ in modules}
    masters = Counter()
    for _, body in modules:
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if not match or match.group(1) in KEYWORDS:
                continue
            if match.group(1) not in defined:
                masters[match.group(1)] += 1
    return masters


def def_instances(path):
    masters = Counter()
    inside = False
    declared = None
    found = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside, found = True, True
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            masters[words[2]] += 1
    if not found:
        raise Unreadable("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    return masters


def read_kinds(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    if not rows:
        raise SystemExit(f"{path}: no cells")
    return {row[0]: row[1] for row in rows}


def read_list(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"{path}: empty list")
    return set(names)


# REPORT

def main():
    parser = argparse.ArgumentParser(
        description="Count instances outside the approved cell list in netlists and DEF files.")
    parser.add_argument("--approved", required=True, help="approved cell list, one name a line")
    parser.add_argument("--macro", action="append", default=[], help="a macro master allowed beside the cells")
    parser.add_argument("--kinds", help="cells.tsv of the approved list, to count buffers, ties and logic cells")
    parser.add_argument("--report", help="write the table here as well")
    parser.add_argument("stages", nargs="+", metavar="STAGE=FILE", help="a .v or .def file for each stage")
    args = parser.parse_args()

    approved = read_list(args.approved)
    allowed = approved | set(args.macro)
    kinds = read_kinds(args.kinds) if args.kinds else {}
    width = max([12] + [len(entry.partition("=")[0]) for entry in args.stages])
    lines = [f"{'stage':{width}s} {'cells':>9s} {'macros':>6s} {'buffers':>7s} {'ties':>5s} {'logic':>7s} {'non-approved':>12s}  file"]
    details = []
    failed = False
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"{entry}: give STAGE=FILE")
        try:
            if not Path(path).is_file():
                raise Unreadable("missing")
            masters = def_instances(path) if path.endswith(".def") else verilog_instances(path)
            if not masters:
                raise Unreadable("no instances")
        except Unreadable as error:
            lines.append(f"{stage:{width}s} {'-':>9s} {'-':>6s} {'-':>7s} {'-':>5s} {'-':>7s} {'unread':>12s}  {path} ({error})")
            failed = True
            continue
        outside = {master: count for master, count in masters.items() if master not in allowed}
        macros = sum(count for master, count in masters.items() if master in args.macro)
        total = sum(masters.values()) - macros
        # Cells leave out the macros, and logic cells also buffers (delay cells too), ties and physical cells
        counted = Counter()
        for master, count in masters.items():
            counted[kinds.get(master, "macro" if master in args.macro else "unknown")] += count
        buffers = counted["buffer"] + counted["delay"]
        ties = counted["tie"]
        logic = total - buffers - ties - counted["filler"] - counted["decap"] - counted["antenna"]
        figures = f"{buffers:7d} {ties:5d} {logic:7d}" if kinds else f"{'-':>7s} {'-':>5s} {'-':>7s}"
        lines.append(f"{stage:{width}s} {total:9d} {macros:6d} {figures} {sum(outside.values()):12d}  {path}")
        for master, count in sorted(outside.items()):
            details.append(f"  {stage}: {count} x {master}")
        failed = failed or bool(outside)

    text = "\n".join(lines + details) + "\n"
    text += "FAIL: instances outside the approved list or unread files\n" if failed else "PASS: no instance outside the approved list\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
