#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def split_section(text, name):
    match = re.search(rf"^({name} )(\d+)( ;)(.*?)(^END {name}\b)", text, re.S | re.M)
    if not match:
        raise SystemExit(f"spare damage: no {name} section")
    return match, match.group(4).split(";")


def join_section(text, match, statements):
    count = sum(1 for statement in statements if statement.strip())
    body = ";".join(statements)
    return text[:match.start()] + f"{match.group(1)}{count}{match.group(3)}{body}" + text[match.start(5):]


def entry_name(statement):
    head = re.match(r"\s*-\s+(\S+)", statement)
    return head.group(1) if head else None


def remove_island(text, prefix):
    match, statements = split_section(text, "COMPONENTS")
    kept = [statement for statement in statements if not (entry_name(statement) or "").startswith(prefix)]
    if len(kept) == len(statements):
        raise SystemExit(f"spare damage: no component named {prefix}*")
    text = join_section(text, match, kept)

    # Pins of the island come out of every net, and nets left without pins go.
    match, statements = split_section(text, "NETS")
    kept = []
    for statement in statements:
        connections = statement.split("+", 1)
        trimmed = PAIR.sub(lambda pair: "" if pair.group(1).startswith(prefix) else pair.group(0), connections[0])
        if entry_name(statement) and not PAIR.search(trimmed):
            continue
        kept.append("+".join([trimmed] + connections[1:]))
    return join_section(text, match, kept)


def untie_input(text, prefix):
    match, statements = split_section(text, "NETS")
    for index, statement in enumerate(statements):
        if entry_name(statement) == f"{prefix}lo_0":
            connections, rest = statement.split("+", 1)
            loads = [pair for pair in PAIR.finditer(connections) if "_tielo_" not in pair.group(1)]
            if not loads:
                break
            load = loads[0]
            statements[index] = connections[:load.start()] + connections[load.end():] + "+" + rest
            return join_section(text, match, statements), f"untied input {load.group(1)}/{load.group(2)}"
    raise SystemExit(f"spare damage: no loads on {prefix}lo_0")


def load_output(text, prefix):
    """Put a spare inverter's output on a logic net that has a driver and loads."""
    match, statements = split_section(text, "NETS")
    for index, statement in enumerate(statements):
        connections, _, rest = statement.partition("+")
        pairs = PAIR.findall(connections)
        if len(pairs) >= 3 and not any(instance == "PIN" or instance.startswith("spare_") for instance, _ in pairs) \
                and "USE CLOCK" not in rest:
            end = PAIR.search(connections).end()
            statements[index] = f"{statement[:end]} ( {prefix}inv_0 Y ){statement[end:]}"
            return join_section(text, match, statements), f"output with a load {prefix}inv_0/Y -> {entry_name(statement)}"
    raise SystemExit("spare damage: no logic net with three pins")


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a DEF with spare islands, each with "
                                     "the fault message the spare report must give.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--island", type=int, default=7)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    prefix = f"spare_i{args.island:02d}_"
    args.out.mkdir(parents=True, exist_ok=True)
    copies = {
        "missing_island": (remove_island(text, prefix), f"missing island i{args.island:02d}"),
        "untied_input": untie_input(text, prefix),
        "loaded_output": load_output(text, prefix),
    }
    for name, (damaged, message) in copies.items():
        (args.out / f"{name}.def").write_text(damaged)
        (args.out / f"{name}.expect").write_text(message + "\n")
        print(f"{name}.def: expect \"{message}\"")
    return 0


if __name__ == "__main__":
    sys.exit(main())
