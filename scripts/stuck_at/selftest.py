#!/usr/bin/env python3

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REDUNDANT = {("redundant (proved)", "u_bc/A", "0"), ("redundant (proved)", "u_bc/B", "0"),
             ("redundant (proved)", "u_bc/X", "0"), ("redundant (proved)", "u_or/C", "0")}


def undetected(path):
    if path.is_dir():
        path = path / "undetected.tsv"
    return {tuple(line.split("\t")) for line in path.read_text().splitlines()[1:]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    known, passed = parser.parse_known_args()
    cases, out = Path(known.cases), Path(known.out)
    common = [sys.executable, str(HERE / "stuck_at.py")] + passed + ["--patterns", "1024", "--stale", "512"]
    failures = []

    def run(name, netlist, *extra):
        folder = out / name
        command = common + ["--netlist", str(cases / netlist), "--out", str(folder)] + list(extra)
        result = subprocess.run(command, capture_output=True, text=True)
        out.mkdir(parents=True, exist_ok=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        return result.returncode, folder

    def check(name, condition, detail):
        print(f"{'pass' if condition else 'FAIL'}  {name}: {detail}")
        if not condition:
            failures.append(name)

    # Irredundant full adder: every fault detected
    status, folder = run("adder", "stuck_at_adder.v")
    check("adder", status == 0 and not undetected(folder) and "100.00% in capture" in
          (folder / "report.txt").read_text(), "all 40 faults detected")

    # Consensus term: its four faults stay undetected, and SAT proves them redundant
    status, folder = run("redundant_random", "stuck_at_redundant.v")
    left = {site for _, site, _ in undetected(folder)} if status == 0 else None
    check("redundant_random", left == {site for _, site, _ in REDUNDANT}, "random patterns leave the consensus term")
    status, folder = run("redundant_sat", "stuck_at_redundant.v", "--sat")
    check("redundant_sat", status == 0 and undetected(folder) == REDUNDANT, "SAT proves the four faults redundant")

    # Port a cancels in the second XOR, so only its own two faults stay undetected
    status, folder = run("cancel", "stuck_at_cancel.v", "--sat")
    found = undetected(folder) if status == 0 else set()
    check("cancel", found == {("redundant (proved)", "a", "0"), ("redundant (proved)", "a", "1")},
          "both faults of port a proved redundant, the rest detected")

    # Sixteen-input AND: random patterns leave it, SAT patterns finish it
    status, folder = run("wide_and", "stuck_at_wide_and.v", "--sat")
    report = (folder / "report.txt").read_text() if status == 0 else ""
    check("wide_and", "100.00% in capture" in report and "detected by SAT patterns                        82" in report,
          "82 faults left by random patterns, all detected by SAT patterns")

    # One given pattern: the unused patterns of its word must not end the propagation
    status, folder = run("vectors", "stuck_at_vectors.v", "--vectors", str(cases / "stuck_at_vectors.txt"),
                         "--patterns", "0")
    report = (folder / "report.txt").read_text() if status == 0 else ""
    left = {(site, value) for _, site, value in undetected(folder)} if status == 0 else set()
    check("vectors", "detected           10 in capture" in report and ("n_in", "1") not in left,
          "the all-zero pattern detects 10 faults, n_in stuck-at 1 among them")

    # Scan case: every undetected fault in its class
    scan = ["--chains", str(cases / "stuck_at_scan.tsv"), "--test-mode", "test_mode", "--scan-enable", "scan_en",
            "--reset", "rst_n"]
    status, folder = run("scan", "stuck_at_scan.v", *scan)
    expected = undetected(cases / "stuck_at_scan.undetected.tsv")
    found = undetected(folder) if status == 0 else set()
    detail = f"{len(expected)} undetected faults in their classes"
    if found != expected:
        detail += f", missing {sorted(expected - found)[:3]}, extra {sorted(found - expected)[:3]}"
    check("scan", found == expected, detail)

    # Spare island beside the scan case: its faults in the spare classes, the rest as in the scan case
    status, folder = run("spare", "stuck_at_spare.v", *scan, "--spare", "spare_*")
    found = undetected(folder) if status == 0 else set()
    spare = undetected(folder / "spare.tsv") if status == 0 else set()
    report = (folder / "report.txt").read_text() if status == 0 else ""
    expected_spare = undetected(cases / "stuck_at_spare.spare.tsv")
    detail = f"{len(expected_spare)} spare faults in their classes, the other undetected faults as in the scan case"
    if spare != expected_spare:
        detail += f", missing {sorted(expected_spare - spare)[:3]}, extra {sorted(spare - expected_spare)[:3]}"
    check("spare", found == expected and spare == expected_spare
          and "spare faults       36, 4 detected" in report, detail)

    # A spare flop must not pass as a scan flop, and a spare pattern must match
    for name, netlist, extra in (("spare_not_given", "stuck_at_spare.v", []),
                                 ("spare_unmatched", "stuck_at_scan.v", ["--spare", "spare_*"]),
                                 ("spare_in_chain", "stuck_at_spare.v", ["--spare", "spare_*", "--spare", "u_f1"])):
        status, _ = run(name, netlist, *scan, *extra)
        check(name, status == 2, f"exit {status}")

    # Bad inputs must stop the check
    for name, netlist in (("unknown_cell", "stuck_at_unknown_cell.v"), ("unparsed", "stuck_at_unparsed.v")):
        status, _ = run(name, netlist, *scan)
        check(name, status != 0, f"exit {status}")
    model = (out / "scan" / "model.txt").read_text() if (out / "scan" / "model.txt").exists() else ""
    broken = out / "broken_model.txt"
    broken.write_text(model + "bogus 1 2\n")
    simulator = passed[passed.index("--sim") + 1]
    status = subprocess.run([simulator, str(broken), str(out / "broken_results.txt")],
                            capture_output=True).returncode
    check("simulator_unparsed", status != 0, f"exit {status} on an unparsed model line")

    if failures:
        print(f"stuck-at selftest: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("stuck-at selftest: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
