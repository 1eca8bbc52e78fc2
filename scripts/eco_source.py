#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


class Failed(Exception):
    pass


# With the bench, the copy also holds the testbench and the model, so that
# patches may change them; without it the design names the released ones.
def copy_sources(design, out, bench):
    source = out / "source"
    if source.exists():
        shutil.rmtree(source)
    paths = list(design["files"]) + list(design.get("inc") or [])
    if bench:
        paths += list(design["bench"]["files"]) + list(design["bench"].get("inc") or []) + [design["model"]]
    for name in paths:
        path = Path(name)
        if path.is_absolute() or ".." in path.parts:
            raise Failed(f"{name}: not a path inside the project")
        if not path.exists():
            raise Failed(f"{name}: not found")
        target = source / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if path.is_dir():
            shutil.copytree(path, target)
        else:
            shutil.copyfile(path, target)
    return source


# A patch that does not apply whole and exactly, or that touches a file outside the
# copied sources, stops the build.
def apply_patch(patch, source, new_folder=None):
    if not patch.is_file():
        raise Failed(f"{patch}: not found")
    created = []
    if new_folder:
        for line in patch.read_text().splitlines():
            if line.startswith("+++ b/"):
                name = line[len("+++ b/"):].split("\t")[0]
                if not (source / name).exists():
                    if Path(name).parent != Path(new_folder) or not name.endswith(".sv"):
                        raise Failed(f"{patch}: {name} is new and not a source file in {new_folder}/")
                    created.append(name)
    check = subprocess.run(["patch", "-p1", "--dry-run", "--batch", "--fuzz=0", "-i", str(patch.resolve())],
                           cwd=source, capture_output=True, text=True)
    if check.returncode != 0:
        raise Failed(f"{patch} does not apply:\n{check.stdout}{check.stderr}")
    for line in check.stdout.splitlines():
        name = line[len("checking file "):]
        if line.startswith("checking file ") and name not in created and not (source / name).exists():
            raise Failed(f"{patch}: {line[len('checking file '):]} is not a released source")
    run = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                         cwd=source, capture_output=True, text=True)
    if run.returncode != 0:
        raise Failed(f"{patch} failed:\n{run.stdout}{run.stderr}")
    print(run.stdout.rstrip())
    return created


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the ECO build, relative to the project")
    parser.add_argument("--bench", action="store_true", help="copy the testbench and the model too")
    parser.add_argument("--plusargs", default="", help="added to every run of the bench")
    parser.add_argument("--macros", nargs="+", help="the macros of a derivative, in place of the released ones")
    parser.add_argument("--sdc", nargs="+", help="the constraints of a derivative, in place of the released ones")
    parser.add_argument("--new-sources", metavar="FOLDER",
                        help="patches may add source files in this folder, which join the design ahead of its top")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        if out.is_absolute():
            raise Failed(f"{out}: give the folder relative to the project")
        design = json.loads(Path(args.design).read_text())
        if not design.get("files"):
            raise Failed(f"{args.design}: no source files")
        source = copy_sources(design, out, args.bench)
        added = []
        for patch in args.patches:
            added += apply_patch(Path(patch), source, args.new_sources)
        design["files"] = design["files"][:-1] + added + design["files"][-1:]
        removed = [name for name in design["files"] if not (source / name).exists()]
        if removed and not args.new_sources:
            raise Failed(f"the patches delete {' '.join(removed)}, which only a new-sources copy may do")
        design["files"] = [name for name in design["files"] if name not in removed]
        design["files"] = [str(source / name) for name in design["files"]]
        if design.get("inc"):
            design["inc"] = [str(source / name) for name in design["inc"]]
        if args.bench:
            design["bench"]["files"] = [str(source / name) for name in design["bench"]["files"]]
            if design["bench"].get("inc"):
                design["bench"]["inc"] = [str(source / name) for name in design["bench"]["inc"]]
            design["model"] = str(source / design["model"])
        if args.macros:
            design["macros"] = args.macros
        if args.sdc:
            design["flow"]["sdc"] = args.sdc
        if args.plusargs:
            design["bench"]["plusargs"] = [f"{run} {args.plusargs}" for run in design["bench"]["plusargs"]]
        (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    except (Failed, OSError, ValueError) as error:
        print(f"eco source: {error}")
        return 1
    for name in removed:
        print(f"eco source: {name} deleted by a patch and left out of the design")
    print(f"eco source: {len(args.patches)} patch(es) applied to a copy in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
