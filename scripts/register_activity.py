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

PROBE = "tests/power_probe.sv"
NOTCHES = [f"u_notch.u_notch_{n}" for n in range(4)]
SRAMS = [f"u_buffer.u_sram_{n}" for n in range(6)]

# EXPECTED LINES
GROUPS = [(group, notch) for notch in NOTCHES
          for group in ("notch_input", "notch_held_load", "notch_output", "notch_enabled", "notch_busy")]
GROUPS += [
    ("hb1_line", "u_interp.u_hb1"),
    ("hb1_out_even", "u_interp.u_hb1"),
    ("hb1_out_odd", "u_interp.u_hb1"),
    ("hb1_busy", "u_interp.u_hb1"),
    ("hb2_line", "u_interp.u_hb2"),
    ("hb2_out_filtered_0", "u_interp.u_hb2"),
    ("hb2_busy", "u_interp.u_hb2"),
    ("afe_data", "u_interp"),
    ("engine_clock", "u_engine"),
    ("engine_settings", "u_engine"),
    ("engine_wrap", "u_engine.u_datapath"),
    ("engine_hold", "u_engine.u_datapath"),
    ("engine_pair", "u_engine.u_datapath"),
    ("engine_sample", "u_engine.u_datapath"),
    ("engine_clip", "u_engine.u_datapath"),
]
GROUPS += [(group, sram) for sram in SRAMS
           for group in ("sram_read", "sram_write", "sram_din_low", "sram_din_high", "sram_address",
                         "sram_rdata_change")]
GROUPS += [
    ("engine_read_sample", "u_buffer"),
    ("engine_read_sample_used", "u_buffer"),
    ("drain_read_sample", "u_buffer"),
    ("drain_read_sample_used", "u_buffer"),
    ("fill_data", "u_ifft_rx"),
    ("drain_sample", "u_drain"),
    ("commit_hold", "u_commit"),
    ("commit_shadow", "u_commit"),
    ("register_write", "u_regs"),
]
VALUES = [("notch_enable_at_end", notch) for notch in NOTCHES]
READS = SRAMS

COUNT_LINE = re.compile(r"PROBE (\w+) ([\w.]+) (\d+) (\d+) (\d+) (\d+)")
VALUE_LINE = re.compile(r"PROBE_VALUE (\w+) ([\w.]+) ([01xz])")
READ_LINE = re.compile(r"PROBE_READ ([\w.]+) (\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\d+)")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def parse(output):
    counts = {}
    values = {}
    reads = {}
    faults = []
    for line in output.splitlines():
        if not line.startswith("PROBE"):
            continue
        match = COUNT_LINE.fullmatch(line.strip())
        if match:
            key = (match.group(1), match.group(2))
            clock, enable, flops, unknown = (int(match.group(n)) for n in range(3, 7))
            if key not in GROUPS:
                faults.append(f"unexpected group: {line}")
            elif key in counts:
                faults.append(f"group printed twice: {line}")
            elif unknown:
                faults.append(f"enable unknown in {unknown} cycles: {line}")
            elif enable > clock:
                faults.append(f"more enabled cycles than clock edges: {line}")
            counts[key] = (clock, enable, flops)
            continue
        match = VALUE_LINE.fullmatch(line.strip())
        if match:
            key = (match.group(1), match.group(2))
            if key not in VALUES or key in values:
                faults.append(f"unexpected or repeated value: {line}")
            values[key] = match.group(3)
            continue
        match = READ_LINE.fullmatch(line.strip())
        if match:
            timing = [int(match.group(n)) for n in range(2, 8)]
            if match.group(1) not in READS or match.group(1) in reads:
                faults.append(f"unexpected or repeated read timing: {line}")
            elif timing[5]:
                faults.append(f"{timing[5]} read words arrived without a request: {line}")
            reads[match.group(1)] = timing
            continue
        faults.append(f"probe line not understood: {line}")

    for key in GROUPS:
        if key not in counts:
            faults.append(f"no probe line for {key[0]} {key[1]}")
        elif counts[key][0] == 0:
            faults.append(f"no clock edge counted for {key[0]} {key[1]}")
    for key in VALUES:
        if key not in values:
            faults.append(f"no probe value for {key[0]} {key[1]}")
    for sram in READS:
        if sram not in reads:
            faults.append(f"no read timing for {sram}")
    return counts, values, reads, faults


def write_table(path, counts):
    rows = ["group\tinstance\tclock_edges\tenable_edges\tenable_share_percent\tflops"]
    for group, instance in GROUPS:
        clock, enable, flops = counts[(group, instance)]
        rows.append(f"{group}\t{instance}\t{clock}\t{enable}\t{share(enable, clock):.3f}\t{flops}")
    path.write_text("\n".join(rows) + "\n")


def summary_lines(counts, values, reads, plusargs, seconds):
    def percent(group, instance):
        clock, enable, _ = counts[(group, instance)]
        return f"{share(enable, clock):.2f}%"

    clock = counts[("afe_data", "u_interp")][0]
    lines = [f"Register activity of {plusargs}: {clock} dsp_clk edges out of reset, "
             f"{counts[('register_write', 'u_regs')][0]} hclk edges, simulation {seconds:.0f} s wall time."]

    lines.append("")
    lines.append("Notches (input, held load, output, enabled, busy, enable at the end):")
    for notch in NOTCHES:
        lines.append(f"  {notch}: {percent('notch_input', notch)}, {counts[('notch_held_load', notch)][1]} loads, "
                     f"{percent('notch_output', notch)}, {percent('notch_enabled', notch)}, "
                     f"{percent('notch_busy', notch)}, {values[('notch_enable_at_end', notch)]}")

    lines.append("")
    lines.append(f"Interpolator: hb1 line {percent('hb1_line', 'u_interp.u_hb1')}, "
                 f"hb1 busy {percent('hb1_busy', 'u_interp.u_hb1')}, "
                 f"hb2 line {percent('hb2_line', 'u_interp.u_hb2')}, "
                 f"hb2 busy {percent('hb2_busy', 'u_interp.u_hb2')}, "
                 f"afe_data {percent('afe_data', 'u_interp')}.")

    samples = counts[("engine_sample", "u_engine.u_datapath")][1]
    clipped = counts[("engine_clip", "u_engine.u_datapath")][1]
    lines.append(f"Clip engine: clock enabled {percent('engine_clock', 'u_engine')}, "
                 f"{counts[('engine_settings', 'u_engine')][1]} jobs, "
                 f"{clipped} of {samples} pass samples clipped ({share(clipped, samples):.3f}%).")

    lines.append("")
    lines.append("Buffer SRAMs (read, write, rdata changes, words read, "
                 "cycles from ren_q to the first and last lane taken from rdata):")
    for sram in SRAMS:
        words, first_least, first_most, last_least, last_most, _ = reads[sram]
        lines.append(f"  {sram}: {percent('sram_read', sram)}, {percent('sram_write', sram)}, "
                     f"{percent('sram_rdata_change', sram)}, {words}, "
                     f"{first_least} to {first_most}, {last_least} to {last_most}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="RTL and testbench file lists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("REGISTER_ACTIVITY_SIM"),
                        help="simulator command with {files} and {top} fields (default $REGISTER_ACTIVITY_SIM)")
    parser.add_argument("--plusargs", default="+test=workload +seed=1", help="testbench run")
    parser.add_argument("--define", action="append", default=[],
                        help="probe variant (POWER_PROBE_DROP_LINE leaves out the hclk group)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    # FILE LIST
    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise ValueError("no simulator command with {files} and {top} (--sim or $REGISTER_ACTIVITY_SIM)")
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        sources = design["files"] + bench["files"] + [PROBE] + args.models
        includes = (design.get("inc") or []) + (bench.get("inc") or [])
        for path in sources:
            if not Path(path).is_file():
                raise ValueError(f"{path} not found")
    except (ValueError, KeyError, OSError) as error:
        print(f"register activity: cannot run: {error}")
        return 1

    # The bench and the RTL set no time unit of their own, so the design's
    # is given in a file read ahead of them.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    timescale = out / "timescale.sv"
    timescale.write_text(f"`timescale {bench['timescale']}\n")
    lines = [f"+incdir+{Path(path).resolve()}" for path in includes]
    lines += [f"+define+{name}" for name in args.define]
    lines += [str(timescale.resolve())] + [str(Path(path).resolve()) for path in sources]
    (out / "files.f").write_text("\n".join(lines) + "\n")

    # RUN
    command = shlex.split(args.sim.format(files=out / "files.f", top=bench["top"])) + shlex.split(args.plusargs)
    print("register activity:", " ".join(command))
    started = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"register activity: simulation did not finish: {error}")
        return 1
    seconds = time.monotonic() - started
    output = run.stdout + run.stderr
    (out / "sim.log").write_text(output)

    # VERDICT
    # The figures count only from a bench run that passed in full.
    bench_errors = [line for line in output.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
    if run.returncode != 0 or bench_errors or "BENCH PASS" not in output:
        print("\n".join((bench_errors or output.splitlines())[-20:]))
        print(f"register activity: FAIL, the bench did not pass (simulator exit {run.returncode})")
        return 1
    counts, values, reads, faults = parse(output)
    if faults:
        print("\n".join(faults))
        print(f"register activity: FAIL, {len(faults)} fault(s) in the probe lines")
        return 1

    # REPORT
    write_table(out / "register_activity.tsv", counts)
    summary = summary_lines(counts, values, reads, args.plusargs, seconds)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"register activity: pass, {len(GROUPS)} groups in {out / 'register_activity.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
