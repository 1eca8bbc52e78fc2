#!/usr/bin/env python3

import argparse
import itertools
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

MONITOR = "tests/sram_access_count.sv"
MONITOR_INSTANCE = "u_sram_access_count"
CORE_MODULE = "SRAM_1P_behavioral_bm_bist"
KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"

# Each operation is priced by the A_CLK energy whose condition holds for these
# enables (A_MEN, A_WEN, A_REN).
OPERATIONS = {
    "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
    "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0},
    "write-through": {"A_MEN": 1, "A_WEN": 1, "A_REN": 1},
}

COUNT_LINE = re.compile(r"access count: (.+) writes (\d+) write-throughs (\d+) reads (\d+) unknown (\d+) bist (\d+)$")
SYMBOLS_LINE = re.compile(r"^\[\d+\] (\S+): (\d+) symbols, ")


class Unjudged(Exception):
    pass


# LIBERTY
# A reader for the groups and attributes that the energies need. Simple
# attributes may end at the line's end without a semicolon, as some of the
# kit's do.
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    position = 0
    name_pattern = re.compile(r"\s*([A-Za-z_][\w.]*)\s*")

    def read_arguments():
        nonlocal position
        depth = 0
        start = position
        quoted = False
        while position < len(text):
            char = text[position]
            if char == '"':
                quoted = not quoted
            elif not quoted and char == "(":
                depth += 1
            elif not quoted and char == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    return text[start + 1:position - 1].strip()
            position += 1
        raise Unjudged("Liberty ends inside parentheses")

    def read_group(name, arguments):
        nonlocal position
        group = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            while position < len(text) and text[position] in " \t\r\n;":
                position += 1
            if position >= len(text):
                if name is None:
                    return group
                raise Unjudged(f"Liberty ends inside group {name}({arguments})")
            if text[position] == "}":
                position += 1
                return group
            match = name_pattern.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise Unjudged(f"unparsed Liberty near line {line}: {text[position:position + 40]!r}")
            key = match.group(1)
            position = match.end()
            if position < len(text) and text[position] == ":":
                end = position + 1
                while end < len(text) and text[end] not in ";\n":
                    end += 1
                group["attributes"].setdefault(key, text[position + 1:end].strip().strip('"'))
                position = end + 1
            elif position < len(text) and text[position] == "(":
                arguments = read_arguments()
                opening = re.compile(r"\s*\{").match(text, position)
                if opening:
                    position = opening.end()
                    group["groups"].append(read_group(key, arguments.strip('"')))
                else:
                    group["attributes"].setdefault(key, arguments)
            else:
                line = text.count("\n", 0, position) + 1
                raise Unjudged(f"unparsed Liberty near line {line}: {key} {text[position:position + 30]!r}")

    return read_group(None, "")


def children(group, name, arguments=None):
    return [child for child in group["groups"]
            if child["name"] == name and (arguments is None or child["arguments"] == arguments)]


# Boolean conditions of the Liberty's 'when' attributes, with ! or a trailing
# quote for not, & or * for and, | or + for or, ^ for exclusive or.
def evaluate(condition, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()]|\S", condition)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise Unjudged(f"unbalanced condition {condition!r}")
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise Unjudged(f"condition {condition!r} names {token}, not an enable")
            value = bool(values[token])
        elif token in ("0", "1"):
            value = token == "1"
        else:
            raise Unjudged(f"unparsed condition {condition!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if position != len(tokens):
        raise Unjudged(f"unparsed condition {condition!r}")
    return result


def scalar(group, name, where):
    tables = children(group, name)
    if not tables:
        return 0.0
    numbers = re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", tables[0]["attributes"].get("values", ""))
    if len(numbers) != 1:
        raise Unjudged(f"{where}: {name} is not one scalar value")
    return float(numbers[0])


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


# Internal power is in the library's capacitance unit times its voltage unit
# squared, per event. An access's energy is the A_CLK group's rise and fall
# power under that access's enables.
def access_energies(path, macro):
    library = parse_liberty(Path(path).read_text())
    top = children(library, "library")
    if not top:
        raise Unjudged(f"{path} holds no library group")
    library = top[0]
    capacitance = re.fullmatch(r"\s*([\d.]+)\s*,\s*([fpnum]?)f\s*", library["attributes"].get("capacitive_load_unit", ""),
                               flags=re.I)
    voltage = re.fullmatch(r"\s*([\d.]+)\s*([m]?)V\s*", library["attributes"].get("voltage_unit", ""))
    if not capacitance or not voltage:
        raise Unjudged(f"{path}: no capacitive_load_unit or voltage_unit")
    joule = (float(capacitance.group(1)) * UNIT_SCALE[capacitance.group(2).lower()] *
             (float(voltage.group(1)) * UNIT_SCALE[voltage.group(2)]) ** 2)

    cells = children(library, "cell", macro)
    if not cells:
        raise Unjudged(f"{path} has no cell {macro}")
    clocks = children(cells[0], "pin", "A_CLK")
    if not clocks:
        raise Unjudged(f"{path}: cell {macro} has no pin A_CLK")
    groups = children(clocks[0], "internal_power")

    energies = {}
    for operation, values in OPERATIONS.items():
        matching = [group for group in groups if "when" in group["attributes"]
                    and evaluate(group["attributes"]["when"], values)]
        if len(matching) != 1:
            raise Unjudged(f"{path}: {len(matching)} A_CLK internal_power groups hold for a {operation} "
                           f"({' & '.join(('' if v else '!') + pin for pin, v in values.items())}), expected one")
        where = f"{path}, A_CLK when {matching[0]['attributes']['when']!r}"
        picojoules = (scalar(matching[0], "rise_power", where) + scalar(matching[0], "fall_power", where)) * joule / 1e-12
        if picojoules <= 0:
            raise Unjudged(f"{where}: no energy for a {operation}")
        energies[operation] = (picojoules, " ".join(matching[0]["attributes"]["when"].split()))
    return energies


# NETLIST
def macro_instances(netlist, macro):
    pattern = re.compile(rf"^\s*{re.escape(macro)}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [name.lstrip("\\") for name in pattern.findall(Path(netlist).read_text())]


def symbols_in_case(bench, test):
    for folder in bench.get("data") or []:
        index = Path(folder) / f"{test}.idx.hex"
        if index.is_file():
            words = [line.split("//")[0].strip() for line in index.read_text().splitlines()]
            words = [int(word, 16) for word in words if word]
            if len(words) < 2 or words[0] != 1:
                raise Unjudged(f"{index} has an unknown format")
            return words[1], index
    raise Unjudged(f"no {test}.idx.hex in the testbench's data folders {bench.get('data')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the release's design file, with its testbench")
    parser.add_argument("--netlist", required=True, help="gate-level netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--macro", required=True, help="the SRAM macro's cell name")
    parser.add_argument("--srams", type=int, required=True, help="instances of the macro to expect")
    parser.add_argument("--liberty", help="typical Liberty of the macro (default: the kit's)")
    parser.add_argument("--sim", default=os.environ.get("ACCESS_POWER_SIM"),
                        help="simulator command with {files} and {top} fields and an optional {work} folder "
                             "(default $ACCESS_POWER_SIM)")
    parser.add_argument("--run", default="+test=workload", help="start of the plusargs of the run to count")
    parser.add_argument("--symbol-rate", type=float, default=4000.0, help="symbols a second")
    parser.add_argument("--max-mw", type=float, required=True, help="bound on the access power of one copy")
    parser.add_argument("--expect-writes", type=int, help="writes the whole run must make, in all macros")
    parser.add_argument("--expect-reads", type=int, help="reads the whole run must make, in all macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    # ENERGIES AND INPUTS
    out = Path(args.out).resolve()
    try:
        liberty = args.liberty or str(Path(os.environ.get("PDK_ROOT", "")) / KIT_LIBERTY.format(macro=args.macro))
        if not Path(liberty).is_file():
            raise Unjudged(f"Liberty {liberty} not found")
        energies = access_energies(liberty, args.macro)
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unjudged("no simulator command with {files} and {top} (--sim or $ACCESS_POWER_SIM)")
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        runs = [plusargs for plusargs in bench.get("plusargs") or [] if plusargs.startswith(args.run)]
        if not runs:
            raise Unjudged(f"{args.design} lists no run whose plusargs start with {args.run}")
        plusargs = runs[0]
        test = re.search(r"\+test=(\S+)", plusargs)
        if not test:
            raise Unjudged(f"the run {plusargs!r} names no test")
        test = test.group(1)
        case_symbols, case_index = symbols_in_case(bench, test)
        files = [MONITOR] + bench["files"] + [args.netlist] + args.models
        for path in files:
            if not Path(path).is_file():
                raise Unjudged(f"{path} not found")
        instances = macro_instances(args.netlist, args.macro)
        if len(instances) != args.srams:
            raise Unjudged(f"{args.netlist} holds {len(instances)} instances of {args.macro}, expected {args.srams}")
    except (Unjudged, KeyError, ValueError, OSError) as error:
        print(f"ACCESS POWER: cannot judge: {error}")
        return 2

    print(f"access power: {args.macro}, {liberty}")
    for operation, (picojoules, condition) in energies.items():
        print(f"access power: {operation} {picojoules:.2f} pJ (A_CLK when {condition})")

    # The bind names the macro, so it is written for each run. A second
    # monitor in the model's core counts the enables that the model itself
    # takes at its clock, and both counts must agree, which shows that the pins
    # are sampled before the edge's own updates.
    out.mkdir(parents=True, exist_ok=True)
    binds = out / "binds.sv"
    binds.write_text(
        f"bind {args.macro} sram_access_count {MONITOR_INSTANCE} "
        f"(.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .bist(A_BIST_EN));\n"
        f"bind {CORE_MODULE} sram_access_count {MONITOR_INSTANCE} "
        f"(.clock(CLK_MUX), .enable(MEN_MUX), .write(WEN_MUX), .read(REN_MUX), .bist(A_BIST_EN));\n")
    lines = [f"+incdir+{Path(path).resolve()}" for path in bench.get("inc") or []]
    lines += [str(Path(path).resolve()) for path in [files[0], binds] + files[1:]]
    (out / "files.f").write_text("\n".join(lines) + "\n")

    # RUN
    # A compiled build takes a few hundred MB and is not read again.
    work = out / "work"
    shutil.rmtree(work, ignore_errors=True)
    command = args.sim.format(files=shlex.quote(str(out / "files.f")), top=bench["top"], work=shlex.quote(str(work)))
    command += " " + " ".join(shlex.quote(arg) for arg in shlex.split(plusargs))
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    log = out / f"{name}.log"
    print(f"access power: {command}")
    started = time.monotonic()
    run = subprocess.Popen(["/bin/sh", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                           start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        output, _ = run.communicate()
        log.write_text(output)
        print(f"ACCESS POWER: cannot judge: {name} did not finish in {args.timeout} s ({log})")
        return 2
    finally:
        shutil.rmtree(work, ignore_errors=True)
    seconds = time.monotonic() - started
    log.write_text(output)

    # VERDICT
    # Every reason not to judge is listed, so that a broken netlist shows
    # which macro went quiet as well as the testbench's failure.
    problems = []
    lines = output.splitlines()
    if run.returncode != 0:
        problems.append(f"the simulator exited with {run.returncode}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        problems.append(failed[0] if failed else "no BENCH PASS line")

    symbols = [int(match.group(2)) for match in map(SYMBOLS_LINE.match, lines) if match and match.group(1) == test]
    if not symbols:
        problems.append(f"the testbench printed no symbol count for {test}")
    elif symbols[0] != case_symbols:
        problems.append(f"the testbench sent {symbols[0]} symbols, {case_index} lists {case_symbols}")

    records = {}
    for match in map(COUNT_LINE.search, lines):
        if match:
            path = match.group(1).replace("\\", "").replace(" ", "")
            path = path.removesuffix(f".{MONITOR_INSTANCE}")
            records[path] = tuple(int(match.group(n)) for n in range(2, 7))

    counts = {}
    for instance in instances:
        pins = [path for path in records if path.endswith(f".{instance}")]
        model = [path for path in records for pin in pins if path.startswith(f"{pin}.")]
        if len(pins) != 1 or len(model) != 1:
            problems.append(f"{instance}: the monitor is not bound to its pins and model "
                            f"({len(pins)} pin and {len(model)} model counts)")
            continue
        writes, write_throughs, reads, unknown, bist = records[pins[0]]
        if records[pins[0]] != records[model[0]]:
            problems.append(f"{instance}: the pins show {records[pins[0]][:3]} writes, write-throughs and reads, "
                            f"the model {records[model[0]][:3]}")
        if unknown or bist:
            problems.append(f"{instance}: {unknown} edges with unknown enables, {bist} with the BIST port selected")
        if reads == 0 and writes == 0:
            problems.append(f"{instance}: no access counted")
        elif reads == 0 or writes == 0:
            problems.append(f"{instance}: no {'read' if reads == 0 else 'write'} counted")
        counts[instance] = (reads, writes - write_throughs, write_throughs)

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"ACCESS POWER: cannot judge {args.netlist}, {name}: {problems[0]} (log {log})")
        return 2

    # POWER
    # Accesses per symbol times the symbol rate times the energy; 1 pJ at one
    # access a second is 1e-9 mW.
    symbols = symbols[0]
    scale = args.symbol_rate * 1e-9 / symbols
    print(f"access power: {name} ran in {seconds:.0f} s on {args.netlist}")
    print(f"access power: {symbols} symbols sent (the testbench's count, equal to {case_index}), "
          f"{args.symbol_rate:,.0f} symbols a second")
    header = f"{'macro':<34} {'reads':>8} {'writes':>8} {'reads/sym':>10} {'writes/sym':>10} " \
             f"{'read mW':>8} {'write mW':>8} {'total mW':>8}"
    print(header)
    rows = []
    for instance, (reads, writes, write_throughs) in counts.items():
        read_mw = reads * energies["read"][0] * scale
        write_mw = (writes * energies["write"][0] + write_throughs * energies["write-through"][0]) * scale
        rows.append((instance, reads, writes + write_throughs, read_mw, write_mw))
    total = ("total", sum(row[1] for row in rows), sum(row[2] for row in rows),
             sum(row[3] for row in rows), sum(row[4] for row in rows))
    for instance, reads, writes, read_mw, write_mw in rows + [total]:
        print(f"{instance:<34} {reads:>8} {writes:>8} {reads / symbols:>10.1f} {writes / symbols:>10.1f} "
              f"{read_mw:>8.3f} {write_mw:>8.3f} {read_mw + write_mw:>8.3f}")
    through = sum(row[2] for row in counts.values())
    if through:
        print(f"access power: {through} of the writes are write-throughs, priced at "
              f"{energies['write-through'][0]:.2f} pJ")

    # The reference model's count of the same run, where one is given, so that
    # a write that could have been skipped shows as well as one too few.
    mismatches = [f"{kind} {counted}, the model's count {expected}"
                  for kind, counted, expected in (("writes", total[2], args.expect_writes),
                                                  ("reads", total[1], args.expect_reads))
                  if expected is not None and counted != expected]
    for mismatch in mismatches:
        print(f"access power: {mismatch}")
    if args.expect_writes is not None and not mismatches:
        print(f"access power: {total[2]} writes and {total[1]} reads, as the model counts them")

    milliwatts = total[3] + total[4]
    verdict = "PASS" if milliwatts <= args.max_mw and not mismatches else "FAIL"
    print(f"ACCESS POWER {verdict}: {milliwatts:.3f} mW a copy on {args.netlist}, bound {args.max_mw:.3f} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
