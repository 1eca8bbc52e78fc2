#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

REACH = 200.0          # um, Manhattan, from a logic cell's centre to an island's centre
PLACEMENT_MARGIN = 10  # um of the reach left for the legalizer's spread of an island
MAX_LOADS = 8          # the Liberty's fanout limit, which tie nets keep too

# ISLAND CONTENT
# kind, count, master, inputs held low, inputs held high, output
KINDS = [
    ("nand2", 2, "sg13g2_nand2_2", ["A", "B"], [], "Y"),
    ("nor2", 2, "sg13g2_nor2_2", ["A", "B"], [], "Y"),
    ("inv", 2, "sg13g2_inv_2", ["A"], [], "Y"),
    ("aoi21", 1, "sg13g2_a21oi_2", ["A1", "A2", "B1"], [], "Y"),
    ("oai21", 1, "sg13g2_o21ai_1", ["A1", "A2", "B1"], [], "Y"),
    ("mux2", 1, "sg13g2_mux2_2", ["A0", "A1", "S"], [], "X"),
    ("xor2", 1, "sg13g2_xor2_1", ["A", "B"], [], "X"),
    ("buf", 1, "sg13g2_buf_2", ["A"], [], "X"),
    ("flop", 2, "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK"], ["RESET_B"], "Q"),
]
TIE_LOW = ("tielo", "sg13g2_tielo", "L_LO")
TIE_HIGH = ("tiehi", "sg13g2_tiehi", "L_HI")
NON_LOGIC = re.compile(r"^(sg13g2_(fill|decap|antenna)|RM_IHPSG13)")


def island_cells(index):
    """Cells of one island with the tie net of each input."""
    prefix = f"spare_i{index:02d}"
    cells = []
    low_pins = []
    high_pins = []
    for kind, count, master, low, high, output in KINDS:
        for number in range(count):
            name = f"{prefix}_{kind}_{number}"
            cells.append({"name": name, "kind": kind, "master": master, "output": output, "inputs": {}})
            low_pins += [(name, pin) for pin in low]
            high_pins += [(name, pin) for pin in high]
    by_name = {cell["name"]: cell for cell in cells}
    low_ties = math.ceil(len(low_pins) / MAX_LOADS)
    high_ties = math.ceil(len(high_pins) / MAX_LOADS)
    for ties, pins, (kind, master, output) in ((low_ties, low_pins, TIE_LOW), (high_ties, high_pins, TIE_HIGH)):
        for number in range(ties):
            net = f"{prefix}_{'lo' if kind == 'tielo' else 'hi'}_{number}"
            cells.append({"name": f"{prefix}_{kind}_{number}", "kind": kind, "master": master,
                          "output": output, "net": net, "inputs": {}})
            for name, pin in pins[number * MAX_LOADS:(number + 1) * MAX_LOADS]:
                by_name[name]["inputs"][pin] = net
    return cells


def regions(floorplan):
    """The standard-cell area as rectangles: the central L in two parts and the three channels."""
    core = floorplan["core"]
    notch = floorplan["notch"]
    keepouts = floorplan["keepouts"]
    west = max(box[2] for box in keepouts if box[0] <= core[0])
    east = min(box[0] for box in keepouts if box[2] >= core[2])
    boxes = {
        "central_south": [west, core[1], east, notch[1]],
        "central_north": [west, notch[1], notch[0], core[3]],
    }
    names = floorplan.get("channel_names") or range(len(floorplan["channel_boxes"]))
    for name, box in zip(names, floorplan["channel_boxes"]):
        boxes[f"channel_{name}"] = [max(box[0], core[0]), max(box[1], core[1]),
                                    min(box[2], core[2]), min(box[3], core[3])]
    return boxes


def tiling(box, reach):
    """Fewest equal tiles whose centre lies within reach of every point of the tile."""
    width = box[2] - box[0]
    height = box[3] - box[1]
    best = None
    for columns in range(1, 64):
        for rows in range(1, 64):
            if width / columns + height / rows <= 2 * reach:
                if best is None or columns * rows < best[0] * best[1]:
                    best = (columns, rows)
                break
    return best


def logic_centres(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare plan: {path} has no COMPONENTS")
    sizes = {}
    centres = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if match and not NON_LOGIC.match(match.group(2)) and not match.group(1).startswith("spare_"):
            centres.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return centres


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout, whose logic cells are covered")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    sizes = lef_sizes(args.lef)
    reach = REACH - PLACEMENT_MARGIN

    # GRID
    islands = []
    for region, box in regions(floorplan).items():
        columns, rows = tiling(box, reach)
        width = (box[2] - box[0]) / columns
        height = (box[3] - box[1]) / rows
        for row in range(rows):
            for column in range(columns):
                islands.append({"index": len(islands), "region": region,
                                "x": round(box[0] + (column + 0.5) * width, 2),
                                "y": round(box[1] + (row + 0.5) * height, 2),
                                "tile": [round(width, 2), round(height, 2)]})
        print(f"spare plan: {region} {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, "
              f"{columns} x {rows} tiles of {width:.1f} x {height:.1f} um")
    for island in islands:
        island["cells"] = island_cells(island["index"])

    # COVERAGE OF THE START'S LOGIC CELLS
    worst = (0.0, None)
    for name, master, x, y in logic_centres(args.def_path):
        if master not in sizes:
            sys.exit(f"spare plan: no size for {master}")
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        distance = min(abs(cx - island["x"]) + abs(cy - island["y"]) for island in islands)
        if distance > worst[0]:
            worst = (distance, name)
    print(f"spare plan: largest distance from a logic cell to a grid point {worst[0]:.1f} um ({worst[1]})")

    # AREA
    cell_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in islands[0]["cells"])
    count = sum(len(island["cells"]) for island in islands)
    print(f"spare plan: {len(islands)} islands of {len(islands[0]['cells'])} cells, {count} cells, "
          f"{cell_area:.2f} um2 an island, {cell_area * len(islands):.0f} um2 in all")

    plan = {"reach_um": REACH, "placement_margin_um": PLACEMENT_MARGIN, "max_loads": MAX_LOADS,
            "island_area_um2": round(cell_area, 4), "cells": count, "islands": islands,
            "largest_grid_distance_um": round(worst[0], 2)}
    with open(args.json, "w") as file:
        json.dump(plan, file, indent=1)
    with open(args.tcl, "w") as file:
        file.write("# Written by scripts/spare_plan.py\nset spare_islands {\n")
        for island in islands:
            file.write(f"  {{{island['index']} {island['x']} {island['y']} {{\n")
            for cell in island["cells"]:
                inputs = " ".join(f"{pin} {net}" for pin, net in cell["inputs"].items())
                file.write(f"    {{{cell['name']} {cell['master']} {cell.get('net', '-')} {cell['output']} {{{inputs}}}}}\n")
            file.write("  }}\n")
        file.write("}\n")
    if worst[0] > reach:
        print(f"spare plan: FAIL, a logic cell is {worst[0]:.1f} um from every grid point (limit {reach:.0f})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
