#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ERROR = re.compile(r"^ERROR \S+ cycle \d+: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def main():
    parser = argparse.ArgumentParser(description="Where the testbench's runs missed, from their logs.")
    parser.add_argument("--logs", required=True, help="folder of run.*.log files")
    parser.add_argument("--only", action="append", required=True, metavar="PREFIX",
                        help="a miss whose message begins with this is expected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    logs = sorted(Path(args.logs).glob("run.*.log"))
    if not logs:
        print(f"bench misses: no run logs in {args.logs}")
        return 2
    rows = []
    expected = []
    other = []
    for log in logs:
        verdict = None
        run_expected = run_other = 0
        for line in log.read_text(errors="replace").splitlines():
            match = ERROR.match(line)
            if match:
                if match.group(1).startswith(tuple(args.only)):
                    run_expected += 1
                    expected.append(f"{log.name}: {match.group(1)}")
                else:
                    run_other += 1
                    other.append(f"{log.name}: {match.group(1)}")
            elif VERDICT.match(line):
                verdict = VERDICT.match(line).group(1)
        if verdict is None:
            print(f"bench misses: {log} has no BENCH PASS or FAIL line")
            return 2
        if verdict == "FAIL" and run_expected + run_other == 0:
            other.append(f"{log.name}: BENCH FAIL without an ERROR line")
            run_other += 1
        rows.append((log.name[len("run."):-len(".log")], verdict, run_expected, run_other))

    lines = [f"{'run':28s} {'verdict':7s} {'expected':>8s} {'other':>6s}"]
    lines += [f"{name:28s} {verdict:7s} {count:8d} {others:6d}" for name, verdict, count, others in rows]
    lines += ["", f"Expected misses (message begins with {' or '.join(args.only)}): {len(expected)}"]
    lines += expected + ["", f"Other misses: {len(other)}"] + other
    if other:
        result = f"bench misses: FAIL, {len(other)} miss(es) outside {' '.join(args.only)}"
    elif not expected:
        result = f"bench misses: FAIL, no miss at {' '.join(args.only)}"
    else:
        result = (f"bench misses: PASS, {len(expected)} miss(es) in {sum(1 for row in rows if row[2])} of "
                  f"{len(rows)} runs, all at {' '.join(args.only)}")
    lines += ["", result]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 1]))
    for line in other[:20]:
        print(line)
    print(result)
    return 0 if expected and not other else 1


if __name__ == "__main__":
    sys.exit(main())
