#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a placed DEF and its constraints.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro", required=True, help="master name of the macros")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Macro overlap: the second macro by name is moved onto the first
    text = Path(args.def_file).read_text()
    pattern = re.compile(rf"^(\s*- (\S+) {re.escape(args.macro)} \+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) (-?\d+) \)", re.M)
    macros = sorted(pattern.finditer(text), key=lambda match: match.group(2))
    if len(macros) < 2:
        raise SystemExit(f"{args.def_file}: fewer than two {args.macro}")
    first, second = macros[0], macros[1]
    moved = f"{second.group(1)}( {first.group(3)} {first.group(4)} )"
    text = text[:second.start()] + moved + text[second.end():]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "bad.def").write_text(text)

    # Constraint on a port that does not exist
    sdc = Path(args.sdc).read_text()
    (args.out / "bad.sdc").write_text(sdc + "\nset_false_path -from [get_ports no_such_port]\n")
    print(f"moved {second.group(2)} onto {first.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
