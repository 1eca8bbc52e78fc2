#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ["sdc", "setup", "macros", "supplies"]


def sections(text):
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^== SECTION {name}\n(.*?)^== END {name}$", text, flags=re.S | re.M)
        if match:
            found[name] = match.group(1)
    return found


def setup_faults(body, asynchronous):
    faults = []
    lines = body.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"Warning: There (?:is|are) (\d+) (.*?)\.?$", line)
        index += 1
        if not match:
            if line.strip():
                faults.append(f"setup: unparsed line: {line.strip()}")
            continue
        count, what = int(match.group(1)), match.group(2)
        names = []
        while index < len(lines) and lines[index].startswith("  "):
            names.append(lines[index].strip())
            index += 1
        if "missing set_input_delay" in what:
            names = [name for name in names if not any(re.fullmatch(pattern, name) for pattern in asynchronous)]
            if names:
                faults.append(f"setup: inputs without delay or bound: {' '.join(names)}")
            continue
        faults.append(f"setup: {count} {what}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judge the report of check_layout.tcl.")
    parser.add_argument("report")
    parser.add_argument("--macros", type=int, required=True, help="number of macros expected")
    parser.add_argument("--asynchronous", action="append", default=[],
                        help="an input that carries a delay bound instead of an input delay (* is a wildcard)")
    args = parser.parse_args()
    asynchronous = [re.escape(pattern).replace(r"\*", ".*") for pattern in args.asynchronous]

    text = Path(args.report).read_text()
    found = sections(text)
    faults = [f"section {name} missing" for name in SECTIONS if name not in found]

    for line in found.get("sdc", "").splitlines():
        if re.search(r"not found|does nothing|\[ERROR", line):
            faults.append(f"sdc: {line.strip()}")
    if re.search(r"^\[ERROR|^Error", text, flags=re.M):
        faults.append("the run reported an error")

    if "setup" in found:
        faults += setup_faults(found["setup"], asynchronous)

    if "macros" in found:
        body = found["macros"]
        faults += [f"macros: {line}" for line in body.splitlines() if " illegal: " in line]
        count = re.search(r"^macros (\d+)$", body, flags=re.M)
        if not count or int(count.group(1)) != args.macros:
            faults.append(f"macros: expected {args.macros}, found {count.group(1) if count else 'no count'}")

    if "supplies" in found:
        body = found["supplies"]
        count = re.search(r"^unconnected supply pins (\d+)$", body, flags=re.M)
        if not count:
            faults.append("supplies: no count")
        elif int(count.group(1)):
            faults.append(f"supplies: {count.group(1)} unconnected supply pins")
        for net, wires in re.findall(r"^supply net (\S+) wires (\d+)$", body, flags=re.M):
            if not int(wires):
                faults.append(f"supplies: {net} has no grid")
        if not re.search(r"^supply net ", body, flags=re.M):
            faults.append("supplies: no supply net")

    for fault in faults:
        print(f"FAIL {fault}")
    print("layout check: " + ("FAIL" if faults else "PASS") + f" ({args.report})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
