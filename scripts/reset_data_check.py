#!/usr/bin/env python3
"""Registers that take the hclk side's view of the dsp reset as data.

dsp_rst_n falls at any moment, so its hclk view (the outputs of the reset
synchronizer named by --sync, and the port itself through the test-mode
bypass) may reach only one register of hclk as data, which then decides for
all others. The check follows the view forward through combinational cells to
every register, clock gate and macro pin it reaches. Clear and set pins are
the reset's own use, scan data and scan enable pins carry nothing in
functional mode, and every other pin is data. It passes when the registers of
hclk that take the view as data are exactly those that --allow names, one
each. A cell of an unknown kind, a pin of a register that is not classified,
or an --allow pattern that matches no register fails.
"""
import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_description import Inconsistent, Netlist, read_liberty  # noqa: E402

CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}
DATA_PINS = {"D", "GATE"}


def sequential(view):
    if view["ff"] is not None or view["gate"]:
        return True
    outputs = [pin for pin in view["pins"].values() if pin["direction"] == "output"]
    return any(not pin["function"] for pin in outputs)


def readers(netlist):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            while net in netlist.aliases:
                net = netlist.aliases[net]
            loads.setdefault(net, []).append((name, pin))
    return loads


def clock_of(netlist, name):
    cell, pins = netlist.instances[name]
    if "CLK" not in pins:
        raise Inconsistent(f"{name} ({cell}) has no clock pin")
    source, _, _ = netlist.trace(pins["CLK"], clock_gates=True)
    return source[1] if source[0] == "port" else f"{source[0]}/{source[1]}"


def reached(netlist, library, sync, port):
    loads = readers(netlist)
    starts = []
    for name, (cell, pins) in netlist.instances.items():
        if not name.startswith(sync + "."):
            continue
        view = library.get(cell)
        if view is None:
            raise Inconsistent(f"{name}: cell {cell} is not in the libraries")
        for pin, net in pins.items():
            if view["pins"].get(pin, {}).get("direction") == "output":
                starts.append(net)
    if not starts:
        raise Inconsistent(f"no cell of {sync} in {netlist.path}")
    starts.append(port)

    seen = set()
    hits = {}
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            view = library.get(cell)
            if view is None:
                raise Inconsistent(f"{name}: cell {cell} is not in the libraries")
            if view["pins"].get(pin, {}).get("direction") != "input":
                continue
            if sequential(view):
                if name.startswith(sync + "."):
                    continue
                if pin in RESET_PINS or pin in SCAN_PINS:
                    continue
                if pin in CLOCK_PINS:
                    raise Inconsistent(f"the dsp reset's hclk view reaches the clock pin of {name}")
                if pin not in DATA_PINS and not cell.startswith("RM_"):
                    raise Inconsistent(f"{name} ({cell}): pin {pin} is not classified")
                hits.setdefault(name, set()).add(pin)
                continue
            for out, out_net in pins.items():
                if view["pins"].get(out, {}).get("direction") == "output":
                    pending.append(out_net)
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--sync", default="u_dsp_reset_hclk", help="instance of the hclk-side dsp reset synchronizer")
    parser.add_argument("--port", default="dsp_rst_n")
    parser.add_argument("--clock", default="hclk")
    parser.add_argument("--allow", action="append", default=[], help="pattern of a register allowed to take it")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        netlist.index(library)
        hits = reached(netlist, library, args.sync, args.port)
        domain = {name: clock_of(netlist, name) for name in hits}
    except Inconsistent as error:
        print(f"FAIL  {error}")
        return 1

    failed = False
    for name in sorted(hits):
        if domain[name] != args.clock:
            continue
        allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow)
        failed |= not allowed
        print(f"{'ok  ' if allowed else 'FAIL'}  {name} {'/'.join(sorted(hits[name]))} on {domain[name]}")
    others = sorted({domain[name] for name in hits} - {args.clock})
    if others:
        count = sum(1 for name in hits if domain[name] != args.clock)
        print(f"      {count} register(s) and clock gate(s) of {', '.join(others)}, through the test-mode bypass")
    for pattern in args.allow:
        matches = [name for name in hits if fnmatch.fnmatchcase(name, pattern) and domain[name] == args.clock]
        if len(matches) != 1:
            print(f"FAIL  {len(matches)} registers of {args.clock} match {pattern}, one expected")
            failed = True
    count = sum(1 for name in hits if domain[name] == args.clock)
    print(f"{'FAIL' if failed else 'PASS'}: {count} register(s) of {args.clock} take {args.sync} or {args.port} "
          f"as data in {args.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
