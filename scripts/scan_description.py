#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter


class Inconsistent(Exception):
    pass


# CHAIN ORDER

def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Inconsistent(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise Inconsistent(f"{path}: header is not 'chain position clock instance'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[3]:
            raise Inconsistent(f"{path}:{number}: unparsed line")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entry = chains.setdefault(chain, {"clock": clock, "members": {}})
        if entry["clock"] != clock:
            raise Inconsistent(f"{path}:{number}: chain {chain} changes clock from {entry['clock']} to {clock}")
        if position in entry["members"]:
            raise Inconsistent(f"{path}:{number}: chain {chain} lists position {position} twice")
        entry["members"][position] = instance
    if not chains:
        raise Inconsistent(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Inconsistent(f"{path}: chains are not numbered 0 to {len(chains) - 1}")

    listed = Counter()
    for chain, entry in sorted(chains.items()):
        positions = sorted(entry["members"])
        if positions != list(range(len(positions))):
            missing = sorted(set(range(positions[-1] + 1)) - set(positions))
            raise Inconsistent(f"{path}: chain {chain} has no flop at position {missing[0]}")
        entry["members"] = [entry["members"][position] for position in positions]
        listed.update(entry["members"])
    twice = sorted(name for name, count in listed.items() if count > 1)
    if twice:
        raise Inconsistent(f"{path}: {twice[0]} is listed {listed[twice[0]]} times"
                           + (f" ({len(twice)} flops listed more than once)" if len(twice) > 1 else ""))
    return chains


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"pins": {}, "gate": False, "ff": None}
                cells[match.group(1)] = cell
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = {"direction": None, "function": None, "gate_clock": False}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif re.match(r"ff\s*\(", text):
                    cell["ff"] = [name.strip().strip('"') for name in text[text.index("(") + 1:text.index(")")].split(",")]
                elif pin is not None:
                    match = re.match(r"(direction|function|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)\"?", text)
                    if match and match.group(1) == "clock_gate_clock_pin":
                        pin["gate_clock"] = match.group(2).strip() == "true"
                    elif match:
                        pin[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
                pin = None
    if not cells:
        raise Inconsistent(f"no cells in {' '.join(paths)}")
    return cells


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise Inconsistent(f"{path}: {error.strerror}")
        self.path = path
        self.ports = {}           # bit name -> direction
        self.instances = {}       # name -> (cell, {pin: net})
        self.aliases = {}         # assigned net -> source net
        stream = list(tokens_of(text))
        try:
            start = next(index for index in range(len(stream) - 1)
                         if stream[index] == "module" and stream[index + 1] == top)
        except StopIteration:
            raise Inconsistent(f"{path}: module {top} not found")
        self._parse(stream, start + 2)

    def _name(self, stream, index):
        name = stream[index]
        index += 1
        while index + 2 < len(stream) and stream[index] == "[" and stream[index + 1].isdigit() and stream[index + 2] == "]":
            name += f"[{stream[index + 1]}]"
            index += 3
        return name, index

    def _statement_end(self, stream, index):
        while stream[index] != ";":
            index += 1
        return index + 1

    def _parse(self, stream, index):
        index = self._statement_end(stream, index)
        while index < len(stream):
            word = stream[index]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                index += 1
                bits = [None]
                if stream[index] == "[":
                    high, low = int(stream[index + 1]), int(stream[index + 3])
                    bits = range(min(high, low), max(high, low) + 1)
                    index += 5
                while stream[index] != ";":
                    if stream[index] != ",":
                        for bit in bits:
                            self.ports[stream[index] if bit is None else f"{stream[index]}[{bit}]"] = word
                    index += 1
                index += 1
            elif word in ("wire", "supply0", "supply1"):
                index = self._statement_end(stream, index)
            elif word == "assign":
                target, index = self._name(stream, index + 1)
                if stream[index] != "=":
                    raise Inconsistent(f"{self.path}: unparsed assign to {target}")
                source, index = self._name(stream, index + 1)
                if stream[index] != ";":
                    raise Inconsistent(f"{self.path}: assign to {target} is not a plain connection")
                self.aliases[target] = source
                index += 1
            else:
                cell, name = word, stream[index + 1]
                index += 2
                if stream[index] != "(":
                    raise Inconsistent(f"{self.path}: unparsed statement at {cell} {name}")
                pins = {}
                index += 1
                while stream[index] != ")":
                    if stream[index] == ",":
                        index += 1
                        continue
                    if stream[index] != ".":
                        raise Inconsistent(f"{self.path}: {name} has a connection by order")
                    pin = stream[index + 1]
                    index += 3
                    nets = []
                    while stream[index] != ")":
                        if stream[index] in ("{", "}", ","):
                            index += 1
                            continue
                        net, index = self._name(stream, index)
                        nets.append(net)
                    index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                index = self._statement_end(stream, index)
                if name in self.instances:
                    raise Inconsistent(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (cell, pins)

    def index(self, library):
        self.library = library
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            view = library.get(cell)
            if view is None:
                continue
            for pin, net in pins.items():
                if view["pins"].get(pin, {}).get("direction") == "output":
                    if net in self.driver:
                        raise Inconsistent(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    # Follow a net back through buffers, inverters and delay cells to the pin
    # that drives it. Returns that pin, the cells passed and the inversions.
    def trace(self, net, clock_gates=False):
        passed = []
        inversions = 0
        for _ in range(256):
            while net in self.aliases:
                net = self.aliases[net]
            source = self.driver.get(net)
            if source is None:
                raise Inconsistent(f"net {net} has no driver")
            if source[0] == "port":
                return source, passed, inversions
            name, pin = source
            cell, pins = self.instances[name]
            view = self.library[cell]
            inputs = [p for p, v in view["pins"].items() if v["direction"] == "input"]
            function = (view["pins"][pin]["function"] or "").replace(" ", "")
            follow = None
            if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
                follow = inputs[0]
            elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                follow = inputs[0]
                inversions += 1
            elif clock_gates and view["gate"]:
                follow = next((p for p in inputs if view["pins"][p]["gate_clock"]), None)
            if follow is None or follow not in pins:
                return source, passed, inversions
            passed.append((name, cell))
            net = pins[follow]
        raise Inconsistent(f"net {net}: no driver within 256 cells")


# CHECKS

def cell_of(netlist, instance, chain, position):
    if instance not in netlist.instances:
        raise Inconsistent(f"chain {chain} position {position}: {instance} is not in the netlist")
    cell, pins = netlist.instances[instance]
    view = netlist.library.get(cell)
    if view is None or view["ff"] is None or not {"SCD", "SCE"} <= set(view["pins"]):
        raise Inconsistent(f"chain {chain} position {position}: {instance} is a {cell}, not a scan flop")
    for pin in ("SCD", "SCE", "CLK"):
        if pin not in pins:
            raise Inconsistent(f"chain {chain} position {position}: {instance} has no {pin} connection")
    return cell, pins


def output_sense(netlist, name, pin):
    cell = netlist.instances[name][0]
    view = netlist.library[cell]
    function = (view["pins"][pin]["function"] or "").replace(" ", "")
    return 1 if view["ff"] and function == view["ff"][1] else 0


def tie_level(netlist, net):
    if re.fullmatch(r"1'b[01]", net):
        return "low" if net.endswith("0") else "high"
    source, _, inversions = netlist.trace(net)
    if source[0] == "port":
        return None
    cell = netlist.instances[source[0]][0]
    function = (netlist.library[cell]["pins"][source[1]]["function"] or "").strip("() ")
    if function not in ("0", "1"):
        return None
    return "high" if int(function) ^ (inversions & 1) else "low"


# Spare scan flops stay out of the chains, with their clock and scan enable tied.
def spares_of(netlist, names, patterns, listed):
    rows = []
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
            raise Inconsistent(f"spare pattern '{pattern}' matches no scan flop of the netlist")
    for name in sorted(names):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        if name in listed:
            raise Inconsistent(f"spare flop {name} is in chain {listed[name]}")
        cell, pins = netlist.instances[name]
        levels = []
        for pin in ("CLK", "SCE"):
            if pin not in pins:
                raise Inconsistent(f"spare flop {name} has no {pin} connection")
            level = tie_level(netlist, pins[pin])
            if level is None:
                raise Inconsistent(f"spare flop {name}: {pin} is not tied")
            levels.append(f"tied {level}")
        rows.append((name, cell, *levels))
    return rows


def describe(chains, netlist, spare_patterns=()):
    rows = []
    orders = {}
    for chain in sorted(chains):
        if netlist.ports.get(f"scan_in[{chain}]") != "input" or netlist.ports.get(f"scan_out[{chain}]") != "output":
            raise Inconsistent(f"chain {chain}: the netlist has no ports scan_in[{chain}] and scan_out[{chain}]")

    for chain, entry in sorted(chains.items()):
        members = entry["members"]
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"

        order = []
        sense = 0
        previous = ("port", scan_in)
        for position, instance in enumerate(members):
            cell, pins = cell_of(netlist, instance, chain, position)
            source, passed, inversions = netlist.trace(pins["SCD"])
            if position == 0:
                in_path = list(reversed(passed))
            linked = source == previous if position == 0 else source[0] == previous and source[1] in ("Q", "Q_N")
            if not linked:
                raise Inconsistent(f"chain {chain} position {position}: scan input of {instance} comes from "
                                   f"{source[1] if source[0] == 'port' else source[0]}, not from "
                                   f"{previous[1] if position == 0 else previous}")
            if position > 0:
                sense ^= output_sense(netlist, *source)
            sense ^= inversions & 1

            clock_source = netlist.trace(pins["CLK"], clock_gates=True)[0]
            if clock_source != ("port", entry["clock"]):
                raise Inconsistent(f"chain {chain} position {position}: {instance} is clocked from "
                                   f"{clock_source[1] if clock_source[0] == 'port' else clock_source[0]}, "
                                   f"not from {entry['clock']}")
            enable_source = netlist.trace(pins["SCE"])[0]
            if enable_source != ("port", "scan_en"):
                raise Inconsistent(f"chain {chain} position {position}: scan enable of {instance} "
                                   f"does not come from scan_en")
            order.append((position, instance, cell, "-" if sense else "+"))
            previous = instance

        # A gate that holds scan_out low outside test mode is followed through its
        # other input; every other gate on the way ends the trace.
        back = []
        net = scan_out
        last = members[-1]
        for _ in range(4):
            source, passed, inversions = netlist.trace(net)
            back += passed
            sense ^= inversions & 1
            if source[0] == last:
                sense ^= output_sense(netlist, *source)
                break
            if source[0] == "port":
                raise Inconsistent(f"chain {chain}: {scan_out} is driven from port {source[1]}, not from {last}")
            name, _ = source
            cell, pins = netlist.instances[name]
            others = {pin: netlist.trace(pins[pin])[0] for pin, view in netlist.library[cell]["pins"].items()
                      if view["direction"] == "input" and pin in pins}
            function = (netlist.library[cell]["pins"][source[1]]["function"] or "").replace(" ", "")
            gating = [pin for pin, origin in others.items() if origin == ("port", "test_mode")]
            if len(others) != 2 or len(gating) != 1 or function.strip("()") not in ("A*B", "A&B", "B*A", "B&A"):
                raise Inconsistent(f"chain {chain}: {scan_out} is driven through {name} ({cell}), "
                                   f"not from {last}")
            back.append((name, f"{cell}, with test_mode"))
            chain_pin = next(pin for pin in others if pin not in gating)
            net = pins[chain_pin]
        else:
            raise Inconsistent(f"chain {chain}: {scan_out} does not reach {last}")

        rows.append({
            "chain": chain, "scan_in": scan_in, "scan_out": scan_out, "clock": entry["clock"],
            "length": len(members), "first": members[0], "last": last,
            "in_path": in_path, "out_path": list(reversed(back)), "out_sense": "-" if sense else "+",
        })
        orders[chain] = order

    listed = {instance: chain for chain, entry in chains.items() for instance in entry["members"]}
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if cell in netlist.library and netlist.library[cell]["ff"]
                  and {"SCD", "SCE"} <= set(netlist.library[cell]["pins"])]
    spares = spares_of(netlist, scan_flops, spare_patterns, listed) if spare_patterns else []
    spare_names = {row[0] for row in spares}
    unlisted = sorted(name for name in scan_flops if name not in listed and name not in spare_names)
    if unlisted:
        raise Inconsistent(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")
    return rows, orders, spares


# TEXT

def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + lines]


def path_text(path):
    return ", ".join(f"{name} ({cell})" for name, cell in path) or "none"


def write(rows, orders, spares, chains_path, netlist_path):
    out = [f"# Written by make views from {chains_path} and {netlist_path}.", ""]
    out.append("CHAINS")
    out += table(["chain", "scan_in", "scan_out", "clock", "length", "first flop", "last flop"],
                 [[row["chain"], row["scan_in"], row["scan_out"], row["clock"], row["length"],
                   row["first"], row["last"]] for row in rows])
    out.append("")
    out.append("PORT PATHS")
    out.append("Cells between each port and its end of the chain, in the direction of shift.")
    for row in rows:
        out.append(f"{row['scan_in']} to {row['first']}: {path_text(row['in_path'])}")
        out.append(f"{row['last']} to {row['scan_out']}: {path_text(row['out_path'])}")
    out.append("")
    out.append("SENSE")
    out.append("A flop marked + holds the bit as it entered at scan_in, one marked - its complement.")
    out.append("The last column tells the same of the bit at scan_out.")
    out += table(["chain", "flops marked -", "scan_out sense"],
                 [[row["chain"], sum(1 for line in orders[row["chain"]] if line[3] == "-"), row["out_sense"]]
                  for row in rows])
    if spares:
        out.append("")
        out.append(f"UNSTITCHED SPARES, {len(spares)} FLOPS")
        out.append("Spare scan flops in no chain. Their clock and scan enable are tied, so they never shift "
                   "or capture.")
        out += table(["instance", "cell", "CLK", "SCE"], spares)
    for row in rows:
        out.append("")
        out.append(f"CHAIN {row['chain']}, {row['scan_in']} TO {row['scan_out']}, {row['clock']}, "
                   f"{row['length']} FLOPS")
        out += table(["position", "instance", "cell", "sense"], orders[row["chain"]])
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains of the final netlist for the test team.")
    parser.add_argument("--chains", required=True, help="scan chain order written by the placement stage")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="instance names of spare scan flops (shell pattern), listed as unstitched spares")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        library = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        netlist.index(library)
        rows, orders, spares = describe(chains, netlist, args.spare)
    except Inconsistent as error:
        print(f"scan description: {error}", file=sys.stderr)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    text = write(rows, orders, spares, args.chains, args.netlist)
    partial = args.out + ".new"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.out)
    for row in rows:
        print(f"scan description: chain {row['chain']} on {row['clock']}, {row['length']} flops")
    if spares:
        print(f"scan description: {len(spares)} unstitched spare flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
