#!/usr/bin/env python3
import argparse
import collections
import json
import sys

import klayout.db as db
import klayout.lay as lay

# SHADES
# Share of a GCell's capacity used on the layer, as in the mouth report.
SHADES = [
    (0.0, "under 70%", 0xe8f0e8),
    (70.0, "70 to 80%", 0xb8dcb0),
    (80.0, "80 to 90%", 0xf2d06b),
    (90.0, "90 to 100%", 0xf08a3c),
    (100.0, "100% and over", 0xc81e1e),
]
BLOCKED = ("SRAM", 0xb0b0b0)
SRAM_LAYERS = {"Metal2", "Metal3"}   # the SRAM's obstructions cover these wholly
LAYERS = ["Metal2", "Metal3", "Metal5"]
REACH = 200.0                      # um shown on each side of a mouth, and around its channel
PANEL_GAP = 60.0                   # um between panels
LABEL = 22.0                       # um text height


def read_map(path):
    usage = collections.defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["layer", "x", "y", "usage", "capacity"]:
            sys.exit(f"congestion map: {path} has no usage header")
        for line in handle:
            layer, x, y, used, capacity = line.split()
            usage[layer][(int(x), int(y))] = (float(used), float(capacity))
    if not usage:
        sys.exit(f"congestion map: no GCells in {path}")
    return usage


def text(string, height, dbu):
    region = db.TextGenerator.default_generator().text(string, dbu, height / dbu * dbu)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def main():
    parser = argparse.ArgumentParser(description="Picture of global-route use around each SRAM channel's mouth, "
                                                 "a panel a layer, from the flow's congestion map.")
    parser.add_argument("--map", required=True, help="congestion TSV of the route or groute stage")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the same run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    usage = read_map(args.map)
    floorplan = json.load(open(args.floorplan))
    missing = [name for name in LAYERS if name not in usage]
    if missing:
        sys.exit(f"congestion map: no {' '.join(missing)} in {args.map}")

    # GRID
    # GCell corners in database units of 1 nm, as the map gives them.
    units = 1000
    xs = sorted({x for x, _ in usage[LAYERS[0]]})
    ys = sorted({y for _, y in usage[LAYERS[0]]})
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]

    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("mouths")
    shade_layers = [picture.layer(index + 1, 0) for index in range(len(SHADES))]
    blocked_layer = picture.layer(19, 0)
    line_layer = picture.layer(20, 0)
    text_layer = picture.layer(21, 0)

    def shade(share):
        index = 0
        for number, (low, _, _) in enumerate(SHADES):
            if share >= low:
                index = number
        return shade_layers[index]

    width, height = floorplan["settings"]["sram_size"]
    srams = [(m["x"], m["y"], m["x"] + width, m["y"] + height) for m in floorplan["macros"]]

    # PANELS
    # A row a channel, a column a layer; each panel is moved next to the others.
    windows = []
    names = floorplan.get("channel_names") or range(len(floorplan["channel_boxes"]))
    for channel_name, (x0, y0, x1, y1) in zip(names, floorplan["channel_boxes"]):
        mouth = x1 if x0 < 1.0 else x0
        windows.append((channel_name, mouth, (mouth - REACH, y0 - 60.0, mouth + REACH, y1 + 60.0), (x0, y0, x1, y1)))
    panel_width = 2 * REACH
    row_top = 0.0
    for channel_name, mouth, (wx0, wy0, wx1, wy1), channel in windows:
        height = wy1 - wy0
        for column, name in enumerate(LAYERS):
            left = column * (panel_width + PANEL_GAP)
            shift = db.Vector(round((left - wx0) * units), round((row_top - height - wy0) * units))
            for (x, y), (used, capacity) in usage[name].items():
                if x + step_x <= wx0 * units or x >= wx1 * units or y + step_y <= wy0 * units or y >= wy1 * units:
                    continue
                box = db.Box(x, y, x + step_x, y + step_y) & db.Box(round(wx0 * units), round(wy0 * units),
                                                                     round(wx1 * units), round(wy1 * units))
                centre = ((x + step_x / 2) / units, (y + step_y / 2) / units)
                over_sram = any(a <= centre[0] <= c and b <= centre[1] <= d for a, b, c, d in srams)
                if capacity <= 0 or (over_sram and name in SRAM_LAYERS):
                    target = blocked_layer
                else:
                    target = shade(100.0 * used / capacity)
                top.shapes(target).insert(box.moved(shift))
            cx0, cy0, cx1, cy1 = channel
            outline = db.Box(round(max(cx0, wx0) * units), round(cy0 * units),
                             round(min(cx1, wx1) * units), round(cy1 * units))
            frame = db.Region(outline.enlarged(800, 800)) - db.Region(outline)
            top.shapes(line_layer).insert(frame.moved(shift.x, shift.y))
            mouth_line = db.Box(round(mouth * units) - 600, round(wy0 * units), round(mouth * units) + 600,
                                round(wy1 * units))
            top.shapes(line_layer).insert(mouth_line.moved(shift))
            label = text(f"CHANNEL {channel_name} {name.upper()}", LABEL, picture.dbu)
            top.shapes(text_layer).insert(label.moved(round(left * units), round((row_top + 8.0) * units)))
        row_top -= height + PANEL_GAP + LABEL

    # LEGEND
    legend_y = row_top
    for number, (_, name, _) in enumerate(SHADES):
        left = round(number * 270.0 * units)
        top.shapes(shade_layers[number]).insert(db.Box(left, round((legend_y - 20.0) * units),
                                                       left + round(30.0 * units), round(legend_y * units)))
        top.shapes(text_layer).insert(text(name.upper(), LABEL, picture.dbu).moved(left + round(40.0 * units),
                                                                                   round((legend_y - 20.0) * units)))
    left = round(len(SHADES) * 270.0 * units)
    top.shapes(blocked_layer).insert(db.Box(left, round((legend_y - 20.0) * units), left + round(30.0 * units),
                                            round(legend_y * units)))
    top.shapes(text_layer).insert(text(BLOCKED[0].upper(), LABEL, picture.dbu).moved(left + round(40.0 * units),
                                                                                    round((legend_y - 20.0) * units)))
    title = text(args.title.upper(), LABEL * 1.2, picture.dbu)
    top.shapes(text_layer).insert(title.moved(0, round((LABEL + 45.0) * units)))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, colour in zip(shade_layers, [shade[2] for shade in SHADES]):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for index, colour in ((blocked_layer, BLOCKED[1]), (line_layer, 0x202020), (text_layer, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    box = top.bbox().enlarged(round(20 * units), round(20 * units))
    height = round(args.width * box.height() / box.width())
    target = db.DBox(box.left * picture.dbu, box.bottom * picture.dbu, box.right * picture.dbu, box.top * picture.dbu)
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    print(f"congestion map: {args.output}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
