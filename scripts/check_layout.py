#!/usr/bin/env python3
"""Hold a routed partition to its manufacturability rules: trunk layers, kept tracks and padding."""
import argparse
import collections
import re
import sys

from check_floorplan import Failures, read_config, read_lefs, unescape

TRUNK_LAYERS = {"M5", "M6"}
ACCESS_REACH = 500
JOG_LIMIT = 192
PHYSICAL_ONLY = ("FILLER", "DECAP")


def read_lef_geometry(paths):
    """Layer widths and the shapes of fixed vias, from the technology LEF."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    via_layer = words[1]
                elif via and words[0] == "RECT":
                    vias[via].append((via_layer, *(float(value) for value in words[1:5])))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return widths, vias


def statements(text, section):
    start = text.find(f"\n{section} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {section}", start)
    body = text[text.find(";", start) + 1:end]
    return [part for part in body.split(";") if part.strip()]


def read_def(path, via_shapes, units):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "nets": {}, "wires": [], "tracks": [], "rows": [], "pins": [], "ndr": {}}
    design["die"] = tuple(int(value) for value in
                          re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups())
    for words in (line.split() for line in text.splitlines()):
        if words and words[0] == "TRACKS":
            design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
        elif words and words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))

    # vias of the design, as shapes per layer in database units
    shapes = {name: [(layer, *(round(value * units) for value in box)) for layer, *box in rects]
              for name, rects in via_shapes.items()}
    for statement in statements(text, "VIAS"):
        words = statement.split()
        name = words[1]
        rects = re.findall(r"RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rects:
            shapes[name] = [(layer, *(int(value) for value in box)) for layer, *box in rects]
            continue
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\w+)\s+(\w+)\s+(\w+).*CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)(?:.*ROWCOL\s+(\d+)\s+(\d+))?", statement)
        if not rule:
            sys.exit(f"check_layout: via {name} is neither shapes nor a rule")
        cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = (
            int(value) if value.isdigit() else value for value in rule.groups()[:11])
        rows, columns = int(rule.group(12) or 1), int(rule.group(13) or 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes[name] = [(bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x,
                         height // 2 + bottom_y),
                        (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]

    for statement in statements(text, "NONDEFAULTRULES"):
        name = statement.split()[1]
        design["ndr"][name] = {layer: int(width) for layer, width in
                               re.findall(r"LAYER\s+(\w+)\s+WIDTH\s+(\d+)", statement)}

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "place": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["place"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = entry

    for statement in statements(text, "PINS"):
        for layer, x1, y1, x2, y2, x, y in re.findall(
                r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?"
                r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)", statement, re.S):
            design["pins"].append((statement.split()[1], layer, int(x) + int(x1), int(y) + int(y1),
                                   int(x) + int(x2), int(y) + int(y2)))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(text, section):
            name = statement.split()[1]
            head, *routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
            routing = routing[0] if routing else ""
            if not special:
                design["nets"][name] = [(unescape(inst), pin) for inst, pin in
                                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            ndr = re.search(r"NONDEFAULTRULE\s+(\S+)", head)
            ndr = design["ndr"].get(ndr.group(1), {}) if ndr else {}
            if not routing:
                continue
            for element in re.split(r"\bNEW\b", routing):
                read_element(element.split(), name, special, ndr, shapes, design["wires"])
    return design


def read_element(words, net, special, ndr, shapes, wires):
    """One routed element: a path with its vias, a via alone, or a patch."""
    words = [word for word in words if word not in ("+", "TAPER", "SHAPE") and not word.startswith("MASK")]
    if not words:
        return
    layer = words[0]
    index = 1
    width = None
    if special and index < len(words) and words[index].isdigit():
        width = int(words[index])
        index += 1
    elif not special:
        width = ndr.get(layer)
    points = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            last = (x, y)
            points.append((x, y, extension))
        elif word == "RECT":
            numbers = [int(value) for value in words[index + 1:index + 11] if re.fullmatch(r"-?\d+", value)][:4]
            dx1, dy1, dx2, dy2 = numbers
            wires.append({"net": net, "special": special, "layer": layer, "box": (
                last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), "kind": "patch", "length": 0})
            index += 7 if words[index + 1] == "(" and words[index + 6] == ")" else 9
            continue
        elif word in shapes and last is not None:
            for via_layer, x1, y1, x2, y2 in shapes[word]:
                wires.append({"net": net, "special": special, "layer": via_layer, "kind": "via", "length": 0,
                              "box": (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)})
        elif word.startswith(("VIA", "via")) and last is not None:
            raise SystemExit(f"check_layout: net {net} uses via {word}, which no LEF or DEF defines")
        elif re.fullmatch(r"[A-Za-z_]\w*", word) and word not in ("STYLE",):
            pass
        index += 1
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        wires.append({"net": net, "special": special, "layer": layer, "kind": "wire", "width": width,
                      "ends": ((x1, y1, e1), (x2, y2, e2)), "length": abs(x2 - x1) + abs(y2 - y1)})


def wire_box(wire, widths, units):
    if wire["kind"] != "wire":
        return wire["box"]
    (x1, y1, e1), (x2, y2, e2) = wire["ends"]
    half = (wire["width"] or round(widths[wire["layer"]] * units)) // 2
    grow1 = half if e1 is None else e1
    grow2 = half if e2 is None else e2
    if y1 == y2:
        low, high = (x1 - grow1, x2 + grow2) if x1 <= x2 else (x2 - grow2, x1 + grow1)
        return (low, y1 - half, high, y1 + half)
    low, high = (y1 - grow1, y2 + grow2) if y1 <= y2 else (y2 - grow2, y1 + grow1)
    return (x1 - half, low, x1 + half, high)


def clock_network(design, masters):
    """Nets reached from the clock port through buffers, inverters and clock gates."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    start = pin_net.get(("PIN", "clk"))
    if start is None:
        sys.exit("check_layout: no net on the clock port")
    found = []
    waiting = [start]
    while waiting:
        net = waiting.pop()
        if net in found:
            continue
        found.append(net)
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                waiting.append(pin_net.get((inst, "Y")))
            elif master.startswith("ICG") and pin == "CLK":
                waiting.append(pin_net.get((inst, "GCLK")))
    return [net for net in found if net is not None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--way-in", type=float, default=0.5,
                        help="um of lower metal allowed for a trunk net's way in that ends over its own cell")
    args = parser.parse_args()

    failures = Failures()
    figures = {}
    masters = read_lefs(args.lef)
    widths, via_shapes = read_lef_geometry(args.lef[:1])
    settings = read_config(args.config)
    with open(args.def_path) as handle:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4000)).group(1))
    design = read_def(args.def_path, via_shapes, units)
    components = design["components"]
    for name, entry in components.items():
        if entry["master"] not in masters:
            sys.exit(f"check_layout: master {entry['master']} of {name} is in no LEF")
    signal_wires = [wire for wire in design["wires"] if not wire["special"]]
    failures.check(sum(wire["length"] for wire in signal_wires) > 0, "the layout has no signal wire")

    # trunk layers
    # A trunk net belongs to the clock network and reaches no register or macro clock pin. Its wire off M5 and M6
    # may only be the way into a pin of one of its own cells, or a jog of four M5 pitches at most that the router
    # makes on M4 between two M5 tracks, as it must where a kept band leaves M6 without tracks.
    network = clock_network(design, masters)
    trunk = []
    for net in network:
        sinks = [(inst, pin) for inst, pin in design["nets"][net] if inst != "PIN"]
        if not any(components[inst]["master"].startswith(("SDF", "DFF")) or
                   masters[components[inst]["master"]]["class"] == "BLOCK" for inst, _ in sinks):
            trunk.append(net)
    failures.check(len(trunk) >= 2, f"only {len(trunk)} trunk nets found")
    boxes = {}
    for name, entry in components.items():
        width, height = (round(value * units) for value in masters[entry["master"]]["size"])
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (entry["place"][0], entry["place"][1], entry["place"][0] + width, entry["place"][1] + height)
    by_net = collections.defaultdict(list)
    for wire in signal_wires:
        by_net[wire["net"]].append(wire)
    lengths = collections.Counter()
    off_layer = 0
    stray = []
    for net in trunk:
        cells = [boxes[inst] for inst, _ in design["nets"][net] if inst != "PIN"]
        for wire in by_net[net]:
            if wire["kind"] != "wire":
                continue
            lengths[wire["layer"]] += wire["length"]
            if wire["layer"] in TRUNK_LAYERS:
                continue
            off_layer += wire["length"]
            if wire["length"] <= JOG_LIMIT:
                continue
            near = all(any(box[0] - ACCESS_REACH <= x <= box[2] + ACCESS_REACH and
                           box[1] - ACCESS_REACH <= y <= box[3] + ACCESS_REACH for box in cells)
                       for x, y, _ in wire["ends"])
            # a way in from a trunk track of at most --way-in, ending over the cell's own pin
            near = near or (wire["length"] <= round(args.way_in * units) and
                            any(box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                for box in cells for x, y, _ in wire["ends"]))
            if not near:
                stray.append(f"{net} {wire['layer']} {wire['ends'][0][:2]}-{wire['ends'][1][:2]}")
    total = sum(lengths.values())
    figures["trunk_nets"] = len(trunk)
    figures["trunk_length_um"] = total / units
    figures["trunk_off_layer_um"] = off_layer / units
    figures["trunk_share_on_m5_m6"] = sum(lengths[layer] for layer in TRUNK_LAYERS) / total if total else 0.0
    failures.check(total > 0, "the trunk has no wire")
    failures.check(not stray, f"trunk: {len(stray)} wires off M5 and M6 away from pins, such as {stray[:3]}")

    # kept tracks
    layer = settings["KEPT_TRACK_LAYER"]
    patterns = sorted((start, count, step) for axis, start, count, step, name in design["tracks"]
                      if axis == "Y" and name == layer)
    step = patterns[0][2]
    kept = int(settings["KEPT_BAND_TRACKS"])
    used = {start + index * step for start, count, _ in patterns for index in range(count)}
    die = design["die"]
    full = set(range((min(used) - kept * step) % step, die[3], step))
    free = sorted(full - used)
    bands = []
    for track in free:
        if bands and track - bands[-1][1] == step:
            bands[-1][1] = track
        else:
            bands.append([track, track])
    figures["kept_bands"] = len(bands)
    figures["kept_track_share"] = len(free) / len(full)
    failures.check(len(free) / len(full) >= 0.2, f"{len(free) / len(full):.3f} of the {layer} tracks kept")
    shapes = [(wire["net"], wire["kind"], wire_box(wire, widths, units)) for wire in design["wires"]
              if wire["layer"] == layer]
    shapes += [(name, "pin", (x1, y1, x2, y2)) for name, pin_layer, x1, y1, x2, y2 in design["pins"]
               if pin_layer == layer]
    intruders = []
    for net, kind, box in shapes:
        for start, end in bands:
            if box[1] < end + step // 2 and box[3] > start - step // 2:
                intruders.append(f"{net} {kind} at y {box[1] / units:.3f}-{box[3] / units:.3f}")
                break
    figures["m6_shapes"] = len(shapes)
    failures.check(not intruders, f"kept tracks: {len(intruders)} shapes on kept {layer} tracks, such as {intruders[:3]}")

    # padding
    def padded(master):
        info = masters[master]
        return info["class"] == "CORE" and (info["clock"] or info["inputs"] >= 4)

    site_width = design["rows"][0][3]
    by_row = collections.defaultdict(list)
    for name, entry in components.items():
        master = entry["master"]
        if masters[master]["class"] == "BLOCK" or master.startswith(PHYSICAL_ONLY):
            continue
        by_row[entry["place"][1]].append((boxes[name][0], boxes[name][2], name, master))
    tight = []
    padded_count = 0
    for cells in by_row.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if gap < 0:
                tight.append(f"{left[2]} overlaps {right[2]}")
            elif gap < site_width and (padded(left[3]) or padded(right[3])):
                tight.append(f"{left[2]} and {right[2]} stand {gap} apart")
        padded_count += sum(1 for cell in cells if padded(cell[3]))
    figures["padded_cells"] = padded_count
    failures.check(padded_count > 0, "no padded cells found")
    failures.check(not tight, f"padding: {len(tight)} violations, such as {tight[:3]}")

    for name, value in figures.items():
        print(f"{name} {value:.3f}" if isinstance(value, float) else f"{name} {value}")
    for item in failures.items:
        print(f"FAIL {item}")
    print("layout check: " + ("FAILED" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
