#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "engine_tb.sv"
TOP = "engine_tb"
TAP_COUNTS = range(13, 26, 2)
WORDS = 2048
BEATS = 4096
PASSES = 3
COEFS = 13
FULL_SCALE = 32767
LOW_TONE = 33
HIGH_TONE = 3478
CASE_NAMES = ("unclipped", "heavy", "random")

RESULT_LINE = re.compile(
    r"engine bench: taps (\d+) symbol (\d+) buffer (-?\d+) words (\d+) mismatches (\d+) fill (\d+) "
    r"writes (\d+) (\d+) (\d+) (\d+) reads (\d+) (\d+) (\d+) (\d+) passes (-?\d+) (-?\d+) job (-?\d+)$")
END_LINE = re.compile(r"engine bench: end, (\d+) time-out\(s\), (\d+) failure\(s\)$")


class Unrunnable(Exception):
    pass


def load_model(source):
    path = Path(source) / "model" / "txdfe_model.py"
    if not path.is_file():
        raise Unrunnable(f"{path} not found")
    spec = importlib.util.spec_from_file_location("txdfe_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


# SCHEDULE
# The pass length of the specification's slot plan: e extra result stages
# bring the write request 2 or 3 cycles after the read request in its slot.
def schedule(taps):
    h = (taps - 1) // 2
    prime = (h + 3) // 4 * 4
    extra = next(e for e in range(4) if (h + 6 + 6 + e - 1) % 4 in (2, 3))
    return {"prime_words": prime // 4, "pass": prime + h + 8192 + 6 + 6 + 1 + extra}


# CASES
def ofdm_symbol(rng, rms):
    spectrum = np.zeros(4097, dtype=complex)
    count = HIGH_TONE - LOW_TONE + 1
    spectrum[LOW_TONE:HIGH_TONE + 1] = rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)
    x = np.fft.irfft(spectrum, 8192)
    x = x * (rms / np.sqrt(np.mean(x * x)))
    return np.clip(np.round(x), -32768, FULL_SCALE).astype(np.int64)


def lowpass(h, cutoff):
    k = np.arange(-h, h + 1)
    taps = np.sinc(2 * cutoff * k) * np.kaiser(2 * h + 1, 5.0)
    taps = taps / taps.sum() * 2048
    coef = [int(round(v)) for v in taps[h:]]
    coef[0] = min(coef[0], 2047)
    return coef


def make_cases(taps):
    h = (taps - 1) // 2
    rng = np.random.default_rng(taps)
    cases = []

    # No sample above the threshold, so every correction is zero
    symbol = ofdm_symbol(rng, 4000.0)
    threshold = 30000
    if np.abs(symbol).max() >= threshold:
        raise Unrunnable(f"{taps} taps: the unclipped symbol reaches the threshold")
    cases.append((symbol, threshold, lowpass(h, 0.2)))

    # A third of the samples above the threshold
    cases.append((ofdm_symbol(rng, 9000.0), 9000, lowpass(h, 0.25)))

    # Sparse peaks and a filter of random taps, some small enough to round away
    rms = rng.uniform(3000.0, 7000.0)
    threshold = int(rms * rng.uniform(2.5, 3.5))
    coef = [int(rng.integers(200, 1400))] + [int(rng.integers(-300, 301)) for _ in range(h)]
    cases.append((ofdm_symbol(rng, rms), threshold, coef))
    return cases


def expected_job(model, symbol, threshold, coef):
    x = np.asarray(symbol, dtype=np.int64)
    writes = []
    for _ in range(PASSES):
        correction = model.clip_correction(x, threshold, coef)
        writes.append(int(np.any(correction.reshape(WORDS, 4) != 0, axis=1).sum()))
        x = model.clip_pass(x, threshold, coef)
    if not np.array_equal(x, model.clip_job(symbol, (threshold, coef))):
        raise Unrunnable("the counted passes differ from the model's clip job")
    return x, writes


def write_cases(model, cases, folder):
    beats, words, settings, expected = [], [], [], []
    for symbol, threshold, coef in cases:
        pairs = (symbol & 0xFFFF).reshape(-1, 2)
        beats += [f"{int(p[0]) | int(p[1]) << 16:08x}" for p in pairs]
        result, writes = expected_job(model, symbol, threshold, coef)
        words += [f"{word:016x}" for word in model.pack_words(result)]
        padded = list(coef) + [0] * (COEFS - len(coef))
        settings += [f"{threshold:04x}"] + [f"{value & 0xFFF:03x}" for value in padded]
        expected.append(writes)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "beats.hex").write_text("\n".join(beats) + "\n")
    (folder / "words.hex").write_text("\n".join(words) + "\n")
    (folder / "settings.hex").write_text("\n".join(settings) + "\n")
    return expected


# VERDICT
# Every symbol needs its result line and the run its end line, from a clean
# exit; anything missing fails the count.
def judge(output, returncode, taps, expected):
    plan = schedule(taps)
    results = {}
    for line in output.splitlines():
        match = RESULT_LINE.search(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[1]] = values
    end = [END_LINE.search(line.strip()) for line in output.splitlines()]
    end = [match for match in end if match]

    failures = [line.strip()[len("engine bench: "):] for line in output.splitlines()
                if line.startswith("engine bench: time-out")]
    for symbol, writes in enumerate(expected):
        if symbol not in results:
            failures.append(f"symbol {symbol}: no result line")
            continue
        (count, _, buffer, words, mismatches, fill, *rest) = results[symbol]
        got_writes, after_writes = rest[0:3], rest[3]
        got_reads, after_reads = rest[4:7], rest[7]
        pass_cycles, job = rest[8:10], rest[10]
        name = f"symbol {symbol} ({CASE_NAMES[symbol]})"
        if count != taps:
            failures.append(f"{name}: the bench ran at {count} taps")
        if buffer != symbol:
            failures.append(f"{name}: filled buffer {buffer}, expected {symbol}")
        if words != WORDS or mismatches:
            failures.append(f"{name}: {mismatches} of {words} words differ from the model")
        if fill != WORDS:
            failures.append(f"{name}: {fill} fill writes, expected {WORDS}")
        if got_writes != writes or after_writes:
            failures.append(f"{name}: writes a pass {got_writes} (+{after_writes} after), the model's {writes}")
        reads = WORDS + plan["prime_words"]
        if got_reads != [reads] * PASSES or after_reads:
            failures.append(f"{name}: reads a pass {got_reads} (+{after_reads} after), expected {reads}")
        if pass_cycles != [plan["pass"]] * 2:
            failures.append(f"{name}: passes 1 and 2 took {pass_cycles} cycles, the slot plan's {plan['pass']}")
        if job != PASSES * plan["pass"]:
            failures.append(f"{name}: job of {job} cycles, the slot plan's {PASSES * plan['pass']}")
    if not end:
        failures.insert(0, "no end line")
    elif int(end[-1].group(1)) or int(end[-1].group(2)):
        failures.insert(0, f"the bench ended with {end[-1].group(1)} time-out(s) and {end[-1].group(2)} failure(s)")
    if returncode is None:
        failures.insert(0, "time-out of the simulator run")
    elif returncode != 0:
        failures.append(f"simulator exit {returncode}")
    return failures, results


def source_files(source):
    rtl = sorted((Path(source) / "rtl").glob("*.sv"))
    if not rtl:
        raise Unrunnable(f"no RTL in {Path(source) / 'rtl'}")
    return [path for path in rtl if path.name.endswith("_pkg.sv")] + \
           [path for path in rtl if not path.name.endswith("_pkg.sv")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with the release's rtl/ and model/")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--sim", default=os.environ.get("ENGINE_BENCH_SIM"),
                        help="simulator command with {files} and {top} fields (default $ENGINE_BENCH_SIM)")
    parser.add_argument("--taps", type=int, nargs="+", default=list(TAP_COUNTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    try:
        if not args.sim or "{files}" not in args.sim or "{top}" not in args.sim:
            raise Unrunnable("no simulator command with {files} and {top} (--sim or $ENGINE_BENCH_SIM)")
        for taps in args.taps:
            if taps not in TAP_COUNTS:
                raise Unrunnable(f"{taps} taps is outside 13 to 25 odd")
        model = load_model(args.source)
        rtl = source_files(args.source)
        for path in [BENCH] + [Path(name) for name in args.models]:
            if not path.is_file():
                raise Unrunnable(f"{path} not found")
    except (Unrunnable, OSError, SyntaxError, ImportError) as error:
        print(f"engine bench: cannot run: {error}")
        return 2

    out = Path(args.out)
    failed = []
    started_all = time.monotonic()
    for taps in args.taps:
        folder = out / f"taps_{taps}"
        try:
            expected = write_cases(model, make_cases(taps), folder)
        except (Unrunnable, ValueError, OSError) as error:
            print(f"engine bench: cannot make the cases at {taps} taps: {error}")
            return 2
        lines = [f"+define+ENGINE_TAPS={taps}", str(BENCH)] + [str(path.resolve()) for path in rtl]
        lines += [str(Path(name).resolve()) for name in args.models]
        (folder / "files.f").write_text("\n".join(lines) + "\n")
        command = shlex.split(args.sim.format(files=folder / "files.f", top=TOP))
        command.append(f"+cases={folder.resolve()}")

        started = time.monotonic()
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output, returncode = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else error.stdout or ""
            output += f"\nsimulator stopped after {args.timeout} s\n"
            returncode = None
        except OSError as error:
            print(f"engine bench: cannot start the simulator: {error}")
            return 2
        (folder / "sim.log").write_text(output)
        seconds = time.monotonic() - started

        failures, results = judge(output, returncode, taps, expected)
        words = sum(results[s][3] for s in results)
        writes = " | ".join(" ".join(str(n) for n in results[s][6:9]) if s in results else "-"
                            for s in range(len(expected)))
        verdict = "FAIL" if failures else "PASS"
        print(f"engine bench: {taps} taps, {len(expected)} symbols, {words} words checked, "
              f"writes a pass {writes}, {seconds:.0f} s, {verdict}")
        if failures:
            failed.append(taps)
            for failure in failures[:8]:
                print(f"  {failure}")
            if not results:
                for line in output.splitlines()[-12:]:
                    print(f"  | {line}")
            print(f"  see {folder / 'sim.log'}")

    elapsed = time.monotonic() - started_all
    if failed:
        print(f"ENGINE BENCH FAIL: {len(failed)} of {len(args.taps)} tap counts ({' '.join(map(str, failed))}), "
              f"{elapsed:.0f} s")
        return 1
    print(f"ENGINE BENCH PASS: {len(args.taps)} tap counts, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
