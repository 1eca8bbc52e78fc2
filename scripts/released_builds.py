#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    listed = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["release", "file", "sha256"]:
        sys.exit(f"released builds: {path}: header is not 'release file sha256'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 64 or fields[1] not in ("gds", "netlist"):
            sys.exit(f"released builds: {path}:{number}: unparsed line")
        listed[(fields[0], fields[1])] = fields[2]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("builds", nargs="+", metavar="RELEASE:KIND=PATH")
    args = parser.parse_args()

    listed = read_list(args.list)
    built = {}
    for item in args.builds:
        key, _, path = item.partition("=")
        release, _, kind = key.partition(":")
        if not path or kind not in ("gds", "netlist"):
            sys.exit(f"released builds: can't read '{item}'")
        built[(release, kind)] = path

    faults = 0
    for key in sorted(set(listed) | set(built)):
        release, kind = key
        if key not in built:
            print(f"{release} {kind}: listed, but no build was given")
            faults += 1
        elif not os.path.isfile(built[key]):
            print(f"{release} {kind}: {built[key]} is missing")
            faults += 1
        elif key not in listed:
            print(f"{release} {kind}: {sha256(built[key])} {built[key]} (not released, no entry)")
        elif sha256(built[key]) != listed[key]:
            print(f"{release} {kind}: {built[key]} is {sha256(built[key])}, released {listed[key]}")
            faults += 1
        else:
            print(f"{release} {kind}: {listed[key]} {built[key]}, as released")
    released = sorted({release for release, kind in listed})
    if faults:
        print(f"released builds: FAIL, {faults} of {len(listed)} listed files differ or are missing")
        return 1
    print(f"released builds: PASS, releases {', '.join(released)} rebuilt to their listed SHA-256")
    return 0


if __name__ == "__main__":
    sys.exit(main())
