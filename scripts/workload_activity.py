#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

SAIF_NAME = "workload.saif"
DUMP_MODULE = "activity_dump"


class Failed(Exception):
    pass


# The dump module is bound into the testbench, so the testbench stays the top
# and the file's scopes start at its own name.
def dump_source(timescale, bench_top, dut, saif):
    return f"""`timescale {timescale}

module {DUMP_MODULE};
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, {bench_top}.{dut});
  end
endmodule

bind {bench_top} {DUMP_MODULE} u_{DUMP_MODULE} ();
"""


def bench_verdict(output):
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    passed = any(line.strip() == "BENCH PASS" for line in output.splitlines())
    failed = [line for line in output.splitlines() if line.startswith("BENCH FAIL")]
    cycles = re.search(r"^cycles (\d+)$", output, flags=re.M)
    return errors, passed, failed, int(cycles.group(1)) if cycles else None


# The file is read up to the first cell scope inside the netlist, which shows
# that the netlist's pins are in it.
def check_saif(path, bench_top, dut):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"{path} is missing or empty")
    duration = None
    unit = "?"
    depth = 0
    scopes = []
    with path.open(errors="replace") as file:
        for line in file:
            match = re.search(r"\((DURATION|TIMESCALE)\s+([^)]*)\)", line)
            if match and match.group(1) == "DURATION":
                duration = int(match.group(2))
            elif match:
                unit = match.group(2).strip()
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if match:
                while scopes and scopes[-1][1] >= depth:
                    scopes.pop()
                scopes.append((match.group(1), depth))
                if [name for name, _ in scopes[:2]] == [bench_top, dut] and len(scopes) == 3:
                    break
            depth += line.count("(") - line.count(")")
        else:
            raise Failed(f"{path}: no cell scope under {bench_top}/{dut}")
    if not duration:
        raise Failed(f"{path}: no DURATION, or a zero one")
    return duration, unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True,
                        help="shell command that builds and runs a compiled simulation writing SAIF, with {files}, "
                             "{top} and {work} fields")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True, help="testbench source matching the netlist's release")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", default="+test=workload +seed=1", help="appended to the command")
    parser.add_argument("--bench-top", default="txdfe_tb")
    parser.add_argument("--dut", default="dut", help="instance of the netlist in the testbench")
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("--root", default=".", help="folder the testbench reads its tests/cases files from")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--keep-work", action="store_true", help="keep the simulator's build folder")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    saif = out / SAIF_NAME
    try:
        for field in ("{files}", "{top}", "{work}"):
            if field not in args.sim:
                raise Failed(f"the simulator command has no {field} field")
        for path in [args.netlist, args.bench] + args.models:
            if not Path(path).is_file():
                raise Failed(f"{path} not found")
        if not (Path(args.root) / "tests" / "cases").is_dir():
            raise Failed(f"{args.root} holds no tests/cases folder for the testbench")

        out.mkdir(parents=True, exist_ok=True)
        saif.unlink(missing_ok=True)
        dump = out / f"{DUMP_MODULE}.sv"
        dump.write_text(dump_source(args.timescale, args.bench_top, args.dut, saif))
        files = [dump, Path(args.bench), Path(args.netlist)] + [Path(model) for model in args.models]
        (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))

        # RUN
        work = out / "work"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir()
        command = args.sim.format(files=shlex.quote(str(out / "files.f")), top=args.bench_top,
                                  work=shlex.quote(str(work)))
        command += " " + " ".join(shlex.quote(arg) for arg in shlex.split(args.plusargs))
        print("workload activity:", command)
        started = time.monotonic()
        run = subprocess.Popen(["/bin/sh", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               cwd=Path(args.root).resolve(), start_new_session=True)
        try:
            stdout, stderr = run.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # The simulation runs below the shell, so its whole group is stopped.
            os.killpg(run.pid, signal.SIGKILL)
            run.communicate()
            raise Failed(f"the simulation did not finish in {args.timeout} s")
        finally:
            # A compiled build takes several hundred MB and is not read again.
            if not args.keep_work:
                shutil.rmtree(work, ignore_errors=True)
        seconds = time.monotonic() - started
        output = stdout + stderr
        (out / "sim.log").write_text(output)

        # VERDICT
        errors, passed, failed, cycles = bench_verdict(stdout)
        if errors or failed:
            print("\n".join((errors + failed)[:10]))
            raise Failed(f"the testbench reported {len(errors)} errors ({out / 'sim.log'})")
        if run.returncode != 0:
            print("\n".join(output.splitlines()[-20:]))
            raise Failed(f"the simulation exited with {run.returncode} ({out / 'sim.log'})")
        if not passed:
            print("\n".join(output.splitlines()[-20:]))
            raise Failed(f"the testbench ended without BENCH PASS ({out / 'sim.log'})")
        duration, unit = check_saif(saif, args.bench_top, args.dut)
    except (Failed, OSError) as error:
        print(f"WORKLOAD ACTIVITY FAIL: {error}")
        return 1

    print(f"workload {args.plusargs}: {cycles} cycles, simulation {seconds:.0f} s")
    print(f"WORKLOAD ACTIVITY PASS: {saif}, {saif.stat().st_size / 1e6:.1f} MB, duration {duration} x {unit}, "
          f"scope {args.bench_top}/{args.dut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
