#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

WINDOW = 40.0                      # um inside the channel from its open end, as the flow's mouth report
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
FILL = re.compile(r"sg13g2_(fill|decap)_")
# A routed piece: layer, then points, each maybe followed by a via name.
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*"
                  r"(?:(?!NEW\b|ROUTED\b)[A-Za-z]\S*\s*)?)+)")


def read_def(path):
    """Units, nets with their pins, use and routed segments, components with master and place."""
    text = open(path).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets_match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    comps_match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units_match or not nets_match or not comps_match:
        sys.exit(f"mouth nets: {path} lacks units, NETS or COMPONENTS")
    units = int(units_match.group(1))
    components = {}
    for statement in comps_match.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    for statement in nets_match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        body = statement[head.end():]
        connections = body.split("+", 1)[0]
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        segments = []
        for wire in WIRE.finditer(body):
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", wire.group(2)):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for start, end in zip(points, points[1:]):
                segments.append((wire.group(1), start, end))
        nets[head.group(1)] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections),
                               "use": use.group(1) if use else "SIGNAL", "segments": segments}
    return units, components, nets


def read_guides(path, units):
    guides = collections.defaultdict(list)
    name = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "(":
            continue
        if fields[0] == ")":
            name = None
        elif len(fields) == 5 and name:
            guides[name].append((fields[4], [int(value) / units for value in fields[:4]]))
        elif len(fields) == 1:
            name = fields[0]
    if not guides:
        sys.exit(f"mouth nets: no guides in {path}")
    return guides


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def port_buffers(nets, components):
    """Buffers on a port's path, through chains of buffers, by the port's name."""
    def is_buffer(instance):
        return instance in components and re.match(r"sg13g2_(buf|inv)_", components[instance][0])
    buffers = {}
    frontier = []
    for net in nets.values():
        ports = [pin for instance, pin in net["pins"] if instance == "PIN"]
        if ports:
            frontier.append((net, ports[0]))
    by_instance = collections.defaultdict(list)
    for net in nets.values():
        for instance, _ in net["pins"]:
            by_instance[instance].append(net)
    while frontier:
        net, port = frontier.pop()
        for instance, _ in net["pins"]:
            if is_buffer(instance) and instance not in buffers:
                buffers[instance] = port
                frontier.extend((other, port) for other in by_instance[instance] if other is not net)
    return buffers


def kind(net, components, channel, buffers):
    """What a net does at a mouth: a port's, the clock's, a bare scan link, or logic in or out of the channel."""
    pins = net["pins"]
    if net["use"] == "CLOCK":
        return "clock tree"
    ports = [pin for instance, pin in pins if instance == "PIN"]
    ports += [buffers[instance] for instance, _ in pins if instance in buffers]
    if ports:
        return "port " + re.sub(r"\[\d+\]$", "", ports[0])
    if len(pins) == 2 and {pin for _, pin in pins} == {"Q", "SCD"}:
        return "scan link only"
    if any(pin == "SCE" for _, pin in pins):
        return "scan enable"
    places = [components[instance][1:] for instance, _ in pins if instance in components]
    if places and all(inside(place, channel) for place in places):
        return "logic within the channel"
    return "logic leaving the channel"


def windows(floorplan):
    """Each channel's name, box and mouth window; unnamed channels go by their place in the list."""
    names = floorplan.get("channel_names") or range(len(floorplan["channel_boxes"]))
    for name, (x0, y0, x1, y1) in zip(names, floorplan["channel_boxes"]):
        window = (x1 - WINDOW, y0, x1, y1) if x0 < 1.0 else (x0, y0, x0 + WINDOW, y1)
        yield name, (x0, y0, x1, y1), window


def guide_table(args, floorplan, units, components, nets):
    guides = read_guides(args.guide, units)
    buffers = port_buffers(nets, components)
    reached = collections.defaultdict(collections.Counter)
    for label, channel, window in windows(floorplan):
        counts = collections.defaultdict(collections.Counter)
        for name, boxes in guides.items():
            layers = {layer for layer, box in boxes
                      if box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]}
            if name not in nets:
                sys.exit(f"mouth nets: net {name} of the guides is not in the DEF")
            for layer in layers & set(LAYERS):
                counts[kind(nets[name], components, channel, buffers)][layer] += 1
            if "Metal3" in layers:
                units = sorted({unit_of(instance) for instance, _ in nets[name]["pins"]} - {None})
                reached[label][" and ".join(units) if units else "flat cells only"] += 1
        print(f"channel {label} mouth (x {window[0]:.1f} to {window[2]:.1f} um): nets with a global-route guide "
              f"on each layer")
        print(f"  {'kind':28s}" + "".join(f"{layer:>8s}" for layer in LAYERS))
        totals = collections.Counter()
        for name in sorted(counts, key=lambda k: -sum(counts[k].values())):
            totals.update(counts[name])
            print(f"  {name:28s}" + "".join(f"{counts[name][layer]:8d}" for layer in LAYERS))
        print(f"  {'total':28s}" + "".join(f"{totals[layer]:8d}" for layer in LAYERS))
        print("  Metal3 nets by the named registers they reach: " +
              ", ".join(f"{name} {count}" for name, count in reached[label].most_common()))


def unit_of(instance):
    """Unit of a named instance: the SRAM wrapper or port inside the buffer, else the top-level instance."""
    name = instance.replace("\\", "")
    match = re.match(r"(u_buffer\.u_(?:sram|port)_\d|u_\w+?)\.", name)
    return match.group(1) if match else None


def routed_table(args, floorplan, components, nets, masters):
    segments = [segment for net in nets.values() for segment in net["segments"]]
    if not segments:
        sys.exit(f"mouth nets: {args.def_file} has no routed wires")
    for label, channel, window in windows(floorplan):
        width, height = window[2] - window[0], window[3] - window[1]
        print(f"channel {label} mouth (x {window[0]:.1f} to {window[2]:.1f} um): routed wire against the "
              f"layer's tracks")
        for layer in LAYERS:
            length = 0.0
            for name, start, end in segments:
                if name != layer:
                    continue
                if start[1] == end[1] and window[1] <= start[1] <= window[3]:
                    low, high = sorted((start[0], end[0]))
                    length += max(0.0, min(high, window[2]) - max(low, window[0]))
                elif start[0] == end[0] and window[0] <= start[0] <= window[2]:
                    low, high = sorted((start[1], end[1]))
                    length += max(0.0, min(high, window[3]) - max(low, window[1]))
            tracks = (height if layer in HORIZONTAL else width) / PITCH[layer]
            run = width if layer in HORIZONTAL else height
            print(f"  {layer}: {length:8.0f} um of {tracks * run:8.0f} um of track, {100 * length / (tracks * run):3.0f}%")
        area = collections.Counter()
        for instance, (master, x, y) in components.items():
            if master not in masters or not inside((x, y), channel):
                continue
            area["fill" if FILL.match(master) else "logic"] += masters[master]
        rows = (channel[2] - channel[0]) * (channel[3] - channel[1])
        print(f"  channel between the halos: {area['logic']:.0f} um2 of logic cells ({100 * area['logic'] / rows:.0f}% "
              f"of {rows:.0f} um2), {area['fill']:.0f} um2 of fill cells free for an ECO")


def main():
    parser = argparse.ArgumentParser(description="What uses each layer at the open end of every SRAM channel: "
                                     "nets by kind from global-route guides, or routed wire against the tracks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the same run")
    parser.add_argument("--guide", help="guide file of the same global route")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the cell area in the channel")
    args = parser.parse_args()
    floorplan = json.load(open(args.floorplan))
    units, components, nets = read_def(args.def_file)
    if args.guide:
        guide_table(args, floorplan, units, components, nets)
    else:
        masters = {}
        for path in args.lef:
            for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                  open(path).read(), re.S | re.M):
                masters[name] = float(width) * float(height)
        if not masters:
            sys.exit("mouth nets: the routed table needs the cell LEF")
        routed_table(args, floorplan, components, nets, masters)


if __name__ == "__main__":
    main()
