#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import txdfe_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

WORDS = model.SYMBOL_SAMPLES // 4
SAMPLES_PER_WORD = 4
SWEEP_TAPS = range(13, 26, 2)
SRAM_3_0 = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SRAM_2_0 = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CORNER = "typ_1p20V_25C"
WRITE_WHEN = "A_MEN&A_WEN&!A_REN"
READ_WHEN = "A_MEN&!A_WEN&A_REN"
RELEASE_PATCHES = ("rel2", "rel3")


class Failed(Exception):
    pass


# CASE RECORDING
# Case keeps a burst's outcomes only as tags and the clip filter's cutoff not
# at all, so both are recorded as the builders call them.
recorded_cutoffs = []
_burst = cases.Case.burst
_clip_registers = cases.clip_registers


def recording_burst(self, symbols, outcomes, flags=cases.FLAG_FRESH):
    self.__dict__.setdefault("outcomes", []).append((list(symbols), [list(choice) for choice in outcomes]))
    return _burst(self, symbols, outcomes, flags)


def recording_clip_registers(threshold, cutoff):
    recorded_cutoffs.append((threshold, cutoff))
    return _clip_registers(threshold, cutoff)


cases.Case.burst = recording_burst
cases.clip_registers = recording_clip_registers


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check_committed(case):
    beats = []
    for samples in case.symbols:
        pairs = (samples & 0xFFFF).reshape(-1, 2)
        beats.extend(int(p[0]) | int(p[1]) << 16 for p in pairs)
    committed = read_hex(Path(cases.CASES) / f"{case.name}.in.hex")
    if beats != committed:
        raise Failed(f"{case.name}: symbols differ from the committed {case.name}.in.hex")
    index = read_hex(Path(cases.CASES) / f"{case.name}.idx.hex")
    if index[1] != len(case.symbols) or index[2] != len(case.sets):
        raise Failed(f"{case.name}: symbol or set count differs from the committed {case.name}.idx.hex")
    for number, (words, _, _) in enumerate(case.sets):
        start = index[4] + cases.SET_WORDS * number
        if index[start:start + len(words)] != words:
            raise Failed(f"{case.name}: set {number} differs from the committed {case.name}.idx.hex")


def build_cases(seed):
    built = []
    for number, builder in enumerate(cases.BUILDERS):
        recorded_cutoffs.clear()
        case = builder(np.random.default_rng(seed + number))
        case.cutoffs = list(recorded_cutoffs)
        check_committed(case)
        built.append(case)
    return built


# Every (symbol, clip set) pair that some outcome of a burst names is one job,
# counted once however many outcomes share it.
def case_jobs(case, threshold):
    jobs = {}
    for symbols, outcomes in getattr(case, "outcomes", []):
        for choice in outcomes:
            for symbol, (clip, _) in zip(symbols, choice):
                level, coef = case.sets[clip][1]
                if threshold is not None:
                    level = threshold
                jobs.setdefault((symbol, level, tuple(coef)), None)
    return list(jobs)


# WORD COUNTS
def pass_counts(x, threshold, coef):
    if len(x) != model.SYMBOL_SAMPLES:
        raise Failed(f"a pass over {len(x)} samples")
    residue = model.clip_residue(x, threshold)
    correction = model.clip_correction(x, threshold, coef)
    written = model.clip_pass(x, threshold, coef)
    corrected = np.any(correction.reshape(WORDS, SAMPLES_PER_WORD) != 0, axis=1)
    differing = np.any(written.reshape(WORDS, SAMPLES_PER_WORD) != x.reshape(WORDS, SAMPLES_PER_WORD), axis=1)

    # Word w takes residues 4w - h to 4w + 3 + h around the circle
    h = len(coef) - 1
    nonzero = residue != 0
    window = np.zeros(WORDS, dtype=bool)
    for offset in range(-h, SAMPLES_PER_WORD + h):
        window |= np.roll(nonzero, -offset)[::SAMPLES_PER_WORD]

    counts = [int(corrected.sum()), int(differing.sum()), int(window.sum())]
    if max(counts) > WORDS or len(corrected) != WORDS:
        raise Failed(f"a pass counts {max(counts)} words of {WORDS}")
    if np.any(differing & ~corrected) or np.any(corrected & ~window):
        raise Failed("counts do not nest: a differing word without a correction, "
                     "or a correction without a residue in its window")
    return counts, written


def job_counts(symbol, threshold, coef):
    x = np.asarray(symbol, dtype=np.int64)
    passes = []
    for _ in range(model.CLIP_PASSES):
        counts, x = pass_counts(x, threshold, coef)
        passes.append(counts)
    if not np.array_equal(x, model.clip_job(symbol, (threshold, coef))):
        raise Failed("three counted passes differ from the model's clip job")
    return np.array(passes)


def count_case(case, threshold):
    jobs = case_jobs(case, threshold)
    if not jobs:
        raise Failed(f"{case.name}: no clipped symbol counted")
    counts = np.array([job_counts(case.symbols[symbol], level, coef) for symbol, level, coef in jobs])
    return jobs, counts


# SOURCES OF THE ACCESS COUNTS
def rtl_pass_words(path, taps):
    text = re.sub(r"//.*", "", path.read_text())
    expressions = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text))
    values = {"CFR_TAPS": taps}

    def value(name):
        if name not in values:
            if name not in expressions:
                raise Failed(f"{path}: no localparam {name}")
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(value(match.group())), expressions[name])
            if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
                raise Failed(f"{path}: {name} = {expressions[name]} is not plain integer arithmetic")
            values[name] = eval(expression.replace("/", "//"))
        return values[name]

    return value("WORDS"), value("PRIME")


def check_patches_keep(names):
    pattern = re.compile(r"^[-+](?![-+]{2} ).*localparam\s+int\s+(%s)\s*=" % "|".join(names))
    for folder in RELEASE_PATCHES:
        for patch in sorted((ROOT / folder).glob("*.patch")):
            for line in patch.read_text().splitlines():
                if pattern.match(line):
                    raise Failed(f"{patch.relative_to(ROOT)} changes {line[1:].strip()}")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def braced(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    raise Failed("unbalanced braces")


def access_energies(folder, macro):
    path = Path(folder) / f"{macro}_{CORNER}.lib"
    if not path.is_file():
        raise Failed(f"{path}: not found")
    text = strip_comments(path.read_text())
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Failed(f"{path}: units other than 1 pF and 1 V, so energies are not in pJ")
    clock = re.search(r"\bpin\s*\(\s*A_CLK\s*\)", text)
    if not clock:
        raise Failed(f"{path}: no pin A_CLK")
    block = braced(text, clock.start())
    energies = {}
    for group in re.finditer(r"internal_power\s*\(\s*\)", block):
        body = braced(block, group.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-+.\deE]+)\s*\)', body)
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-+.\deE]+)\s*\)', body)
        if not (when and rise and fall):
            raise Failed(f"{path}: an internal_power group of A_CLK without when, rise and fall")
        energies[re.sub(r"\s", "", when.group(1))] = float(rise.group(1)) + float(fall.group(1))
    for when in (WRITE_WHEN, READ_WHEN):
        if when not in energies:
            raise Failed(f"{path}: A_CLK has no internal power when {when}")
    return energies[WRITE_WHEN], energies[READ_WHEN], path


def power_mw(reads, writes, write_pj, read_pj, rate):
    return rate * (reads * read_pj + writes * write_pj) * 1e-9


# REPORT
def table(headers, rows):
    cells = [list(headers)] + [[str(cell) for cell in row] for row in rows]
    width = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * w for w in width)

    def line(row):
        return "  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def spread(values):
    return f"{values.min():.0f} / {values.mean():.1f} / {values.max():.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=20261, help="the vector generator's seed")
    parser.add_argument("--threshold", type=int, help="clip every job at this threshold in place of its own")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                              "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--engine", default=str(ROOT / "rtl" / "cfr_engine.sv"))
    args = parser.parse_args()

    try:
        built = build_cases(args.seed)
        lines = [f"Cases of tests/gen_cases.py at seed {args.seed}, symbols and sets equal to the committed vectors"
                 + (f", every job clipped at {args.threshold}" if args.threshold is not None else "")]
        totals = {}
        for case in built:
            jobs, counts = count_case(case, args.threshold)
            totals[case.name] = (jobs, counts)
            settings = sorted({(level, len(coef) * 2 - 1) for _, level, coef in jobs})
            lines += ["", f"{case.name}: {len({job[0] for job in jobs})} symbols, {len(jobs)} jobs, "
                      f"{len(jobs) * model.CLIP_PASSES} passes, "
                      + ", ".join(f"threshold {level} at {taps} taps" for level, taps in settings)]
            rows = []
            for number in range(model.CLIP_PASSES):
                rows.append([number + 1] + [spread(counts[:, number, kind]) for kind in range(3)])
            rows.append(["job"] + [spread(counts[:, :, kind].sum(axis=1)) for kind in range(3)])
            lines += table(["Pass", "Corrected (min / mean / max)", "Differing", "Window"], rows)

        if sum(int(counts[:, :, 0].sum()) for _, counts in totals.values()) == 0:
            raise Failed("no word changes: nothing measured")

        # Per-symbol accesses by role
        taps = model.CFR_TAPS
        check_patches_keep(["H", "PRIME", "WORDS"])
        pass_words, prime = rtl_pass_words(Path(args.engine), taps)
        if model.DRAINED_SAMPLES % SAMPLES_PER_WORD or model.PREFIX_START % SAMPLES_PER_WORD:
            raise Failed("the drained samples do not start and end on word boundaries")
        rate = model.SAMPLE_RATE / model.DRAINED_SAMPLES
        fill_writes = WORDS
        engine_reads = model.CLIP_PASSES * pass_words
        drain_reads = model.DRAINED_SAMPLES // SAMPLES_PER_WORD
        write_pj, read_pj, liberty = access_energies(args.liberty_dir, SRAM_3_0)
        old_write_pj, old_read_pj, old_liberty = access_energies(args.liberty_dir, SRAM_2_0)
        reads = engine_reads + drain_reads
        goal = power_mw(reads, fill_writes + model.CLIP_PASSES * WORDS, old_write_pj, old_read_pj, rate)
        fixed = power_mw(reads, fill_writes, write_pj, read_pj, rate)
        allowed = (goal - fixed) / power_mw(0, 1, write_pj, read_pj, rate)

        lines += ["", "Per symbol, summed over the three passes of each job (mean and max over jobs), and the "
                  "release 3.1 SRAM access power if every symbol wrote like this case's mean"]
        rows = []
        for name, (jobs, counts) in totals.items():
            job = counts.sum(axis=1)
            rows.append([name, len(jobs)] + [f"{job[:, kind].mean():.1f} ({job[:, kind].max()})" for kind in range(3)]
                        + [f"{fixed + power_mw(0, job[:, 0].mean(), write_pj, read_pj, rate):.2f}"])
        lines += table(["Case", "Jobs", "Corrected", "Differing", "Window", "3.1 (mW)"], rows)

        workload = totals["workload"][1].sum(axis=1)
        engine_writes = workload[:, 0].mean()
        lines += ["", f"SRAM accesses a symbol on the workload ({len(workload)} symbols), {taps} taps"]
        rows = [
            ["fill writes", fill_writes, fill_writes, f"{model.SYMBOL_SAMPLES} samples, 4 a word"],
            ["engine reads", engine_reads, engine_reads,
             f"{model.CLIP_PASSES} passes x (PRIME / 4 = {prime // 4} + {WORDS}), WORDS in {Path(args.engine).name}"],
            ["engine writes", model.CLIP_PASSES * WORDS, f"{engine_writes:.1f}",
             f"3.0 writes every word, 3.1 the corrected ones (max {workload[:, 0].max()})"],
            ["drain reads", drain_reads, drain_reads, f"{model.PREFIX_SAMPLES} prefix and {model.SYMBOL_SAMPLES} samples"],
            ["reads", reads, reads, ""],
            ["writes", fill_writes + model.CLIP_PASSES * WORDS, f"{fill_writes + engine_writes:.1f}", ""],
        ]
        lines += table(["Role", "3.0", "3.1", "From"], rows)

        rows = [
            ["2.0, six 1024x64 (goal)", "", f"{goal:.3f}"],
            ["3.0, every write", f"{power_mw(reads, fill_writes + model.CLIP_PASSES * WORDS, write_pj, read_pj, rate):.3f}",
             ""],
            ["3.1, workload mean", f"{fixed + power_mw(0, engine_writes, write_pj, read_pj, rate):.3f}", ""],
            ["3.1, workload's worst symbol",
             f"{fixed + power_mw(0, workload[:, 0].max(), write_pj, read_pj, rate):.3f}", ""],
            ["3.1, no engine write", f"{fixed:.3f}", ""],
        ]
        lines += ["", f"SRAM access power of one copy at {rate:.0f} symbols a second, typical corner (mW)",
                  f"  {SRAM_3_0}: write {write_pj} pJ, read {read_pj} pJ ({liberty})",
                  f"  {SRAM_2_0}: write {old_write_pj} pJ, read {old_read_pj} pJ ({old_liberty})"]
        lines += table(["Release", "2048x64", "1024x64"], rows)

        # Tap counts
        workload_case = next(case for case in built if case.name == "workload")
        workload_jobs = totals["workload"][0]
        if len(workload_case.cutoffs) != 1 or len({job[1:] for job in workload_jobs}) != 1:
            raise Failed("the workload case has more than one clip set")
        designed, cutoff = workload_case.cutoffs[0]
        _, threshold, workload_coef = workload_jobs[0]
        if args.threshold is None and designed != threshold:
            raise Failed(f"the workload's threshold {threshold} is not the designed {designed}")
        symbols = [workload_case.symbols[job[0]] for job in workload_jobs]
        rows = []
        for sweep_taps in SWEEP_TAPS:
            saved = cases.COEFS
            cases.COEFS = (sweep_taps + 1) // 2
            try:
                values = _clip_registers(designed, cutoff)
            finally:
                cases.COEFS = saved
            coef = tuple(model.signed(values["CLIP_COEF_%d" % k], 12) for k in range((sweep_taps + 1) // 2))
            if sweep_taps == taps and coef != workload_coef:
                raise Failed(f"the {taps}-tap design differs from the workload's coefficients")
            counts = np.array([job_counts(symbol, threshold, coef) for symbol in symbols]).sum(axis=1)
            sweep_words, sweep_prime = rtl_pass_words(Path(args.engine), sweep_taps)
            sweep_reads = model.CLIP_PASSES * sweep_words + drain_reads
            sweep_fixed = power_mw(sweep_reads, fill_writes, write_pj, read_pj, rate)
            every = power_mw(sweep_reads, fill_writes + model.CLIP_PASSES * WORDS, write_pj, read_pj, rate)
            skipped = sweep_fixed + power_mw(0, counts[:, 0].mean(), write_pj, read_pj, rate)
            rows.append([sweep_taps, sweep_prime, model.CLIP_PASSES * sweep_words,
                         f"{counts[:, 0].mean():.1f} ({counts[:, 0].max()})", f"{counts[:, 1].mean():.1f}",
                         f"{counts[:, 2].mean():.1f}", f"{every:.3f}", f"{skipped:.3f}",
                         "yes" if skipped <= goal else "no"])
        lines += ["", f"Workload symbols at threshold {threshold} and cutoff {cutoff} with the filter designed "
                  "at each tap count (only the 13-tap set is in the vectors and the design)"]
        lines += table(["Taps", "Prime", "Engine reads", "Corrected", "Differing", "Window", "3.0 (mW)",
                        "3.1 (mW)", "Goal"], rows)

        mean_power = fixed + power_mw(0, engine_writes, write_pj, read_pj, rate)

        # The workload run's SRAM accesses in all, for the netlist count to match.
        run_writes = len(workload) * fill_writes + int(workload[:, 0].sum())
        run_reads = len(workload) * reads
        lines += ["", f"workload run: {run_writes} writes and {run_reads} reads in all"]
        lines += ["", f"writeback count: {taps} taps, workload {engine_writes:.1f} of {model.CLIP_PASSES * WORDS} "
                  f"engine writes a symbol remain, {mean_power:.3f} mW against the goal of {goal:.3f} mW; "
                  f"the goal allows {allowed:.0f} engine writes a symbol",
                  "writeback count: the goal "
                  + ("can" if mean_power <= goal else "cannot")
                  + " be met by skipping writes alone on the workload"]
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"writeback count: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
