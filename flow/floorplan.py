#!/usr/bin/env python3
import argparse
import json
import math
import sys

# TARGETS
# Final standard-cell area in um2 (fill aside), fixed at RTL freeze: the routed
# design at 13 taps, with its clock tree and repairs, holds 0.6369 mm2
# (runs/003-first-route.rst).
FINAL_CELL_AREA = 637000.0
UTILIZATION = 0.54
ASPECT = 1.5                       # width over height
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45

# KIT GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005
MIN_ROW_SITES = 10                 # shorter row pieces are dropped
# Rows stop one site short of the side edges and the notch, so that no rail reaches
# past the outline. Above and below, the rails keep four tracks from the edge pins,
# which would otherwise block the via stacks that join the rails to the straps.
CORE_MARGIN_X = 0.48
CORE_MARGIN_Y = 1.68
# Below the notch one more track, so that the TopMetal1 cover of the top rail's via
# stack keeps its 1.64 um spacing from the notch blockage.
NOTCH_MARGIN_Y = 2.1

# SRAM
SRAM_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_WIDTH = 784.48
SRAM_HEIGHT = 336.46
WEST_GAP = 15.0                    # sram1 to sram2
NOTCH_GAP = 20.0                   # sram4 to the notch
HALO = 5.0                         # pin edge and open edges

# RELEASE 3.0
# One 2048x64 SRAM for each symbol buffer: sram0 and sram1 face each other across
# channel 1 on the west arm, and sram2 stands under the notch, facing channel 2
# on the south edge.
SRAM_MASTER_3_0 = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SRAM_HEIGHT_3_0 = 626.70

# PINS
PIN_EDGE_MARGIN = 5.0              # from a keep-out corner
AFE_REACH = 200.0                  # from the notch's inner corner
HORIZONTAL_PIN_LAYER = "Metal3"    # pins on vertical edges
VERTICAL_PIN_LAYER = "Metal4"      # pins on horizontal edges
AFE_HIGH_PINS = 32                 # afe_data[63:32] on the notch's south edge
AFE_HIGH_PITCH = 0.48              # Metal4 track pitch

# BLOCKED LAYERS IN THE NOTCH
NOTCH_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# The routing blockage starts this far inside the notch's two inner edges. The pins
# end on those edges, and the router reports a pin that touches a blockage as a
# short; the gap is wider than the spacing rule (0.21 um), so no wire fits in it.
NOTCH_SETBACK = 0.25


def snap(value, grid, mode="round"):
    steps = value / grid
    if mode == "floor":
        steps = math.floor(steps + 1e-6)
    elif mode == "ceil":
        steps = math.ceil(steps - 1e-6)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def rect_area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def union_area(rects):
    """Exact area of a union of rectangles by coordinate compression."""
    rects = [r for r in rects if rect_area(r) > 0]
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            if high <= top:
                continue
            covered += high - max(low, top)
            top = high
        total += covered * (right - left)
    return total


def macro_rect(macro, height=SRAM_HEIGHT):
    return (macro["x"], macro["y"], macro["x"] + SRAM_WIDTH, macro["y"] + height)


def halo_rect(macro, height=SRAM_HEIGHT):
    left, bottom, right, top = macro["halo"]
    x0, y0, x1, y1 = macro_rect(macro, height)
    return (x0 - left, y0 - bottom, x1 + right, y1 + top)


def outline(width_sites):
    """Die, core and notch for a die of the given width in sites."""
    width = round(width_sites * SITE_WIDTH + 2 * CORE_MARGIN_X, 4)
    rows = max(1, round((width / ASPECT - 2 * CORE_MARGIN_Y) / ROW_HEIGHT))
    height = round(rows * ROW_HEIGHT + 2 * CORE_MARGIN_Y, 4)
    die = (0.0, 0.0, width, height)
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, round(width - CORE_MARGIN_X, 4), round(height - CORE_MARGIN_Y, 4))

    # The notch's lower edge lies the notch margin above a row boundary.
    notch_x = round(width - snap(NOTCH_WIDTH_SHARE * width, SITE_WIDTH), 4)
    below = round((height * (1 - NOTCH_HEIGHT_SHARE) - CORE_MARGIN_Y - NOTCH_MARGIN_Y) / ROW_HEIGHT)
    notch = (notch_x, round(below * ROW_HEIGHT + CORE_MARGIN_Y + NOTCH_MARGIN_Y, 4), width, height)
    return die, core, notch


def layout(width_sites):
    """Geometry for a die of the given width in sites."""
    die, core, notch = outline(width_sites)
    width, height = die[2], die[3]

    # West column: two face-to-face pairs, channels 0 and 1 of equal height
    channel = (height - 4 * SRAM_HEIGHT - WEST_GAP) / 2
    sram2_y = snap(SRAM_HEIGHT + channel, MANUFACTURING_GRID)
    sram1_y = round(sram2_y + SRAM_HEIGHT + WEST_GAP, 4)
    east_x = round(width - SRAM_WIDTH, 4)
    sram4_y = round(notch[1] - NOTCH_GAP - SRAM_HEIGHT, 4)

    half_gap = WEST_GAP / 2
    # halo: left, bottom, right, top in die orientation
    macros = [
        dict(index=0, x=0.0, y=round(height - SRAM_HEIGHT, 4), orient="R0", pins="south", halo=(HALO, HALO, HALO, HALO)),
        dict(index=1, x=0.0, y=sram1_y, orient="MX", pins="north", halo=(HALO, half_gap, HALO, HALO)),
        dict(index=2, x=0.0, y=sram2_y, orient="R0", pins="south", halo=(HALO, HALO, HALO, half_gap)),
        dict(index=3, x=0.0, y=0.0, orient="MX", pins="north", halo=(HALO, HALO, HALO, HALO)),
        dict(index=4, x=east_x, y=sram4_y, orient="R0", pins="south", halo=(HALO, HALO, HALO, NOTCH_GAP)),
        dict(index=5, x=east_x, y=0.0, orient="MX", pins="north", halo=(HALO, HALO, HALO, HALO)),
    ]
    keepouts = [clip(halo_rect(m), die) for m in macros]
    blocked = union_area(keepouts + [notch])
    free = rect_area(die) - blocked
    return dict(die=die, core=core, notch=notch, macros=macros, keepouts=keepouts, free_area=free,
                channels=[round(macros[0]["y"] - (macros[1]["y"] + SRAM_HEIGHT), 4),
                          round(macros[2]["y"] - SRAM_HEIGHT, 4),
                          round(macros[4]["y"] - SRAM_HEIGHT, 4)])


def layout_3_0(width_sites):
    """Release 3.0's geometry for a die of the given width in sites."""
    die, core, notch = outline(width_sites)
    width, height = die[2], die[3]
    east_x = round(width - SRAM_WIDTH, 4)
    sram2_y = round(notch[1] - NOTCH_GAP - SRAM_HEIGHT_3_0, 4)

    # halo: left, bottom, right, top in die orientation
    macros = [
        dict(index=0, x=0.0, y=round(height - SRAM_HEIGHT_3_0, 4), orient="R0", pins="south",
             halo=(HALO, HALO, HALO, HALO)),
        dict(index=1, x=0.0, y=0.0, orient="MX", pins="north", halo=(HALO, HALO, HALO, HALO)),
        dict(index=2, x=east_x, y=sram2_y, orient="R0", pins="south", halo=(HALO, HALO, HALO, NOTCH_GAP)),
    ]
    keepouts = [clip(halo_rect(m, SRAM_HEIGHT_3_0), die) for m in macros]
    free = rect_area(die) - union_area(keepouts + [notch])
    return dict(die=die, core=core, notch=notch, macros=macros, keepouts=keepouts, free_area=free,
                channels=[round(macros[0]["y"] - SRAM_HEIGHT_3_0, 4), round(sram2_y, 4)])


def size_for(cell_area, arrange=layout):
    """Smallest die whose free area holds cell_area at the target utilization."""
    need = cell_area / UTILIZATION
    sites = int(math.sqrt(need * ASPECT) / SITE_WIDTH)
    while arrange(sites)["free_area"] < need:
        sites += 1
    while sites > 1 and arrange(sites - 1)["free_area"] >= need:
        sites -= 1
    return arrange(sites)


def row_pieces(geometry):
    """Row segments of the core less the notch and the macro keep-outs."""
    core = geometry["core"]
    notch = geometry["notch"]
    margin = (notch[0] - CORE_MARGIN_X, notch[1] - NOTCH_MARGIN_Y, notch[2], notch[3])
    blocks = geometry["keepouts"] + [margin]
    pieces = []
    count = round((core[3] - core[1]) / ROW_HEIGHT)
    for row in range(count):
        low = core[1] + row * ROW_HEIGHT
        high = low + ROW_HEIGHT
        spans = sorted((b[0], b[2]) for b in blocks if b[1] < high - 1e-6 and b[3] > low + 1e-6)
        cursor = core[0]
        for left, right in spans + [(core[2], core[2])]:
            start = snap(cursor, SITE_WIDTH, "ceil")
            stop = snap(left, SITE_WIDTH, "floor")
            sites = round((stop - start) / SITE_WIDTH)
            if sites >= MIN_ROW_SITES:
                pieces.append((row, round(start, 4), round(low, 4), sites))
            cursor = max(cursor, right)
    return pieces


def pin_windows(geometry):
    """Each interface's edge, layer and span (x0 y0 x1 y1, a line on the edge)."""
    die = geometry["die"]
    notch = geometry["notch"]
    keep = geometry["keepouts"]
    margin = PIN_EDGE_MARGIN
    sram4_left = keep[4][0]
    return {
        # west edge, between sram3 and sram2 (channel 1)
        "ifft": dict(edge="west", layer=HORIZONTAL_PIN_LAYER,
                     span=(die[0], keep[3][3] + margin, die[0], keep[2][1] - margin)),
        # south edge, between sram3 and sram5
        "ahb": dict(edge="south", layer=VERTICAL_PIN_LAYER,
                    span=(keep[3][2] + margin, die[1], keep[5][0] - margin, die[1])),
        # notch west edge, up from the inner corner
        "afe_low": dict(edge="notch_west", layer=HORIZONTAL_PIN_LAYER,
                        span=(notch[0], notch[1] + margin, notch[0], notch[1] + AFE_REACH - margin)),
        # notch south edge, east from the inner corner, short of sram4's keep-out
        "afe_high": dict(edge="notch_south", layer=VERTICAL_PIN_LAYER,
                         span=(notch[0] + margin, notch[1], min(notch[0] + AFE_REACH, sram4_left) - margin, notch[1])),
    }


def channel_boxes(geometry):
    """Rows between face-to-face SRAMs, for the congestion report at their mouths."""
    keep = geometry["keepouts"]
    return [
        (keep[0][0], keep[1][3], keep[0][2], keep[0][1]),
        (keep[3][0], keep[3][3], keep[3][2], keep[2][1]),
        (keep[5][0], keep[5][3], keep[5][2], keep[4][1]),
    ]


def pin_windows_3_0(geometry):
    """Release 3.0's interface windows, as pin_windows gives them."""
    die = geometry["die"]
    notch = geometry["notch"]
    keep = geometry["keepouts"]
    margin = PIN_EDGE_MARGIN
    return {
        # west edge, between sram1 and sram0 (channel 1)
        "ifft": dict(edge="west", layer=HORIZONTAL_PIN_LAYER,
                     span=(die[0], keep[1][3] + margin, die[0], keep[0][1] - margin)),
        # south edge, between sram1 and channel 2
        "ahb": dict(edge="south", layer=VERTICAL_PIN_LAYER,
                    span=(keep[1][2] + margin, die[1], keep[2][0] - margin, die[1])),
        # notch west edge, up from the inner corner
        "afe_low": dict(edge="notch_west", layer=HORIZONTAL_PIN_LAYER,
                        span=(notch[0], notch[1] + margin, notch[0], notch[1] + AFE_REACH - margin)),
        # notch south edge, east from the inner corner, short of sram2's keep-out
        "afe_high": dict(edge="notch_south", layer=VERTICAL_PIN_LAYER,
                         span=(notch[0] + margin, notch[1], min(notch[0] + AFE_REACH, keep[2][0]) - margin, notch[1])),
    }


def channel_boxes_3_0(geometry):
    """Channel 1 between sram1 and sram0, channel 2 from sram2 down to the south edge."""
    die = geometry["die"]
    keep = geometry["keepouts"]
    return [
        (keep[0][0], keep[1][3], keep[0][2], keep[0][1]),
        (keep[2][0], die[1], keep[2][2], keep[2][1]),
    ]


# SRAM ARRANGEMENTS
ARRANGEMENTS = {
    "1.0": dict(place=layout, master=SRAM_MASTER, height=SRAM_HEIGHT, pins=pin_windows, channels=channel_boxes,
                names=None),
    "3.0": dict(place=layout_3_0, master=SRAM_MASTER_3_0, height=SRAM_HEIGHT_3_0, pins=pin_windows_3_0,
                channels=channel_boxes_3_0, names=[1, 2]),
}


def notch_blockage(notch):
    return (round(notch[0] + NOTCH_SETBACK, 4), round(notch[1] + NOTCH_SETBACK, 4), notch[2], notch[3])


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(geometry, path, arrangement):
    die = geometry["die"]
    lines = [
        f"set fp_die {tcl_list(die)}",
        f"set fp_core {tcl_list(geometry['core'])}",
        f"set fp_notch {tcl_list(geometry['notch'])}",
        f"set fp_notch_blockage {tcl_list(notch_blockage(geometry['notch']))}",
        f"set fp_notch_layers {{{' '.join(NOTCH_LAYERS)}}}",
        f"set fp_sram_master {arrangement['master']}",
        f"set fp_row_height {ROW_HEIGHT}",
        "set fp_macros {",
    ]
    for macro in geometry["macros"]:
        lines.append(f"  {{{macro['index']} {macro['x']:g} {macro['y']:g} {macro['orient']}}}")
    lines.append("}")
    lines.append("set fp_keepouts {")
    for rect in geometry["keepouts"]:
        lines.append(f"  {tcl_list(rect)}")
    lines.append("}")
    lines.append("set fp_channels {")
    for rect in arrangement["channels"](geometry):
        lines.append(f"  {tcl_list(rect)}")
    lines.append("}")
    if arrangement["names"]:
        lines.append(f"set fp_channel_names {tcl_list(arrangement['names'])}")
    lines.append("set fp_rows {")
    for row, x, y, sites in geometry["rows"]:
        lines.append(f"  {{{row} {x:g} {y:g} {sites}}}")
    lines.append("}")
    lines.append("set fp_pins {")
    for name, window in geometry["pins"].items():
        lines.append(f"  {name} {{{window['edge']} {window['layer']} {tcl_list(window['span'])}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sizes the outline and places the SRAMs, keep-outs, rows and pin "
                                     "windows; writes Tcl variables for the floorplan stage and JSON for the check.")
    parser.add_argument("--cell-area", type=float, default=FINAL_CELL_AREA, help="final standard-cell area in um2")
    parser.add_argument("--layout", choices=sorted(ARRANGEMENTS), default="1.0",
                        help="SRAM arrangement: 1.0's six 1024x64 (releases 1.0 to 2.0) or 3.0's three 2048x64")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    arrangement = ARRANGEMENTS[args.layout]

    geometry = size_for(args.cell_area, arrangement["place"])
    geometry["rows"] = row_pieces(geometry)
    geometry["pins"] = arrangement["pins"](geometry)
    geometry["cell_area"] = args.cell_area
    geometry["utilization"] = args.cell_area / geometry["free_area"]
    names = arrangement["names"] or list(range(len(geometry["channels"])))
    for name, width in zip(names, geometry["channels"]):
        if width < 2 * HALO + 10 * ROW_HEIGHT:
            sys.exit(f"channel {name} is only {width:.1f} um high")
    span = geometry["pins"]["afe_high"]["span"]
    if span[2] - span[0] < AFE_HIGH_PINS * AFE_HIGH_PITCH:
        sys.exit(f"the notch's south edge has {span[2] - span[0]:.1f} um for {AFE_HIGH_PINS} afe_data pins")

    write_tcl(geometry, args.tcl, arrangement)
    if args.layout == "1.0":
        settings = dict(utilization=UTILIZATION, aspect=ASPECT, notch_width_share=NOTCH_WIDTH_SHARE,
                        notch_height_share=NOTCH_HEIGHT_SHARE, site_width=SITE_WIDTH, row_height=ROW_HEIGHT,
                        sram_master=SRAM_MASTER, sram_size=[SRAM_WIDTH, SRAM_HEIGHT], west_gap=WEST_GAP,
                        notch_gap=NOTCH_GAP, afe_reach=AFE_REACH, notch_layers=NOTCH_LAYERS,
                        notch_setback=NOTCH_SETBACK)
    else:
        settings = dict(layout=args.layout, utilization=UTILIZATION, aspect=ASPECT,
                        notch_width_share=NOTCH_WIDTH_SHARE, notch_height_share=NOTCH_HEIGHT_SHARE,
                        site_width=SITE_WIDTH, row_height=ROW_HEIGHT, sram_master=arrangement["master"],
                        sram_size=[SRAM_WIDTH, arrangement["height"]], notch_gap=NOTCH_GAP, afe_reach=AFE_REACH,
                        min_channel=2 * HALO + 10 * ROW_HEIGHT, notch_layers=NOTCH_LAYERS,
                        notch_setback=NOTCH_SETBACK)
    record = {key: geometry[key] for key in ("die", "core", "notch", "macros", "keepouts", "free_area", "channels",
                                              "pins", "cell_area", "utilization")}
    record["channel_boxes"] = arrangement["channels"](geometry)
    if arrangement["names"]:
        record["channel_names"] = arrangement["names"]
    record["settings"] = settings
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=1)

    die = geometry["die"]
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, notch {geometry['notch'][2] - geometry['notch'][0]:.2f} x "
          f"{geometry['notch'][3] - geometry['notch'][1]:.2f} um")
    print(f"free area {geometry['free_area'] / 1e6:.4f} mm2, utilization {100 * geometry['utilization']:.2f}%")
    print("channels " + ", ".join(f"{c:.1f}" for c in geometry["channels"]) + " um")


if __name__ == "__main__":
    main()
