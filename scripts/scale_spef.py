#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with every capacitance multiplied by a factor.")
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.factor <= 0:
        parser.error("--factor must be positive")

    try:
        source = open(args.spef)
    except OSError as error:
        sys.exit(f"scale spef: {error}")

    # Every capacitance in the file counts in the header's unit, so the unit's
    # multiplier is scaled and the nets are copied as they are. Sign-off writes
    # its corner files the same way.
    with source, open(args.output, "w") as target:
        for line in source:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                scaled = float(match.group(1)) * args.factor
                target.write(f"*C_UNIT {scaled:.6g} {match.group(2)}\n")
                print(f"scale spef: {args.spef} *C_UNIT {match.group(1)} -> {scaled:.6g} {match.group(2)}")
                shutil.copyfileobj(source, target)
                return 0
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET", "*R_NET")):
                break
            target.write(line)
    os.remove(args.output)
    sys.exit(f"scale spef: no *C_UNIT line in the header of {args.spef}")


if __name__ == "__main__":
    sys.exit(main())
