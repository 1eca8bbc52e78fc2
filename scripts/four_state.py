#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "four_state_tb"
BENCH = "tb/four_state_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="RTL file list, unless --netlist is given")
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("FOUR_STATE_SIM"),
                        help="simulator command with {files} and {top} fields (default $FOUR_STATE_SIM)")
    parser.add_argument("--define", action="append", default=[], help="fault of the bench (WITHHOLD_RESET, CONTROL_X)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    # FILE LIST
    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise ValueError("no simulator command with {files} and {top} (--sim or $FOUR_STATE_SIM)")
        if args.netlist:
            sources = [args.netlist]
            includes = []
        else:
            design = json.loads(Path(args.design).read_text())
            sources = design["files"]
            includes = design.get("inc") or []
        sources = sources + [BENCH] + args.models
        for path in sources:
            if not Path(path).is_file():
                raise ValueError(f"{path} not found")
    except (ValueError, KeyError, OSError) as error:
        print(f"four-state: cannot run: {error}")
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{Path(path).resolve()}" for path in includes]
    lines += [f"+define+{name}" for name in args.define]
    lines += [str(Path(path).resolve()) for path in sources]
    (out / "files.f").write_text("\n".join(lines) + "\n")

    # RUN
    command = shlex.split(args.sim.format(files=out / "files.f", top=TOP))
    print("four-state:", " ".join(command))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"four-state: simulation did not finish: {error}")
        return 2
    output = run.stdout + run.stderr
    (out / "sim.log").write_text(output)

    # VERDICT
    # A pass needs the bench's own pass line, its summary and a clean exit. A run
    # that ends without its summary could not be judged.
    for line in output.splitlines():
        if line.startswith("UNKNOWN") or line.startswith("FOUR STATE"):
            print(line)
    summary = re.search(r"FOUR STATE samples (\d+) unknown_controls (\d+) unknown_data (\d+)", output)
    if summary is None:
        print("\n".join(output.splitlines()[-20:]))
        print(f"four-state: no summary from the bench (simulator exit {run.returncode})")
        return 2
    passed = (run.returncode == 0 and "FOUR STATE PASS" in output and "FOUR STATE FAIL" not in output
              and int(summary.group(1)) > 0 and summary.group(2) == "0" and summary.group(3) == "0")
    print(f"four-state: {'pass' if passed else 'FAIL'} ({args.netlist or 'RTL'}, simulator exit {run.returncode})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
