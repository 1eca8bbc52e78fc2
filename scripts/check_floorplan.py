#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

# The clock tree and the timing and hold repairs added 2.6% of cell area after
# global placement (0.6205 to 0.6369 mm2, runs/003-first-route.rst), so the
# placed area is projected by 3%.
GROWTH = {"placed": 0.03, "routed": 0.0}
# A spread of that growth as wide as the growth itself (1.5 points) and the
# outline's snapping to one site and one row (under 0.5 point).
UTILIZATION_TOLERANCE = {"placed": 0.02, "routed": 0.005}
ASPECT_TOLERANCE = 0.01
POSITION_TOLERANCE = 0.01          # um
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# Kind of pass-through: (pin followed, master pattern). The AND kind is the
# gate that holds scan_out low in functional mode.
PASS_THROUGH = {
    "A": ("A", re.compile(r"^sg13g2_(buf|inv|dlygate)")),
    "CLK": ("CLK", re.compile(r"^sg13g2_s?lgcp_")),
    "AND": ("A", re.compile(r"^sg13g2_and2_")),
}
ASYNC_PORTS = {"dsp_rst_n", "hresetn"}
CHAIN_CLOCKS = {"dsp_clk": 7, "hclk": 1}
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# READERS
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|ROWS)\b.*?^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    parts = sections(text)
    design = {"units": units, "die": die, "die_points": points, "components": {}, "pins": {}, "nets": {},
              "net_layers": defaultdict(set), "wires": [], "special": [], "blockages": [], "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", parts.get("COMPONENTS", ""), re.M | re.S):
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry.group(3))
        design["components"][unescape(entry.group(1))] = {
            "master": entry.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", parts.get("PINS", ""), re.M | re.S):
        body = entry.group(3)
        layer = re.search(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        pin = {"net": unescape(entry.group(2)), "direction": direction.group(1) if direction else None,
               "layer": layer.group(1) if layer else None, "x": None, "y": None,
               "layers": set(re.findall(r"LAYER\s+(\S+)", body)), "use": re.findall(r"USE\s+(\S+)", body)}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [int(v) for v in layer.group(2, 3, 4, 5)]
            pin["x"] = (x + (box[0] + box[2]) / 2) / units
            pin["y"] = (y + (box[1] + box[3]) / 2) / units
        design["pins"][unescape(entry.group(1))] = pin

    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", parts.get("NETS", ""), re.M | re.S):
        name = unescape(entry.group(1))
        body = entry.group(2)
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE)", body)[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            design["net_layers"][name].add(layer)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)[^()\n]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", body):
            x0, y0 = int(wire.group(2)) / units, int(wire.group(3)) / units
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4)) / units
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5)) / units
            design["wires"].append((name, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    for entry in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)[^;\n]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                             parts.get("SPECIALNETS", "")):
        layer, width = entry.group(1), int(entry.group(2)) / units
        x0, y0 = int(entry.group(3)) / units, int(entry.group(4)) / units
        x1 = x0 if entry.group(5) == "*" else int(entry.group(5)) / units
        y1 = y0 if entry.group(6) == "*" else int(entry.group(6)) / units
        # Special wires end flush with their points and spread by half the width across.
        half_x = width / 2 if x0 == x1 else 0.0
        half_y = width / 2 if y0 == y1 else 0.0
        design["special"].append((layer, (min(x0, x1) - half_x, min(y0, y1) - half_y,
                                          max(x0, x1) + half_x, max(y0, y1) + half_y)))
    for entry in re.finditer(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?);", parts.get("BLOCKAGES", ""), re.M | re.S):
        body = entry.group(3)
        for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            rect = tuple(int(v) / units for v in box.groups())
            kind = entry.group(2) if entry.group(2) else "PLACEMENT"
            soft = "SOFT" in body or "PARTIAL" in body
            design["blockages"].append((kind, rect, soft))
    return design


# GEOMETRY HELPERS
def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def near(a, b):
    return abs(a - b) <= POSITION_TOLERANCE


class Report:
    def __init__(self, open_items=None):
        self.failures = 0
        self.open_items = open_items or {}

    # A check listed open in the pending file fails as OPEN and does not count;
    # an open check that passes counts, since its row must then go.
    def check(self, ok, text, item=None):
        if item in self.open_items:
            if ok:
                print(f"FAIL  {text}, listed open as {self.open_items[item]}: remove the row")
                self.failures += 1
            else:
                print(f"OPEN  {text} ({self.open_items[item]} in signoff/pending)")
            return
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def read_open_items(items, pending):
    keys = set()
    for line in open(pending):
        if line.strip():
            keys.add(line.split()[0])
    found = {}
    for item in items:
        check, _, key = item.partition("=")
        if not key:
            raise Failed(f"--open {item}: not CHECK=KEY")
        if key not in keys:
            raise Failed(f"--open {item}: {pending} has no row {key}")
        found[check] = key
    return found


# CHECKS
def find_srams(design, master):
    srams = {}
    for name, comp in design["components"].items():
        if comp["master"] == master:
            match = re.search(r"u_sram_(\d+)", name)
            if not match:
                raise Failed(f"SRAM {name} has no u_sram_N in its name")
            srams[int(match.group(1))] = dict(comp, name=name)
    return srams


def check_outline(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(len(design["die_points"]) == 2, "outline is a rectangle with the notch as keep-out")
    aspect = width / height
    report.check(abs(aspect / settings["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.4f} (target {settings['aspect']})")
    notch_rects = [b[1] for b in design["blockages"] if b[0] == "PLACEMENT" and not b[2]
                   and near(b[1][2], x1) and near(b[1][3], y1)]
    if not notch_rects:
        report.check(False, "hard placement blockage in the northeast corner")
        return None
    notch = max(notch_rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
    share_x = (notch[2] - notch[0]) / width
    share_y = (notch[3] - notch[1]) / height
    report.check(abs(share_x - settings["notch_width_share"]) <= settings["site_width"] / width + 1e-6,
                 f"notch width {100 * share_x:.2f}% of the width (target {100 * settings['notch_width_share']:.0f}%)")
    report.check(abs(share_y - settings["notch_height_share"]) <= settings["row_height"] / height + 1e-6,
                 f"notch height {100 * share_y:.2f}% of the height (target {100 * settings['notch_height_share']:.0f}%)")
    return notch


def check_notch(report, design, notch, settings):
    setback = settings["notch_setback"]
    inner = (notch[0] + setback, notch[1] + setback, notch[2], notch[3])
    for layer in settings["notch_layers"]:
        blocked = any(b[0] == layer and covers(b[1], inner) for b in design["blockages"])
        report.check(blocked, f"notch blocked on {layer}")
    rows = [r for r in design["rows"] if overlaps((r[0], r[1], r[2], r[1] + settings["row_height"]), notch)]
    report.check(not rows, f"no row in the notch ({len(rows)} found)")
    inside = []
    for name, comp in design["components"].items():
        if comp["x"] is not None and notch[0] <= comp["x"] < notch[2] - 1e-6 and notch[1] <= comp["y"] < notch[3] - 1e-6:
            inside.append(name)
    report.check(not inside, f"no cell in the notch ({len(inside)} found)")
    wires = [s for s in design["special"] if overlaps(s[1], notch)]
    report.check(not wires, f"no supply wire in the notch ({len(wires)} found)")
    wires = {w[0] for w in design["wires"] if overlaps(w[1], notch)}
    report.check(not wires, f"no signal wire in the notch ({len(wires)} nets found)")
    pins = [n for n, p in design["pins"].items() if p["x"] is not None
            and notch[0] + 1 < p["x"] < notch[2] and notch[1] + 1 < p["y"] < notch[3]]
    report.check(not pins, f"no pin in the notch ({len(pins)} found)")


def check_utilization(report, design, lef, geometry, srams, notch, stage, spares):
    die = design["die"]
    settings = geometry["settings"]
    width, height = settings["sram_size"]
    keepouts = []
    for macro in geometry["macros"]:
        comp = srams.get(macro["index"])
        if comp is None:
            continue
        left, bottom, right, top = macro["halo"]
        rect = (comp["x"] - left, comp["y"] - bottom, comp["x"] + width + right, comp["y"] + height + top)
        keepouts.append(floorplan.clip(rect, die))
    free = floorplan.rect_area(die) - floorplan.union_area(keepouts + [notch])
    cell_area = 0.0
    spare_area = 0.0
    for name, comp in design["components"].items():
        master = lef.get(comp["master"])
        if master is None:
            raise Failed(f"no LEF for {comp['master']}")
        if comp["master"] == settings["sram_master"] or NOT_COUNTED.match(comp["master"]):
            continue
        if name in spares:
            spare_area += master["size"][0] * master["size"][1]
        else:
            cell_area += master["size"][0] * master["size"][1]
    placed = cell_area / free
    projected = placed * (1 + GROWTH[stage])
    tolerance = UTILIZATION_TOLERANCE[stage]
    print(f"      free area {free / 1e6:.4f} mm2, cell area {cell_area / 1e6:.4f} mm2, "
          f"utilization {100 * placed:.2f}% {stage}")
    if spares:
        # The target sized the outline for the logic; spares come on top of it.
        print(f"      {len(spares)} spare cells, {spare_area / 1e6:.4f} mm2, utilization with them "
              f"{100 * (cell_area + spare_area) / free:.2f}% (not judged)")
    report.check(abs(projected - settings["utilization"]) <= tolerance,
                 f"utilization {100 * projected:.2f}% with {100 * GROWTH[stage]:.1f}% growth "
                 f"(target {100 * settings['utilization']:.0f} +- {100 * tolerance:.1f})", item="utilization")


def check_macros(report, design, srams, notch, settings):
    die = design["die"]
    width, height = settings["sram_size"]
    report.check(sorted(srams) == list(range(6)), f"six SRAMs u_sram_0..5 (found {sorted(srams)})")
    if sorted(srams) != list(range(6)):
        return
    expected = {0: "R0", 1: "MX", 2: "R0", 3: "MX", 4: "R0", 5: "MX"}
    for index, comp in sorted(srams.items()):
        orient = ORIENT.get(comp["orient"], comp["orient"])
        report.check(orient == expected[index], f"sram{index} orientation {orient} (target {expected[index]})")
        report.check(comp["status"] in ("FIXED", "FIRM"), f"sram{index} fixed ({comp['status']})")
    s = srams
    report.check(all(near(s[i]["x"], die[0]) for i in range(4)), "sram0-3 against the west edge")
    report.check(near(s[0]["y"] + height, die[3]), "sram0 against the north edge")
    report.check(near(s[3]["y"], die[1]), "sram3 against the south edge")
    report.check(near(s[1]["y"] - (s[2]["y"] + height), settings["west_gap"]),
                 f"sram2 {s[1]['y'] - (s[2]['y'] + height):.2f} um below sram1 (target {settings['west_gap']})")
    channel0 = s[0]["y"] - (s[1]["y"] + height)
    channel1 = s[2]["y"] - (s[3]["y"] + height)
    report.check(abs(channel0 - channel1) <= 1.0, f"channels 0 and 1 alike ({channel0:.2f}, {channel1:.2f} um)")
    report.check(all(near(s[i]["x"] + width, die[2]) for i in (4, 5)), "sram4-5 against the east edge")
    report.check(near(notch[1] - (s[4]["y"] + height), settings["notch_gap"]),
                 f"sram4 {notch[1] - (s[4]['y'] + height):.2f} um below the notch (target {settings['notch_gap']})")
    report.check(near(s[5]["y"], die[1]), "sram5 against the south edge")


def pin_edge(orient):
    """Side of the placed SRAM that carries its pins, which the LEF puts on the bottom edge."""
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}.get(orient)


def check_macros_3_0(report, design, srams, notch, geometry):
    die = design["die"]
    settings = geometry["settings"]
    width, height = settings["sram_size"]
    least = settings["min_channel"]
    report.check(sorted(srams) == [0, 1, 2], f"three SRAMs u_sram_0..2 (found {sorted(srams)})")
    if sorted(srams) != [0, 1, 2]:
        return
    planned = {macro["index"]: macro for macro in geometry["macros"]}
    keepouts = {}
    for index, comp in sorted(srams.items()):
        left, bottom, right, top = planned[index]["halo"]
        keepouts[index] = (comp["x"] - left, comp["y"] - bottom, comp["x"] + width + right, comp["y"] + height + top)
    for index, comp in sorted(srams.items()):
        plan = planned[index]
        orient = ORIENT.get(comp["orient"], comp["orient"])
        report.check(orient == plan["orient"], f"sram{index} orientation {orient} (target {plan['orient']})")
        report.check(comp["status"] in ("FIXED", "FIRM"), f"sram{index} fixed ({comp['status']})")
        report.check(near(comp["x"], plan["x"]) and near(comp["y"], plan["y"]),
                     f"sram{index} at ({comp['x']:.2f}, {comp['y']:.2f}) (target ({plan['x']:.2f}, {plan['y']:.2f}))")

        # The strip beyond the pin edge, as deep as the least channel, must be free
        # for the SRAM's own logic: inside the die, off the notch and every other keep-out.
        side = pin_edge(orient)
        if side == "south":
            strip = (comp["x"], comp["y"] - least, comp["x"] + width, comp["y"])
        else:
            strip = (comp["x"], comp["y"] + height, comp["x"] + width, comp["y"] + height + least)
        blocked = [f"sram{other}" for other, box in keepouts.items() if other != index and overlaps(strip, box)]
        if overlaps(strip, notch):
            blocked.append("the notch")
        if not covers(die, strip):
            blocked.append("the die edge")
        report.check(side == plan["pins"] and not blocked,
                     f"sram{index} pins face {side} (target {plan['pins']}) onto {least:g} um of free rows"
                     + (f", blocked by {' and '.join(blocked)}" if blocked else ""))

    s = srams
    report.check(near(s[0]["x"], die[0]) and near(s[1]["x"], die[0]), "sram0 and sram1 against the west edge")
    report.check(near(s[0]["y"] + height, die[3]), "sram0 against the north edge")
    report.check(near(s[1]["y"], die[1]), "sram1 against the south edge")
    report.check(near(s[2]["x"] + width, die[2]), "sram2 against the east edge")
    report.check(near(notch[1] - (s[2]["y"] + height), settings["notch_gap"]),
                 f"sram2 {notch[1] - (s[2]['y'] + height):.2f} um below the notch (target {settings['notch_gap']})")
    channels = {1: s[0]["y"] - (s[1]["y"] + height), 2: s[2]["y"] - die[1]}
    for (name, size), planned_size in zip(channels.items(), geometry["channels"]):
        report.check(near(size, planned_size) and size >= least,
                     f"channel {name} {size:.2f} um (target {planned_size:.2f}, at least {least:g})")


def pin_group(name):
    if name.startswith("ifft_") or name in ("dsp_clk", "dsp_rst_n"):
        return "ifft"
    if name.startswith("ahb_") or name.startswith("scan_") or name in ("irq", "hclk", "hresetn", "test_mode"):
        return "ahb"
    match = re.match(r"afe_data\[(\d+)\]", name)
    if match:
        return "afe_low" if int(match.group(1)) < 32 else "afe_high"
    if name == "afe_valid":
        return "afe_low"
    return None


def pin_windows(design, srams, notch, settings):
    """Whether a pin at (x, y) lies in its group's window, and where that window is."""
    die = design["die"]
    width, height = settings["sram_size"]
    reach = settings["afe_reach"]
    s = srams
    if settings.get("layout") == "3.0":
        inside = {
            "ifft": lambda x, y: x - die[0] < 2 and s[1]["y"] + height < y < s[0]["y"],
            "ahb": lambda x, y: y - die[1] < 2 and s[1]["x"] + width < x < s[2]["x"],
            "afe_low": lambda x, y: 0 <= notch[0] - x < 2 and notch[1] <= y <= notch[1] + reach,
            "afe_high": lambda x, y: 0 <= notch[1] - y < 2 and notch[0] <= x <= min(notch[0] + reach, s[2]["x"]),
        }
        where = {"ifft": "west edge between sram1 and sram0", "ahb": "south edge between sram1 and sram2",
                 "afe_low": "notch west edge near the inner corner",
                 "afe_high": "notch south edge between the inner corner and sram2"}
        return inside, where
    inside = {
        "ifft": lambda x, y: x - die[0] < 2 and s[3]["y"] + height < y < s[2]["y"],
        "ahb": lambda x, y: y - die[1] < 2 and s[3]["x"] + width < x < s[5]["x"],
        "afe_low": lambda x, y: 0 <= notch[0] - x < 2 and notch[1] <= y <= notch[1] + reach,
        "afe_high": lambda x, y: 0 <= notch[1] - y < 2 and notch[0] <= x <= notch[0] + reach,
    }
    where = {"ifft": "west edge between sram3 and sram2", "ahb": "south edge between sram3 and sram5",
             "afe_low": "notch west edge near the inner corner", "afe_high": "notch south edge near the inner corner"}
    return inside, where


def check_pins(report, design, srams, notch, settings):
    inside, where = pin_windows(design, srams, notch, settings)
    misplaced = defaultdict(list)
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        group = pin_group(name)
        if group is None:
            if pin["direction"] is not None and name not in ("VDD", "VSS"):
                misplaced["unknown"].append(name)
            continue
        counts[group] += 1
        x, y = pin["x"], pin["y"]
        if x is None or pin["layer"] not in SIGNAL_LAYERS:
            misplaced[group].append(name)
            continue
        if not inside[group](x, y):
            misplaced[group].append(name)
    for group, text in where.items():
        bad = misplaced.get(group, [])
        report.check(counts[group] > 0 and not bad,
                     f"{counts[group]} {group} pins on the {text}" + (f" (off: {' '.join(bad[:5])})" if bad else ""))
    report.check(not misplaced.get("unknown"), "every signal pin belongs to an interface")


def check_layers(report, design, flow_dir):
    high = [n for n, layers in design["net_layers"].items() if layers - set(SIGNAL_LAYERS)]
    report.check(not high, f"signal wires on Metal1-Metal5 only ({len(high)} nets above)")
    supply = {s[0] for s in design["special"]}
    report.check(supply <= set(SUPPLY_LAYERS), f"supply wires on {' '.join(sorted(supply))}")
    supply_pins = {n: p["layers"] for n, p in design["pins"].items() if set(p["use"]) & {"POWER", "GROUND"}}
    report.check(bool(supply_pins) and all(layers == {"TopMetal1"} for layers in supply_pins.values()),
                 "supply pins on TopMetal1 only (" + ", ".join(f"{n}: {' '.join(sorted(l))}" for n, l in supply_pins.items()) + ")")
    settings = open(os.path.join(flow_dir, "setup.tcl")).read()
    ranges = re.findall(r"set_routing_layers\s+(.*)", settings)
    layers = re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", " ".join(ranges))
    report.check(bool(layers) and all(a in SIGNAL_LAYERS and b in SIGNAL_LAYERS for a, b in layers),
                 f"router layers {' '.join(f'{a}-{b}' for a, b in layers) or 'not set'}")


def net_driver(design, lef, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("port", pin)
            continue
        comp = design["components"].get(inst)
        if comp and lef.get(comp["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def build_pin_nets(design):
    nets = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            nets[(inst, pin)] = net
    return nets


def trace_back(design, lef, pin_nets, inst, pin, through, net=None):
    """Source of a pin or net: a port name or an instance, through buffers and the given kinds."""
    for _ in range(64):
        if net is None:
            net = pin_nets.get((inst, pin))
        if net is None:
            return None
        driver = net_driver(design, lef, net)
        net = None
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        master = design["components"][driver[0]]["master"]
        for kind, (entry, pattern) in PASS_THROUGH.items():
            if kind in through and pattern.match(master) and (driver[0], entry) in pin_nets:
                inst, pin = driver[0], entry
                break
        else:
            return ("inst", driver[0])
    return None


def check_scan(report, design, lef, chain_file, spares):
    chains = defaultdict(list)
    clocks = defaultdict(set)
    with open(chain_file) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise Failed(f"{chain_file}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split("\t")
            if len(fields) != 4:
                raise Failed(f"{chain_file}:{number}: unparsed line")
            chains[int(fields[0])].append((int(fields[1]), fields[3].strip()))
            clocks[int(fields[0])].add(fields[2])
    pin_nets = build_pin_nets(design)
    scan_flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"]) and n not in spares}
    spare_flops = [n for n in spares if SCAN_FLOP.match(design["components"][n]["master"])]
    if spares:
        print(f"      {len(spare_flops)} spare scan flops, left out of the chains")
    plain = [n for n, c in design["components"].items() if re.match(r"^sg13g2_(df|dl(?!ygate))", c["master"])]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} plain flops or latches)")

    expected = sum(CHAIN_CLOCKS.values())
    report.check(sorted(chains) == list(range(expected)), f"{len(chains)} chains (target {expected})")

    seen = set()
    clock_of = {}
    by_clock = defaultdict(list)
    for chain, members in sorted(chains.items()):
        members.sort()
        names = [m[1] for m in members]
        listed = sorted(clocks[chain])
        traced = set()
        for name in names:
            if name not in design["components"]:
                raise Failed(f"chain {chain}: {name} is not in the DEF")
            source = trace_back(design, lef, pin_nets, name, "CLK", ("A", "CLK"))
            clock_of[name] = source[1] if source and source[0] == "port" else None
            traced.add(clock_of[name])
        report.check(len(listed) == 1 and traced == set(listed),
                     f"chain {chain}: {len(names)} flops, clock {listed}, traced {sorted(map(str, traced))}")
        by_clock[listed[0]].append(len(names))
        seen.update(names)

        order_ok = True
        source = trace_back(design, lef, pin_nets, names[0], "SCD", ("A",))
        order_ok &= source == ("port", f"scan_in[{chain}]")
        for previous, name in zip(names, names[1:]):
            order_ok &= trace_back(design, lef, pin_nets, name, "SCD", ("A",)) == ("inst", previous)
        port = design["pins"].get(f"scan_out[{chain}]")
        order_ok &= port is not None and trace_back(design, lef, pin_nets, None, None, ("A", "AND"),
                                                    net=port["net"]) == ("inst", names[-1])
        report.check(order_ok, f"chain {chain}: stitched in the listed order from scan_in[{chain}] to scan_out[{chain}]")

        last = names[-1]
        source = trace_back(design, lef, pin_nets, last, "D", ("A",))
        first_stage = False
        if source and source[0] == "port":
            first_stage = source[1] in ASYNC_PORTS
        elif source:
            master = design["components"][source[1]]["master"]
            first_stage = master.startswith("sg13g2_tie") or (
                SCAN_FLOP.match(master) is not None and clock_of.get(source[1], "?") not in (None, clock_of[last])
                and source[1] in clock_of)
        report.check(not first_stage, f"chain {chain}: ends on {last}, not a synchronizer's first stage")

    for clock, count in CHAIN_CLOCKS.items():
        lengths = by_clock.get(clock, [])
        report.check(len(lengths) == count and max(lengths) - min(lengths) <= 1,
                     f"{clock}: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    report.check(seen == scan_flops, f"every scan flop in one chain ({len(scan_flops - seen)} left out)")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the floorplan and scan targets.",
                                     epilog="Exit 0 when every check passes, 1 when one fails, 2 when an input "
                                     "can't be read.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True, help="floorplan JSON written by flow/floorplan.py")
    parser.add_argument("--chains", required=True, help="scan chain order written by the placement stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=sorted(GROWTH), default="placed")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="spare cells, left out of the utilization and the chains")
    parser.add_argument("--open", action="append", default=[], metavar="CHECK=KEY",
                        help="a check that stands open under KEY in the pending file (utilization)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        report = Report(read_open_items(args.open, args.pending) if args.open else None)
    except (Failed, OSError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    try:
        geometry = json.load(open(args.geometry))
        settings = geometry["settings"]
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        srams = find_srams(design, settings["sram_master"])
        spares = {name for name in design["components"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare)}
        for pattern in args.spare:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in spares):
                raise Failed(f"spare pattern '{pattern}' matches no cell")
        notch = check_outline(report, design, settings)
        if notch is not None:
            check_notch(report, design, notch, settings)
            check_utilization(report, design, lef, geometry, srams, notch, args.stage, spares)
            if settings.get("layout") == "3.0":
                check_macros_3_0(report, design, srams, notch, geometry)
                if sorted(srams) == [0, 1, 2]:
                    check_pins(report, design, srams, notch, settings)
            else:
                check_macros(report, design, srams, notch, settings)
                if len(srams) == 6:
                    check_pins(report, design, srams, notch, settings)
        check_layers(report, design, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
        check_scan(report, design, lef, args.chains, spares)
    except (Failed, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
