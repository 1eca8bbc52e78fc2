#!/usr/bin/env python3
"""Netlist of a base-layer revision that changes only CONFIG's revision field.

An earlier release's synthesized netlist is copied, and each revision bit's
readers are moved to the tie of its pair that the new RTL's BASE_REV and
METAL_REV select. Every other line stays as it was. The bits are found in the
netlist by the tie pairs' names, so a netlist without them, a bit read from
both ties or from neither, or an RTL without the two values fails.
"""
import argparse
import re
import sys

TIE = r"\\u_regs\.g_revision\[(\d+)\]\.u_bit\.(high|low) "
BITS = 8


def revision(rtl_path):
    text = open(rtl_path).read()
    values = {}
    for name in ("BASE_REV", "METAL_REV"):
        match = re.search(rf"localparam\s+logic\s*\[3:0\]\s*{name}\s*=\s*4'd(\d+)\s*;", text)
        if not match:
            sys.exit(f"revision edit: {name} not found in {rtl_path}")
        values[name] = int(match.group(1))
    return values["BASE_REV"] << 4 | values["METAL_REV"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="the earlier release's synthesized netlist")
    parser.add_argument("--rtl", required=True, help="the new release's register file (ahb_regs.sv)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    value = revision(args.rtl)
    lines = open(args.netlist).read().split("\n")
    ties = {}
    readers = {}
    for number, line in enumerate(lines):
        tie = re.search(r"sg13g2_tie(hi|lo) \\u_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low) ", line)
        if tie:
            ties.setdefault(int(tie.group(2)), set()).add(tie.group(3))
            continue
        for pin in re.finditer(r"\.(\w+)\(" + TIE + r"\)", line):
            if pin.group(1) not in ("L_HI", "L_LO"):
                readers.setdefault(int(pin.group(2)), []).append((number, pin.group(3)))

    moved = 0
    for bit in range(BITS):
        if ties.get(bit) != {"high", "low"}:
            sys.exit(f"revision edit: revision bit {bit} lacks its pair of ties in {args.netlist}")
        sides = {side for _, side in readers.get(bit, [])}
        if len(sides) != 1:
            sys.exit(f"revision edit: revision bit {bit} is read from {sorted(sides) or 'no tie'}")
        want = "high" if value >> bit & 1 else "low"
        for number, side in readers[bit]:
            if side != want:
                lines[number] = lines[number].replace(f"g_revision[{bit}].u_bit.{side} ", f"g_revision[{bit}].u_bit.{want} ")
                moved += 1
                print(f"revision edit: bit {bit} reader on line {number + 1} moved from the {side} tie to the {want} tie")

    open(args.out, "w").write("\n".join(lines))
    print(f"revision edit: revision field 0x{value:02X}, {moved} reader pins moved, every other line as in "
          f"{args.netlist}")


if __name__ == "__main__":
    main()
