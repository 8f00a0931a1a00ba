#!/usr/bin/env python3
"""Draw a routed partition with its cells coloured by unit, from its DEF and LEFs, as a PNG."""
import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# unit, register name prefixes, colour
UNITS = [
    ("queue state", ("u_queue_state.",), 0x4e79a7),
    ("bank pickers", ("u_channel_picker.winner_",), 0xf28e2b),
    ("channel picker and timers", ("u_channel_picker.", "u_bank_timers."), 0xe15759),
    ("mark unit", ("u_mark_unit.",), 0x59a14f),
    ("intake", ("u_intake.",), 0xb07aa1),
    ("command output", ("u_cmd_output.",), 0xedc948),
    ("spare cells", ("spare_",), 0xff00ff),
]
SPARE_UNIT = len(UNITS) - 1
CLOCK_COLOUR = 0x17becf
OTHER_COLOUR = 0xbab0ac
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
REGISTER_INPUTS = ("D",)


def read_lefs(paths):
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"unit_picture: no {name} section")
    return [part for part in text[text.find(";", start) + 1:end].split(";") if part.strip()]


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[words[1].replace("\\", "")] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    # drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    trunk_wires = []
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            if pin in masters[components[inst][0]]["outputs"]:
                drivers[name] = inst
            else:
                loads[name].append((inst, pin))
        if name.startswith("clock_net_"):
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(M[56])\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", routing):
                trunk_wires.append((int(x1), int(y1), int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)))

    # units by the registers that a cell feeds: a search backwards from every register's data input, level by
    # level, gives each cell to the unit of the nearest register in its fan-out
    inputs = collections.defaultdict(list)
    for net, sinks in loads.items():
        if net in drivers:
            for inst, pin in sinks:
                inputs[inst].append((pin, drivers[net]))
    unit = {inst: SPARE_UNIT for inst in components if inst.startswith("spare_")}
    frontier = []
    for inst, (master, *_rest) in components.items():
        found = unit_of(inst)
        if master.startswith(("SDF", "DFF")) and found is not None:
            unit[inst] = found
            frontier += [(driver, found) for pin, driver in inputs[inst] if pin in REGISTER_INPUTS]
    while frontier:
        following = []
        for inst, found in frontier:
            master = components[inst][0]
            if inst in unit or master.startswith(("SDF", "DFF", "ICG", "fake")):
                continue
            unit[inst] = found
            following += [(driver, found) for _, driver in inputs[inst]]
        frontier = following

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("msch_channel")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    clock_layer = layout.layer(20, 0)
    other_layer = layout.layer(21, 0)
    macro_layer = layout.layer(22, 0)
    label_layer = layout.layer(23, 0)
    die_layer = layout.layer(24, 0)
    trunk_layer = layout.layer(25, 0)
    top.shapes(die_layer).insert(kdb.Box(*die))
    counts = collections.Counter()
    for inst, (master, x, y, orient) in components.items():
        info = masters[master]
        if master.startswith(PHYSICAL_ONLY):
            continue
        width, height = (round(value * units) for value in info["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if info["class"] == "BLOCK":
            top.shapes(macro_layer).insert(box)
            label = "header SRAM" if "header" in inst else "mask SRAM" if "mask" in inst else inst
            text_shape = kdb.Text(f"{label}\n{master}", kdb.Trans(kdb.Trans.R90, x + width // 2, y + height // 2))
            text_shape.halign = kdb.Text.HAlignCenter
            text_shape.valign = kdb.Text.VAlignCenter
            text_shape.size = 1600
            top.shapes(label_layer).insert(text_shape)
        elif inst.startswith(("clock_", "clkbuf_")) or master.startswith("ICG"):
            top.shapes(clock_layer).insert(box)
            counts["clock tree"] += 1
        elif inst in unit:
            top.shapes(layers[unit[inst]]).insert(box)
            counts[UNITS[unit[inst]][0]] += 1
        else:
            top.shapes(other_layer).insert(box)
            counts["other"] += 1
    for x1, y1, x2, y2 in trunk_wires:
        top.shapes(trunk_layer).insert(kdb.Path([kdb.Point(x1, y1), kdb.Point(x2, y2)], 200))

    # legend below the die
    entries = [(name, layers[position]) for position, (name, _, _) in enumerate(UNITS)]
    entries += [("clock tree and gates", clock_layer), ("other", other_layer), ("clock trunk and gate taps", trunk_layer)]
    step = (die[2] - die[0]) // 3
    for position, (name, layer) in enumerate(entries):
        x = die[0] + (position % 3) * step
        y = die[1] - 4000 - (position // 3) * 3000
        top.shapes(layer).insert(kdb.Box(x, y, x + 2000, y + 2000))
        label = kdb.Text(name, kdb.Trans(x + 2600, y + 1000))
        label.valign = kdb.Text.VAlignCenter
        label.size = 1600
        top.shapes(label_layer).insert(label)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "1.6")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "msch_channel"

    def style(layer_index, colour, dither=0, frame=None, width=0):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layer_index}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    style(24, 0xffffff, 1, 0x000000, 1)
    style(21, OTHER_COLOUR)
    for position, (_, _, colour) in enumerate(UNITS):
        style(position + 1, colour)
    style(20, CLOCK_COLOUR)
    style(25, 0x000000, 0, 0x000000, 2)
    style(22, 0xdddddd, 0, 0x555555, 2)
    style(23, 0x000000)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1] + 12000) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)

    for name, _, colour in UNITS:
        print(f"{name:28s} #{colour:06x} {counts[name]} cells")
    print(f"{'clock tree and gates':28s} #{CLOCK_COLOUR:06x} {counts['clock tree']} cells")
    print(f"{'other':28s} #{OTHER_COLOUR:06x} {counts['other']} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
