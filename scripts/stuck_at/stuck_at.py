#!/usr/bin/env python3

import argparse
import fnmatch
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import Unreadable, classify_cells, pin_directions, read_chains, read_liberty, read_verilog  # noqa: E402
from model import Model  # noqa: E402
import flush  # noqa: E402
import sat_patterns  # noqa: E402

TIED = {0: "tied by tie cells", 1: "tied by test_mode", 2: "tied by reset held inactive",
        3: "tied by scan_en low in capture"}
BLOCKED = {0: "blocked by tie cells", 1: "blocked by test_mode", 2: "blocked by reset held inactive",
           3: "blocked by scan_en low in capture"}
CLOCK = "clock network (flush)"
CREDITED = (CLOCK, "scan path (flush)", "scan enable tree (flush)", "scan enable pin (flush)")
UNTESTABLE = tuple(TIED.values()) + tuple(BLOCKED.values()) + ("unconnected", "redundant (proved)")
SAT_CLASSES = {"redundant": "redundant (proved)", "needs macro data": "needs SRAM data",
               "aborted": "aborted by the SAT budget"}
SPARE_TIED = "tied (stuck at its constant value)"
SPARE_FLOP = "spare flop (clock tied, never captures)"
SPARE_OPEN = "unobservable (open outputs, spare flops)"


def left_by_random(patterns):
    return ("SRAM outputs (X at the site)", "behind SRAM outputs (X at capture)",
            f"not detected by {patterns} patterns")


def read_results(path):
    results = {}
    header = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header = line
            continue
        fields = line.split()
        results[int(fields[0])] = fields[1:]
    return header, results


def classify(fields, patterns):
    if fields[0] == "D":
        return "detected"
    flags = dict(flag.split("=") if "=" in flag else (flag, "") for flag in fields[1:])
    if "const" in flags:
        return TIED[int(flags["const"])]
    if flags.get("blocked") == "S":
        return "SRAM inputs only" if "sink" in flags else "unconnected"
    if "blocked" in flags:
        return BLOCKED[int(flags["blocked"])]
    if "xsite" in flags:
        return "SRAM outputs (X at the site)"
    if "possible" in flags:
        return "behind SRAM outputs (X at capture)"
    return f"not detected by {patterns} patterns"


# Spare classes, with the reason a fault stays undetected
def spare_class(name, fault, spare_flops):
    if name == TIED[0]:
        return SPARE_TIED
    if name == "detected" or name == "detected by SAT patterns":
        return name
    if fault.site.split("/")[0] in spare_flops:
        return SPARE_FLOP
    if name == "unconnected":
        return SPARE_OPEN
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="scan chain order; without it the netlist must hold no flops")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--sim", required=True, help="the compiled fault simulator")
    parser.add_argument("--test-mode", action="append", default=[], metavar="PORT")
    parser.add_argument("--scan-enable", action="append", default=[], metavar="PORT")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT",
                        help="active-low reset port, held inactive in capture")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--stale", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--vectors", help="patterns applied ahead of the random ones")
    parser.add_argument("--sat", action="store_true", help="generate patterns for the faults left by SAT")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="instance names of spare cells (shell pattern); their faults and those of their "
                             "tie cells are counted apart")
    parser.add_argument("--used", action="append", default=[], metavar="INSTANCE",
                        help="a spare cell that a metal-only change put to use; it and the tie cells that hold "
                             "its inputs count as logic, and their faults are also listed by class")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = read_verilog(args.netlist)
        chains = read_chains(args.chains) if args.chains else {}
        library = read_liberty(args.liberty)
        macros = {}
        for path in args.macro_liberty:
            macros.update(pin_directions(read_liberty(path)))
        cells = classify_cells(library, sorted({instance.cell for instance in netlist.instances}), macros)
        holds = {port: (1, "test_mode") for port in args.test_mode}
        holds.update({port: (0, "scan_enable") for port in args.scan_enable})
        holds.update({port: (1, "reset") for port in args.reset})
        spares = set()
        for pattern in args.spare:
            matched = {instance.name for instance in netlist.instances if fnmatch.fnmatchcase(instance.name, pattern)}
            if not matched:
                raise Unreadable(f"spare pattern '{pattern}' matches no instance of {args.netlist}")
            spares |= matched
        instances = {instance.name: instance for instance in netlist.instances}
        for name in args.used:
            if name not in spares:
                raise Unreadable(f"spare in use {name} is not a spare cell of {args.netlist}")
        spares -= set(args.used)

        # Tie cells that hold an input of a spare in use
        used_group = set(args.used)
        drivers = {}
        for instance in netlist.instances:
            if cells[instance.cell].kind == "tie":
                for nets in instance.pins.values():
                    for net in nets:
                        drivers[net] = instance.name
        for name in args.used:
            for nets in instances[name].pins.values():
                used_group |= {drivers[net] for net in nets if net in drivers}
        spares -= used_group
        model = Model(netlist, cells, chains, holds, spares)
    except (Unreadable, OSError) as error:
        print(f"stuck-at: {error}", file=sys.stderr)
        return 2
    model_path = out / "model.txt"
    model.write(model_path)
    built = time.time() - started

    # SIMULATION
    command = [args.sim, str(model_path), str(out / "results.txt"), "--seed", str(args.seed),
               "--patterns", str(args.patterns), "--stale", str(args.stale), "--threads", str(args.threads)]
    if args.vectors:
        command += ["--vectors", args.vectors]
    with open(out / "simulation.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"stuck-at: the fault simulator exited {status}, see {out / 'simulation.log'}", file=sys.stderr)
        print((out / "simulation.log").read_text()[-2000:], file=sys.stderr)
        return 2
    header, results = read_results(out / "results.txt")
    patterns = int(header.split()[2])
    given = int(header.split()[4])
    seconds = float(header.split("seconds")[1].split()[0])

    # DETERMINISTIC PATTERNS
    # Faults left by the random patterns get one SAT run each; the patterns found are
    # fault simulated like the random ones, and only what that detects is counted.
    generated = {}
    confirmed = {}
    if args.sat:
        targets = [fault.id for fault in model.faults
                   if fault.record is not None and not fault.credit
                   and classify(results[fault.id], patterns) in left_by_random(patterns)]
        sat_started = time.time()
        generated = sat_patterns.run(model_path, targets, args.threads)
        sat_seconds = time.time() - sat_started
        rows = [row for status, row in generated.values() if status == "sat"]
        (out / "sat_vectors.txt").write_text("".join(row + "\n" for row in rows))
        (out / "sat_targets.txt").write_text("".join(f"{fault_id}\n" for fault_id in targets))
        if rows:
            command = [args.sim, str(model_path), str(out / "sat_results.txt"), "--seed", str(args.seed),
                       "--patterns", "0", "--threads", str(args.threads),
                       "--vectors", str(out / "sat_vectors.txt"), "--only", str(out / "sat_targets.txt")]
            with open(out / "sat_simulation.log", "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            if status != 0:
                print(f"stuck-at: the fault simulator exited {status} on the SAT patterns", file=sys.stderr)
                return 2
            _, confirmed = read_results(out / "sat_results.txt")
        deterministic = len(rows)

    # CLASSES
    flush_seen = flush.scan_enable_seen(model)
    spare_flops = {instance.name for instance in model.spare_flops}
    classes = Counter()
    spare_classes = Counter()
    used_classes = Counter()
    undetected = []
    spare_rows = []
    for fault in model.faults:
        if fault.record is None:
            name = CLOCK
        elif fault.id not in results:
            print(f"stuck-at: no result for fault {fault.id} ({fault.site})", file=sys.stderr)
            return 2
        else:
            name = classify(results[fault.id], patterns)
            if name != "detected" and fault.credit:
                name = fault.credit
                if name == "scan enable pin (flush)" and fault.site not in flush_seen:
                    name = "scan enable pin, not seen in the flush"
            elif fault.id in generated:
                status = generated[fault.id][0]
                if fault.id in confirmed and confirmed[fault.id][0] == "D":
                    name = "detected by SAT patterns"
                elif status == "sat":
                    name = "SAT pattern not confirmed"
                else:
                    name = SAT_CLASSES[status]
        if fault.spare:
            name = spare_class(name, fault, spare_flops)
            spare_classes[name] += 1
            spare_rows.append((name, fault.site, fault.value))
            continue
        classes[name] += 1
        if "/" in fault.site and fault.site.split("/")[0] in used_group:
            used_classes[name] += 1
        if name != "detected":
            undetected.append((name, fault.site, fault.value))
    total = len(model.faults) - len(spare_rows)
    detected = classes["detected"] + classes["detected by SAT patterns"]
    credited = sum(classes[name] for name in CREDITED)
    untestable = sum(classes[name] for name in UNTESTABLE)
    elapsed = time.time() - started

    with open(out / "undetected.tsv", "w") as file:
        file.write("class\tsite\tstuck_at\n")
        for name, site, value in sorted(undetected):
            file.write(f"{name}\t{site}\t{value}\n")
    if args.spare:
        with open(out / "spare.tsv", "w") as file:
            file.write("class\tsite\tstuck_at\n")
            for name, site, value in sorted(spare_rows):
                file.write(f"{name}\t{site}\t{value}\n")

    curve = [line for line in (out / "simulation.log").read_text().splitlines() if line.startswith("patterns")]
    lines = [
        f"netlist            {args.netlist}",
        f"top                {netlist.top}",
        f"scan flops         {sum(len(chain['instances']) for chain in chains.values())} in {len(chains)} chains",
        f"faults             {total} (stuck-at 0 and 1 on every pin of every logic cell and port, uncollapsed)",
        f"patterns           {patterns - given} random (seed {args.seed})"
        + (f", {given} given" if given else "")
        + (f", {deterministic} from SAT for {len(generated)} faults" if args.sat else ", no SAT phase"),
        f"detected           {detected} in capture, {credited} more credited to the chain flush",
        f"fault coverage     {100.0 * detected / total:.2f}% in capture, "
        f"{100.0 * (detected + credited) / total:.2f}% with the flush",
        f"proved untestable  {untestable}",
        f"test coverage      {100.0 * (detected + credited) / (total - untestable):.2f}% "
        f"(with the flush, of the faults not proved untestable)",
        f"run time           {elapsed:.0f} s ({built:.0f} s reading, {seconds:.0f} s simulating"
        + (f", {sat_seconds:.0f} s in SAT" if args.sat else "") + f", on {args.threads} threads)",
        "",
        "class                                      faults",
    ]
    for name, count in sorted(classes.items(), key=lambda item: (item[0] != "detected", -item[1])):
        lines.append(f"{name:<42} {count:>7}")
    if args.spare:
        spare_detected = spare_classes["detected"] + spare_classes["detected by SAT patterns"]
        added = len(model.spares - spares)
        lines += [
            "",
            f"spare cells        {len(spares)} matching {' '.join(args.spare)} ({len(spare_flops)} of them flops)"
            + (f" and {added} tie cells whose loads are all spares" if added else ""),
            f"spare faults       {len(spare_rows)}, {spare_detected} detected, left out of the figures above",
            "",
            "spare class                                faults",
        ]
        for name, count in sorted(spare_classes.items(), key=lambda item: (not item[0].startswith("detected"),
                                                                          -item[1])):
            lines.append(f"{name:<42} {count:>7}")
    if args.used:
        lines += [
            "",
            f"spares in use      {' '.join(sorted(args.used))}",
            f"their tie cells    {' '.join(sorted(used_group - set(args.used))) or 'none'}",
            f"their faults       {sum(used_classes.values())}, counted as logic in the figures above",
            "",
            "class of their faults                      faults",
        ]
        for name, count in sorted(used_classes.items(), key=lambda item: (item[0] != "detected", -item[1])):
            lines.append(f"{name:<42} {count:>7}")
    lines += ["", "random patterns against the modelled faults"] + curve
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")

    # A SAT pattern that the simulator does not confirm means the two models disagree.
    unconfirmed = classes["SAT pattern not confirmed"] + spare_classes["SAT pattern not confirmed"]
    if unconfirmed:
        print(f"stuck-at: {unconfirmed} SAT patterns not confirmed by the simulator", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
