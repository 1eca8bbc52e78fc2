#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "gate_read_tb"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "gate_read_tb.sv"
REGISTERS = ("ID", "CONFIG")
READS_EACH = 2

READ_LINE = re.compile(r"gate read: (\w+) reads ([0-9a-fA-FxXzZ]{8}), expected ([0-9a-fA-F]{8})$")
ERROR_LINE = re.compile(r"gate read: (\w+) answered ERROR$")
READY_LINE = re.compile(r"gate read: (\w+) (address phase without ready|data phase without OKAY) \(.*\)$")
COUNT_LINE = re.compile(r"gate read: (\d+) reads, (\d+) misses, (\d+) faults$")
NO_CONFIG_LINE = re.compile(r"gate read: no \+expect_config given$")


class Unrunnable(Exception):
    pass


# NETLIST

def module_text(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?^\s*endmodule\b", text, flags=re.S | re.M)
    if not match:
        raise Unrunnable(f"module {top} not found in the netlist")
    return match.start(), match.end()


def written(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) or name[0].isdigit() else name


# Every scalar net and every bit of a vector, by its plain name, with the
# form that the netlist text needs.
def declared_nets(body):
    nets = {}
    for kind, rest in re.findall(r"^\s*(wire|input|output|inout)\b([^;]*);", body, flags=re.M):
        width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        names = rest[width.end():] if width else rest
        for item in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            name = item.lstrip("\\")
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    nets[f"{name}[{index}]"] = f"{written(name)}[{index}]"
            else:
                nets[name] = written(name)
    return nets


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


# The connection list of one instance: each pin with the span of its
# expression, found by depth so that concatenations and escaped names pass.
def pin_spans(text, start):
    pins = {}
    depth = 0
    position = start
    pin = None
    expression_start = None
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_escaped(text, position)
            continue
        if char == "(":
            depth += 1
            if depth == 2 and pin is not None and expression_start is None:
                expression_start = position + 1
        elif char == ")":
            if depth == 2 and pin is not None:
                pins[pin] = (expression_start, position)
                pin = None
                expression_start = None
            depth -= 1
            if depth == 0:
                return pins, position
        elif char == "." and depth == 1:
            match = re.match(r"\.\s*([A-Za-z_][\w$]*)\s*\(", text[position:])
            if match:
                pin = match.group(1)
                position += match.end() - 1
                continue
        position += 1
    raise Unrunnable("connection list without its end")


def find_instance(text, start, end, cell):
    pattern = r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(written(cell)) + r"\s*\("
    matches = list(re.compile(pattern, flags=re.M).finditer(text, start, end))
    if not matches:
        raise Unrunnable(f"cell {cell} is not in the netlist")
    if len(matches) > 1:
        raise Unrunnable(f"cell {cell} is named {len(matches)} times in the netlist")
    return matches[0].end() - 1


def parse_rewire(item):
    target, equals, net = item.partition("=")
    cell, slash, pin = target.rpartition("/")
    if not equals or not slash or not cell or not pin or not net:
        raise Unrunnable(f"--rewire {item}: not CELL/PIN=NET")
    return cell.strip().lstrip("\\"), pin.strip(), net.strip().lstrip("\\")


def rewire(text, top, items):
    start, end = module_text(text, top)
    nets = declared_nets(text[start:end])
    changes = []
    for item in items:
        cell, pin, net = parse_rewire(item)
        if net not in nets:
            raise Unrunnable(f"--rewire {item}: net {net} is not in the netlist")
        try:
            opening = find_instance(text, start, end, cell)
        except Unrunnable as error:
            raise Unrunnable(f"--rewire {item}: {error}") from None
        pins, _ = pin_spans(text, opening)
        if pin not in pins:
            raise Unrunnable(f"--rewire {item}: cell {cell} has no pin {pin} in the netlist")
        pin_start, pin_end = pins[pin]
        old = text[pin_start:pin_end].strip()
        if "{" in old or "," in old:
            raise Unrunnable(f"--rewire {item}: pin {pin} of {cell} is a bus connection")
        if old.lstrip("\\").strip() == net:
            raise Unrunnable(f"--rewire {item}: pin {pin} of {cell} is already on {net}")
        text = text[:pin_start] + nets[net] + text[pin_end:]
        end += len(nets[net]) - (pin_end - pin_start)
        changes.append(f"{cell}/{pin} moved from {old.lstrip(chr(92)).strip() or 'no net'} to {net}")
    return text, changes


# VERDICT

def judge(output, expected):
    failures = []
    reads = {name: 0 for name in REGISTERS}
    result = None
    for line in output.splitlines():
        line = line.strip()
        if "GATE READ PASS" in line:
            result = "PASS"
            continue
        if "GATE READ FAIL" in line:
            result = "FAIL"
            continue
        if not line.startswith("gate read:"):
            continue
        print(line)
        if COUNT_LINE.match(line) or NO_CONFIG_LINE.match(line):
            continue
        match = READ_LINE.match(line)
        if match:
            name, value, compared = match.group(1), match.group(2), int(match.group(3), 16)
            if name not in expected:
                raise Unrunnable(f"read of an unknown register: {line}")
            if compared != expected[name]:
                raise Unrunnable(f"the testbench compared {name} with {compared:08x}, not {expected[name]:08x}")
            reads[name] += 1
            if re.search(r"[xXzZ]", value):
                failures.append(f"unknown: {name} reads {value}")
            elif int(value, 16) != expected[name]:
                failures.append(f"miss: {name} reads {value}, expected {expected[name]:08x}")
            continue
        match = ERROR_LINE.match(line) or READY_LINE.match(line)
        if match:
            failures.append(f"fault: {line[len('gate read: '):]}")
            continue
        raise Unrunnable(f"unparsed line: {line}")
    return result, reads, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sim", default=os.environ.get("GATE_READ_SIM"),
                        help="simulator command with {files} and {top} fields (default $GATE_READ_SIM)")
    parser.add_argument("--expect-id", default="0x54584446")
    parser.add_argument("--expect-config", required=True)
    parser.add_argument("--rewire", action="append", default=[], metavar="CELL/PIN=NET",
                        help="simulate a copy with the pin moved onto another net of the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    # INPUTS
    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unrunnable("no simulator command with {files} and {top} (--sim or $GATE_READ_SIM)")
        expected = {}
        for name, value in (("ID", args.expect_id), ("CONFIG", args.expect_config)):
            try:
                expected[name] = int(value, 0)
            except ValueError:
                raise Unrunnable(f"expected {name} {value} is not a number") from None
            if not 0 <= expected[name] < 1 << 32:
                raise Unrunnable(f"expected {name} {value} is not a 32-bit value")
        for path in [args.netlist, BENCH] + args.models:
            if not Path(path).is_file():
                raise Unrunnable(f"{path} not found")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        netlist = Path(args.netlist)
        text = netlist.read_text()
        module_text(text, args.top)
        if args.rewire:
            text, changes = rewire(text, args.top, args.rewire)
            netlist = out / "rewired.v"
            netlist.write_text(text)
            for change in changes:
                print(f"rewired copy: {change}")
        lines = [f"+expect_id={expected['ID']:08x}", f"+expect_config={expected['CONFIG']:08x}"]
        lines += [str(Path(path).resolve()) for path in [BENCH, netlist] + args.models]
        (out / "files.f").write_text("\n".join(lines) + "\n")
    except (Unrunnable, OSError) as error:
        print(f"gate read: cannot run: {error}")
        return 2

    # RUN
    command = shlex.split(args.sim.format(files=out / "files.f", top=TOP))
    print("gate read:", " ".join(command))
    started = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"gate read: simulation did not finish: {error}")
        return 2
    output = run.stdout + run.stderr
    (out / "sim.log").write_text(output)
    seconds = time.monotonic() - started

    # VERDICT
    # The testbench's result line and the script's own reading of the read
    # lines must agree; any disagreement means the run can't be judged.
    try:
        result, reads, failures = judge(output, expected)
        if result is None:
            raise Unrunnable(f"no result line from the testbench (simulator exit {run.returncode})")
        if result == "PASS" and run.returncode != 0:
            raise Unrunnable(f"the testbench passed but the simulator exited {run.returncode}")
        if result == "PASS" and failures:
            raise Unrunnable("the testbench passed reads that the check counts as failures")
        if result == "PASS" and any(count != READS_EACH for count in reads.values()):
            raise Unrunnable(f"reads made: {reads}, {READS_EACH} of each expected")
        if result == "FAIL" and not failures:
            raise Unrunnable("the testbench failed without a read that the check can name")
    except Unrunnable as error:
        print("\n".join(output.splitlines()[-20:]))
        print(f"gate read: cannot judge: {error}")
        return 2

    for failure in failures:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"GATE READ {verdict}: ID {expected['ID']:08x} and CONFIG {expected['CONFIG']:08x} expected, "
          f"{sum(reads.values())} of {READS_EACH * len(REGISTERS)} reads gave data in {seconds:.1f} s, {args.netlist}{' (rewired copy)' if args.rewire else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
