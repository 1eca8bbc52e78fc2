#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECKS = "tests/sram_read_checks.sv"
SRAMS = 3

SUMMARY_LINE = re.compile(r"read check: SRAM (\d) macro ([01]) capture gate ([01]) reads (\d+) captures (\d+)$")
FAILURE_LINE = re.compile(r"read check: SRAM \d (accessed|capture enable) .*")


class Unrunnable(Exception):
    pass


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


# VERDICT
# A run passes on the bench's own pass line, a clean exit and no read check
# message. The summary must show every macro and capture gate bound, or the
# run can't be judged.
def judge(output, returncode):
    summary = {}
    for line in output.splitlines():
        match = SUMMARY_LINE.search(line.strip())
        if match:
            summary[int(match.group(1))] = tuple(int(match.group(n)) for n in range(2, 6))
    failures = [match.group(0) for match in map(FAILURE_LINE.search, output.splitlines()) if match]
    if not failures and sorted(summary) != list(range(SRAMS)):
        raise Unrunnable(f"read check summary for SRAMs {sorted(summary)} only (simulator exit {returncode})")
    unbound = [f"SRAM {sram}" for sram, (macro, gate, _, _) in summary.items() if not (macro and gate)]
    if unbound:
        raise Unrunnable(f"checks not bound to the macro and capture gate of {', '.join(unbound)}")
    passed = "BENCH PASS" in output.splitlines() and "BENCH FAIL" not in output
    if returncode != 0 or not passed or failures:
        bench = [line for line in output.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
        return False, failures or bench or [f"simulator exit {returncode}"], summary
    return True, [], summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the release's design file, with its testbench")
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sim", default=os.environ.get("READ_CHECK_SIM"),
                        help="simulator command with {files} and {top} fields (default $READ_CHECK_SIM)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    # FILE LIST
    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unrunnable("no simulator command with {files} and {top} (--sim or $READ_CHECK_SIM)")
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        sources = [args.netlist] if args.netlist else design["files"]
        includes = [] if args.netlist else design.get("inc") or []
        files = [CHECKS] + bench["files"] + sources + args.models
        for path in files:
            if not Path(path).is_file():
                raise Unrunnable(f"{path} not found")
        if not bench.get("plusargs"):
            raise Unrunnable(f"{args.design} lists no runs of the testbench")
    except (Unrunnable, KeyError, ValueError, OSError) as error:
        print(f"read check: cannot run: {error}")
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{Path(path).resolve()}" for path in includes + (bench.get("inc") or [])]
    lines += [str(Path(path).resolve()) for path in files]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    subject = args.netlist or "RTL"

    # RUNS
    reads = [0] * SRAMS
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        command = shlex.split(args.sim.format(files=out / "files.f", top=bench["top"])) + shlex.split(plusargs)
        started = time.monotonic()
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"read check: {name} did not finish: {error}")
            return 2
        output = run.stdout + run.stderr
        (out / f"{name}.log").write_text(output)
        try:
            passed, failures, summary = judge(output, run.returncode)
        except Unrunnable as error:
            print("\n".join(output.splitlines()[-20:]))
            print(f"read check: cannot judge {name}: {error}")
            return 2
        if not passed:
            for failure in failures[:6]:
                print(f"  {failure}")
            print(f"READ CHECK FAIL: {subject}, {name}: {failures[0]}; see {out / (name + '.log')}")
            return 1
        for sram in range(SRAMS):
            reads[sram] += summary[sram][2]
        counts = ", ".join(f"SRAM {sram} {summary[sram][2]} reads" for sram in range(SRAMS))
        print(f"read check: {name} passed in {time.monotonic() - started:.0f} s, {counts}")

    # A check that saw no read has checked nothing.
    idle = [str(sram) for sram in range(SRAMS) if reads[sram] == 0]
    if idle:
        print(f"READ CHECK FAIL: {subject}: no read checked at SRAM {', '.join(idle)}")
        return 1
    print(f"READ CHECK PASS: {subject}, {len(bench['plusargs'])} runs, reads checked {reads}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
