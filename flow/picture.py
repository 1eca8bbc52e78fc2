#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order, which also breaks ties between units.
UNITS = [
    ("u_ifft_rx", "IFFT receiver (u_ifft_rx)", 0x00897b),
    ("channel_0", "buffer 0 (u_sram_0, u_sram_1)", 0x1f5fbf),
    ("channel_1", "buffer 1 (u_sram_2, u_sram_3)", 0x35b8e8),
    ("channel_2", "buffer 2 (u_sram_4, u_sram_5)", 0x7a4fd0),
    ("u_buffer", "buffer roles, read muxes", 0x9db3d6),
    ("u_engine", "clip engine (u_engine)", 0xd62728),
    ("u_notch", "notches (u_notch)", 0xff8c1a),
    ("u_interp", "interpolator (u_interp)", 0x2ca02c),
    ("u_drain", "drain (u_drain)", 0xc9b400),
    ("u_regs", "AHB registers (u_regs)", 0x8c564b),
    ("u_commit", "config commit (u_commit)", 0xe377c2),
    ("u_status", "status sync (u_status)", 0xa05a78),
    ("other", "other (u_dsp_reset)", 0xa8a8a8),
    ("clock", "clock tree", 0x303030),
]
UNIT_KEYS = [key for key, _, _ in UNITS]
SRAMS_PER_BUFFER = 2               # release 3.0 has one
BUFFER_UNIT = "u_buffer"
CLOCK_UNIT = "clock"
OTHER_UNIT = "other"
UNATTRIBUTED_LIMIT = 0.05          # share of the logic cells

# PORT GROUPS
PORT_GROUPS = [
    ("IFFT", re.compile(r"ifft_"), 0x00695c),
    ("AFE", re.compile(r"afe_"), 0x1b5e20),
    ("AHB", re.compile(r"ahb_|irq$"), 0x5d3a1a),
    ("clocks", re.compile(r"dsp_clk$|hclk$"), 0x000000),
    ("resets", re.compile(r"dsp_rst_n$|hresetn$"), 0xb00020),
    ("scan", re.compile(r"scan_|test_mode$"), 0x4a4a9a),
]
CLUSTER_GAP = 150.0                # um along an edge that splits a group's label

# DRAWING
# Sizes in pixels of the finished picture.
MARGIN_PX = 34
MARKER_PX = 9
MARKER_WIDTH_PX = 2.5
LABEL_PX = 11
LEGEND_PX = 10
MACRO_LABEL_PX = 12
OVERSAMPLING = 3
ROW_COLOR = 0xf0f0f0
OUTLINE_COLOR = 0x000000
TEXT_COLOR = 0x000000
ISLAND_COLOR = 0x000000
ISLAND_PX = 14
USED_COLOR = 0xff00ff
USED_PX = 8

# DEF orientation as quarter turns after an optional mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    """Unit of a hierarchical instance name, or None for a flat one."""
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == BUFFER_UNIT:
        # Buffer k is SRAMs 2k and 2k+1 (k alone in 3.0), each with its own port logic.
        match = re.fullmatch(r"u_(?:sram|port)_(\d+)", parts[1])
        if match:
            return f"channel_{int(match.group(1)) // SRAMS_PER_BUFFER}"
        return BUFFER_UNIT
    if parts[0] in UNIT_KEYS:
        return parts[0]
    return OTHER_UNIT


# LEF
def read_lef(paths):
    """Size, class and pin directions of every macro and site."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = dict(size=(0.0, 0.0), kind=words[0], pins={})
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro["kind"] != "SITE":
                    macro["kind"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = None
    return macros


# DEF
SECTIONS = ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS", "NONDEFAULTRULES")


def def_statements(path):
    """Statements of the DEF as (section, words), one per ';'."""
    section = None
    words = []
    ending = False
    with open(path) as def_file:
        for line in def_file:
            for word in line.split():
                if ending:
                    # END SECTION carries no ';'.
                    ending = False
                elif word == ";":
                    if words:
                        yield section, words
                    words = []
                elif not words and word == "END":
                    section = None
                    ending = True
                else:
                    if not words and word in SECTIONS:
                        section = word
                    words.append(word)


def read_def(path):
    layout = dict(units=1000, die=None, rows=[], components={}, pins=[], blockages=[], clock_nets=set())
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
            elif words[0] == "ROW":
                layout["rows"].append(dict(site=words[2], x=int(words[3]), y=int(words[4]),
                                           count=int(words[7]), step=int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    layout["components"][unescape(words[1])] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                                                words[at + 5])
        elif section == "PINS" and words[0] == "-":
            if "SPECIAL" in words:
                continue
            shape = None
            location = None
            for i, word in enumerate(words):
                if word == "LAYER" and shape is None:
                    shape = db.Box(int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8]))
                elif word in ("PLACED", "FIXED"):
                    location = db.Trans(*ORIENTATIONS[words[i + 5]], int(words[i + 2]), int(words[i + 3]))
            if shape is not None and location is not None:
                layout["pins"].append((unescape(words[1]), location * shape))
        elif section == "BLOCKAGES" and words[0] == "-":
            at = words.index("RECT")
            layout["blockages"].append(db.Box(int(words[at + 2]), int(words[at + 3]), int(words[at + 6]),
                                              int(words[at + 7])))
        elif section == "NETS" and words[0] == "-":
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                layout["clock_nets"].add(unescape(words[1]))
    return layout


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def read_netlist(path):
    """Instance pins of a flat structural netlist, and the nets joined by assignments."""
    with open(path) as verilog:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", verilog.read(), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, identifier, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif identifier is not None:
            tokens.append(("id", identifier))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))

    instances = {}
    aliases = {}
    position = 0

    def statement_end(start):
        end = start
        while tokens[end] != ("symbol", ";"):
            end += 1
        return end

    def net_bits(start, end):
        """Net names of an expression, one a bit, constants as None."""
        bits = []
        i = start
        while i < end:
            kind, value = tokens[i]
            if kind == "id":
                if i + 3 < end + 1 and tokens[i + 1] == ("symbol", "[") and tokens[i + 3] == ("symbol", "]"):
                    bits.append(f"{value}[{tokens[i + 2][1]}]")
                    i += 4
                    continue
                bits.append(value)
            elif kind == "number":
                bits.append(None)
            i += 1
        return bits

    while position < len(tokens):
        kind, word = tokens[position]
        end = statement_end(position) if word != "endmodule" else position
        if word in ("module", "input", "output", "inout", "wire", "endmodule"):
            pass
        elif word == "assign":
            equals = tokens.index(("symbol", "="), position)
            left = net_bits(position + 1, equals)
            right = net_bits(equals + 1, end)
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    aliases[target] = source
        elif kind == "id":
            cell_type = word
            name = tokens[position + 1][1]
            pins = []
            i = position + 3
            while i < end:
                if tokens[i] == ("symbol", "."):
                    pin = tokens[i + 1][1]
                    depth = 0
                    j = i + 2
                    while True:
                        if tokens[j] == ("symbol", "("):
                            depth += 1
                        elif tokens[j] == ("symbol", ")"):
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    pins.extend((pin, net) for net in net_bits(i + 3, j) if net is not None)
                    i = j
                i += 1
            instances[name] = (cell_type, pins)
        position = end + 1

    return instances, aliases


# ATTRIBUTION
def attribute(instances, macros, clock_nets, aliases):
    """Unit of every logic cell, and how it was found."""
    drivers = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    logic = set()
    for name, (cell_type, pins) in instances.items():
        directions = macros[cell_type]["pins"]
        for pin, net in pins:
            net = aliases.get(net, net)
            if net in clock_nets and directions.get(pin) == "INPUT":
                continue
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
                outputs[name].append(net)
                if macros[cell_type]["kind"] != "BLOCK":
                    logic.add(name)
            elif directions.get(pin) == "INPUT":
                inputs[name].append(net)
    sinks = collections.defaultdict(list)
    for name, nets in inputs.items():
        for net in nets:
            sinks[net].append(name)

    named = {name: unit_of(name) for name in instances if unit_of(name) is not None}
    clock = {name for name in logic - named.keys()
             if any(net in clock_nets for net in outputs[name])}
    flat = logic - named.keys() - clock
    order = {key: index for index, key in enumerate(UNIT_KEYS)}

    def spread(step):
        """Nearest-first spread of the named units through flat cells, majority at each level."""
        found = {}
        frontier = {name: unit for name, unit in named.items()}
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name, unit in frontier.items():
                for neighbour in step(name):
                    if neighbour in flat and neighbour not in found:
                        votes[neighbour][unit] += 1
            frontier = {name: max(count, key=lambda unit: (count[unit], -order[unit]))
                        for name, count in votes.items()}
            found.update(frontier)
        return found

    # A flat cell belongs to the unit of the nearest named registers or macros in its
    # fan-out cone, by majority where several units are equally near. A cell with
    # none ahead of it (output buffers, for example) takes its fan-in cone's unit in
    # the same way. Clock nets are left out of both cones.
    ahead = spread(lambda name: [drivers[net] for net in inputs[name] if net in drivers])
    behind = spread(lambda name: [sink for net in outputs[name] for sink in sinks[net]])

    units = {}
    method = {}
    for name in logic:
        if name in named:
            units[name], method[name] = named[name], "named"
        elif name in clock:
            units[name], method[name] = CLOCK_UNIT, "clock net"
        elif name in ahead:
            units[name], method[name] = ahead[name], "fan-out"
        elif name in behind:
            units[name], method[name] = behind[name], "fan-in"
    for name, unit in named.items():
        if name not in logic:
            units[name] = unit
    return logic, units, method


def report(logic, units, method):
    table = collections.defaultdict(collections.Counter)
    for name in logic:
        if name in units:
            table[units[name]][method[name]] += 1
    columns = ["named", "fan-out", "fan-in", "clock net"]
    print(f"{'unit':<12}" + "".join(f"{column:>11}" for column in columns) + f"{'cells':>9}")
    for key in UNIT_KEYS:
        count = table[key]
        print(f"{key:<12}" + "".join(f"{count[column]:>11}" for column in columns) + f"{sum(count.values()):>9}")
    unattributed = len(logic) - sum(sum(count.values()) for count in table.values())
    share = unattributed / len(logic) if logic else 1.0
    print(f"{'unattributed':<12}{unattributed:>53} of {len(logic)} logic cells ({100 * share:.2f}%)")
    return share


# GEOMETRY
def outline(layout):
    """Die as a region: DIEAREA less the largest blockage at its northeast corner."""
    points = [db.Point(x, y) for x, y in layout["die"]]
    die = db.Region(db.Box(*points) if len(points) == 2 else db.Polygon(points))
    corner = [box for box in layout["blockages"] if box.p2 == die.bbox().p2]
    notch = max(corner, key=lambda box: box.area(), default=None)
    if notch is None:
        sys.exit("no blockage at the die's northeast corner to mark the AFE notch")
    return die - db.Region(notch), notch


def port_group(name):
    for index, (_, pattern, _) in enumerate(PORT_GROUPS):
        if pattern.match(name):
            return index
    return None


def pin_markers(pins, die, pixel):
    """Marker boxes outside the outline, and each group's pins by edge."""
    markers = collections.defaultdict(list)
    clusters = collections.defaultdict(list)
    edges = list(die.edges())
    for name, shape in pins:
        group = port_group(name)
        if group is None:
            print(f"port {name} belongs to no group")
            continue
        centre = shape.center()
        edge = min(edges, key=lambda candidate: candidate.distance_abs(centre))
        # The outline is Manhattan: a pin sits on a horizontal or a vertical edge.
        if edge.dy() == 0:
            foot = db.Point(centre.x, edge.p1.y)
            normal = db.Vector(0, 1)
            half = max(shape.width() // 2, round(MARKER_WIDTH_PX * pixel / 2))
            along = db.Vector(half, 0)
        else:
            foot = db.Point(edge.p1.x, centre.y)
            normal = db.Vector(1, 0)
            half = max(shape.height() // 2, round(MARKER_WIDTH_PX * pixel / 2))
            along = db.Vector(0, half)
        if any(polygon.inside(foot + normal) for polygon in die.each()):
            normal = -normal
        markers[group].append(db.Box(foot - along, foot + along + normal * round(MARKER_PX * pixel)))
        clusters[(group, str(edge))].append((foot, normal))
    return markers, clusters


def text(string, height, dbu):
    """Text polygons of the given height in database units, lower left corner at the origin."""
    region = db.TextGenerator.default_generator().text(string, dbu, height * dbu)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


# DRAWING
def main():
    parser = argparse.ArgumentParser(description="Picture of a placed or routed DEF with each unit's cells in "
                                                 "its own colour, found from the netlist's connectivity.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist written from the same database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--islands", metavar="REGEX",
                        help="cells whose name matches mark an island, which the first group names")
    parser.add_argument("--used", metavar="FILE",
                        help="spares in use, one a line: label, cell name, kind, distance and reference")
    parser.add_argument("--srams-per-buffer", type=int, choices=(1, 2), default=2)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    global SRAMS_PER_BUFFER
    SRAMS_PER_BUFFER = args.srams_per_buffer
    for position, (key, legend, color) in enumerate(UNITS):
        if key.startswith("channel_"):
            buffer = int(key.split("_")[1])
            srams = ", ".join(f"u_sram_{buffer * SRAMS_PER_BUFFER + k}" for k in range(SRAMS_PER_BUFFER))
            UNITS[position] = (key, f"buffer {buffer} ({srams})", color)

    for path in [args.def_file, args.netlist] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    # READ
    macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    instances, aliases = read_netlist(args.netlist)
    unknown = sorted({cell_type for cell_type, _ in instances.values()} - macros.keys())
    if unknown:
        sys.exit(f"{args.netlist}: no LEF for {' '.join(unknown[:10])}")
    logic, units, method = attribute(instances, macros, layout["clock_nets"], aliases)
    unplaced = sorted(name for name in logic if name not in layout["components"])
    if unplaced:
        sys.exit(f"{len(unplaced)} cells of {args.netlist} are not placed in {args.def_file}, "
                 f"for example {unplaced[0]}")

    # COUNT
    print(f"{args.def_file} with {args.netlist}")
    share = report(logic, units, method)
    if share > UNATTRIBUTED_LIMIT:
        sys.exit(f"more than {100 * UNATTRIBUTED_LIMIT:.0f}% of the logic cells belong to no unit")

    # SCALE
    # The layout is drawn in database units, so a pixel is this many of them.
    die, notch = outline(layout)
    die_box = die.bbox()
    pixel = die_box.width() / (args.width - 2 * MARGIN_PX)
    margin = round(MARGIN_PX * pixel)
    world = die_box.enlarged(margin, margin)
    image_height = round(world.height() / pixel)

    picture = db.Layout()
    picture.dbu = 1.0 / layout["units"]
    top = picture.create_cell("picture")
    layers = []

    def layer(fill, frame=None, hollow=False, width=1):
        index = picture.layer(len(layers) + 1, 0)
        layers.append((index, fill, fill if frame is None else frame, hollow, width))
        return top.shapes(index)

    def footprint(name, x, y, orient):
        width, height = macros[name]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + round(width * layout["units"]), y + round(height * layout["units"]))

    # Layers are listed bottom first, in the order they are painted.
    rows = layer(ROW_COLOR)
    for row in layout["rows"]:
        site = footprint(row["site"], row["x"], row["y"], "N")
        rows.insert(db.Box(site.left, site.bottom, site.left + row["count"] * row["step"], site.top))

    cells = {key: layer(color) for key, _, color in UNITS}
    for name in logic:
        if name in units:
            cell_type, x, y, orient = layout["components"][name]
            cells[units[name]].insert(footprint(cell_type, x, y, orient))

    # ISLANDS
    # A hollow square at the centre of each island's cells
    islands = collections.defaultdict(list)
    if args.islands:
        pattern = re.compile(args.islands)
        for name, (cell_type, x, y, orient) in layout["components"].items():
            match = pattern.match(name)
            if match:
                islands[match.group(1)].append(footprint(cell_type, x, y, orient).center())
        if not islands:
            sys.exit(f"no cell of {args.def_file} matches {args.islands}")
        marks = layer(0xffffff, ISLAND_COLOR, hollow=True, width=2)
        half = round(ISLAND_PX * pixel / 2)
        for centres in islands.values():
            x = round(sum(point.x for point in centres) / len(centres))
            y = round(sum(point.y for point in centres) / len(centres))
            marks.insert(db.Box(x - half, y - half, x + half, y + half))
        print(f"islands: {len(islands)} marked")

    # SPARES IN USE
    # A filled square on each spare that a metal-only change took
    used = []
    if args.used:
        if not os.path.isfile(args.used):
            sys.exit(f"missing input: {args.used}")
        for line in open(args.used):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or fields[1] not in layout["components"]:
                sys.exit(f"{args.used}: no cell of {args.def_file} in '{line.strip()}'")
            cell_type, x, y, orient = layout["components"][fields[1]]
            used.append((fields[0], footprint(cell_type, x, y, orient).center()))
        if not used:
            sys.exit(f"{args.used} names no spare")
        marks = layer(USED_COLOR, USED_COLOR)
        half = round(USED_PX * pixel / 2)
        for label, centre in used:
            marks.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        print(f"spares in use: {len(used)} marked")

    # MACROS
    colors = {key: color for key, _, color in UNITS}
    labels = db.Region()
    for name, (cell_type, x, y, orient) in sorted(layout["components"].items()):
        if macros.get(cell_type, {}).get("kind") != "BLOCK":
            continue
        box = footprint(cell_type, x, y, orient)
        unit = unit_of(name) or OTHER_UNIT
        layer(0xffffff, colors[unit], width=3).insert(box)
        lines = [name.split(".")[-2] if "." in name else name, unit.replace("channel_", "buffer ")]
        for index, line in enumerate(lines):
            glyphs = text(line, MACRO_LABEL_PX * pixel, picture.dbu)
            shift = round((0.3 - 1.6 * index) * MACRO_LABEL_PX * pixel)
            labels.insert(glyphs.moved(box.center().x - glyphs.bbox().width() // 2, box.center().y + shift))

    # OUTLINE
    layer(0xffffff, OUTLINE_COLOR, hollow=True, width=2).insert(die)

    # PORTS
    markers, clusters = pin_markers(layout["pins"], die, pixel)
    for group, (_, _, color) in enumerate(PORT_GROUPS):
        shapes = layer(color)
        for box in markers[group]:
            shapes.insert(box)
    placed = []
    gap = round(CLUSTER_GAP * layout["units"])
    for (group, _), feet in sorted(clusters.items()):
        feet.sort(key=lambda foot: (foot[0].x, foot[0].y))
        runs = [[feet[0]]]
        for foot in feet[1:]:
            if foot[0].distance(runs[-1][-1][0]) > gap:
                runs.append([])
            runs[-1].append(foot)
        for run in runs:
            middle = run[0][0] + (run[-1][0] - run[0][0]) * 0.5
            normal = run[0][1]
            glyphs = text(PORT_GROUPS[group][0], LABEL_PX * pixel, picture.dbu)
            # Labels on a vertical edge read upwards, so that they fit the margin.
            if normal.x:
                glyphs = glyphs.transformed(db.Trans(1, False, glyphs.bbox().height(), 0))
            size = glyphs.bbox()
            anchor = middle + normal * round((MARKER_PX + 3) * pixel)
            if normal.x:
                x = anchor.x if normal.x > 0 else anchor.x - size.width()
                y = anchor.y - size.height() // 2
                step = db.Vector(0, size.height() + round(4 * pixel))
            else:
                x = anchor.x - size.width() // 2
                y = anchor.y if normal.y > 0 else anchor.y - size.height()
                step = db.Vector(size.width() + round(4 * pixel), 0)
            box = db.Box(x, y, x + size.width(), y + size.height())
            # Slide along the edge past labels already placed.
            while any(box.overlaps(other) for other in placed):
                box = box.moved(step)
            placed.append(box)
            labels.insert(glyphs.moved(box.left, box.bottom))

    # LEGEND
    # The AFE notch holds none of the block's cells, so the legend goes there,
    # clear of the AFE labels along its inner edges.
    swatch = round(LEGEND_PX * pixel)
    line = round((1.25 if islands else 1.4) * LEGEND_PX * pixel)
    left = notch.left + round(5 * LABEL_PX * pixel)
    y = notch.top - line
    title = f"{os.path.basename(args.def_file)}: {len(logic)} logic cells"
    labels.insert(text(title, LEGEND_PX * pixel, picture.dbu).moved(left, y))
    y -= line // 3
    for _, legend, color in UNITS:
        y -= line
        layer(color).insert(db.Box(left, y, left + swatch, y + swatch))
        labels.insert(text(legend, LEGEND_PX * pixel, picture.dbu).moved(left + round(1.6 * swatch), y))
    if islands:
        y -= line
        layer(0xffffff, ISLAND_COLOR, hollow=True, width=2).insert(db.Box(left, y, left + swatch, y + swatch))
        labels.insert(text(f"spare-cell island ({len(islands)})", LEGEND_PX * pixel, picture.dbu)
                      .moved(left + round(1.6 * swatch), y))
    if used:
        y -= line
        layer(USED_COLOR, USED_COLOR).insert(db.Box(left, y, left + swatch, y + swatch))
        labels.insert(text(f"spare in use ({len(used)})", LEGEND_PX * pixel, picture.dbu)
                      .moved(left + round(1.6 * swatch), y))
    if y < notch.bottom:
        print("the legend runs past the notch")
    layer(TEXT_COLOR).insert(labels)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, hollow, width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(world.left * picture.dbu, world.bottom * picture.dbu,
                     world.right * picture.dbu, world.top * picture.dbu)
    view.save_image_with_options(args.output, args.width, image_height, 0, OVERSAMPLING, 0, target, False)
    print(f"wrote {args.output}: {args.width} x {image_height} pixels")


if __name__ == "__main__":
    main()
