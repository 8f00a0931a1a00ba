#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""
import argparse
import collections
import re
import sys

PORT_ORDER_NORTH = ["req_valid", "req_ready", "req_header", "req_mask", "cmd_valid", "cmd_ready",
                    "cmd_data", "cmd_mask", "bank_blocked"]
PORT_ORDER_SOUTH_WEST = ["batch_load_max", "batch_load_total", "batch_load_valid", "batch_drained",
                         "batch_drained_parity"]
PORT_ORDER_SOUTH_EAST = ["batch_mark", "batch_parity", "batch_rank", "batch_rank_valid", "cfg_cap",
                         "cfg_timing", "rst_n", "scan_en", "scan_in", "scan_out"]
SUPPLY = {"VDD", "VSS"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "inputs": 0, "clock": False, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"):
                        masters[name]["inputs"] += 1
                    if pin["use"] == "CLOCK" or pin["name"] in ("CLK", "GCLK"):
                        masters[name]["clock"] = True
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": [], "special": [], "rows": []}
    section = None
    with open(path) as handle:
        text = handle.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "TRACKS":
                design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if section == "COMPONENTS" and words[0] == "-":
            entry = {"master": words[2], "status": None, "place": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["place"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"layer": None, "place": None, "net": words[3], "rect": None}
            for index, word in enumerate(words):
                if word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    entry["rect"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
                if word in ("PLACED", "FIXED"):
                    entry["place"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][words[1]] = entry
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][words[1]] = [(unescape(inst), pin) for inst, pin in connections]
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                    statement):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                design["special"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            for layer, x, y, via in re.findall(r"(M\d)\s+0\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                               statement):
                design["special"].append(("via:" + via, 0, int(x), int(y), int(x), int(y)))
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def port_name(pin):
    found = re.fullmatch(r"(\w+)(\[(\d+)\])?", pin)
    return found.group(1), int(found.group(3)) if found.group(3) else -1


def netlist_masters(path):
    counts = collections.Counter()
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", handle.read(), re.MULTILINE):
            if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--config", action="append", required=True, help="the flow's settings, the variant's last")
    args = parser.parse_args()

    failures = Failures()
    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    units = design["units"]
    die = design["die"]
    components = design["components"]
    nets = design["nets"]
    figures = {}

    for name, entry in components.items():
        failures.check(entry["master"] in masters, f"{name}: master {entry['master']} is in no LEF")
        failures.check(entry["status"] is not None, f"{name} is not placed")
    if failures.items:
        return report(failures, figures)

    # core from the rows
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows))
    site_width = rows[0][3]
    row_height = sorted({row[1] for row in rows})[1] - sorted({row[1] for row in rows})[0]
    core = (core[0], core[1], core[2], core[3] + row_height)

    # outline
    # A fixed core must be the one set; a core sized from the netlist keeps the set aspect ratio within a row.
    size = (core[2] - core[0], core[3] - core[1])
    margin = (int(settings["FLOORPLAN_MARGIN_SITES"]) * site_width, int(settings["FLOORPLAN_MARGIN_ROWS"]) * row_height)
    if "FLOORPLAN_CORE_WIDTH" in settings:
        fixed = (round(float(settings["FLOORPLAN_CORE_WIDTH"]) * units),
                 round(float(settings["FLOORPLAN_CORE_HEIGHT"]) * units))
        failures.check(size == fixed, f"core {size[0] / units:.3f} x {size[1] / units:.3f} um, "
                       f"not the fixed {fixed[0] / units:.3f} x {fixed[1] / units:.3f}")
    else:
        aspect = float(settings["FLOORPLAN_ASPECT_RATIO"])
        failures.check(abs(size[1] - aspect * size[0]) < row_height,
                       f"core {size[0] / units:.3f} x {size[1] / units:.3f} um, not {aspect} high for its width")
    failures.check(die == (0, 0, size[0] + 2 * margin[0], size[1] + 2 * margin[1]) and core[:2] == margin,
                   f"die {die} does not hold the core inside its margins")
    figures["die_area_um2"] = (die[2] - die[0]) * (die[3] - die[1]) / units / units

    # starting utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    synthesized = netlist_masters(args.netlist)
    missing = [master for master in synthesized if master not in masters]
    failures.check(not missing, f"netlist masters in no LEF: {missing[:5]}")
    area = sum(count * masters[master]["size"][0] * masters[master]["size"][1]
               for master, count in synthesized.items() if master in masters)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    figures["starting_utilization"] = area / core_area
    failures.check(abs(area / core_area - target) <= 0.005,
                   f"starting utilization {area / core_area:.3f}, target {target}")

    # macros
    macros = {name: entry for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"}
    failures.check(len(macros) == 2, f"{len(macros)} macros, expected the two SRAMs")
    m4_pitch = 48
    for name, entry in macros.items():
        width, height = (round(value * units) for value in masters[entry["master"]]["size"])
        x, y = entry["place"]
        failures.check(entry["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        failures.check(core[0] <= x and x + width <= core[2] and core[1] <= y and y + height <= core[3],
                       f"{name} lies outside the core")
        failures.check(core[3] - (y + height) < m4_pitch, f"{name} is not flush with the north edge")
        west = x - core[0] < core[2] - (x + width)
        want = "FN" if west else "N"
        failures.check(entry["orient"] == want,
                       f"{name} is {entry['orient']}, so its pin edge does not face the logic (want {want})")
        failures.check(y % m4_pitch == 0, f"{name} is off the M4 track pitch")

    # keep-out beside macros
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    boxes = []
    for name, entry in macros.items():
        width, height = (round(value * units) for value in masters[entry["master"]]["size"])
        boxes.append((entry["place"][0] - halo_x, entry["place"][1] - halo_y,
                      entry["place"][0] + width + halo_x, entry["place"][1] + height + halo_y))
    intruders = 0
    for name, entry in components.items():
        if name in macros:
            continue
        width, height = (round(value * units) for value in masters[entry["master"]]["size"])
        x, y = entry["place"]
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders += 1
    failures.check(intruders == 0, f"{intruders} cells inside the macro keep-out")

    # padding
    def padded(master):
        info = masters[master]
        return info["class"] == "CORE" and (info["clock"] or info["inputs"] >= 4)

    by_row = collections.defaultdict(list)
    for name, entry in components.items():
        if name in macros:
            continue
        width = round(masters[entry["master"]]["size"][0] * units)
        by_row[entry["place"][1]].append((entry["place"][0], entry["place"][0] + width, name, entry["master"]))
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
    failures.check(not tight, f"{len(tight)} padding violations, such as {tight[:3]}")

    # pins
    pins = design["pins"]
    signal_pins = {name: entry for name, entry in pins.items() if name not in SUPPLY}
    for name, entry in signal_pins.items():
        failures.check(entry["place"] is not None, f"pin {name} is not placed")
    edges = {"north": [], "south": []}
    for name, entry in signal_pins.items():
        if entry["place"] is None:
            continue
        x, y = entry["place"]
        if y + entry["rect"][3] == die[3]:
            edges["north"].append((x, name))
        elif y + entry["rect"][1] == die[1]:
            edges["south"].append((x, name))
        else:
            failures.check(False, f"pin {name} is on neither the north nor the south edge")
        failures.check(entry["layer"] == "M5", f"pin {name} is on {entry['layer']}, not M5")

    def expect_order(placed, order, label):
        rank = {base: index for index, base in enumerate(order)}
        sequence = []
        for x, name in sorted(placed):
            base, bit = port_name(name)
            if base not in rank:
                failures.check(False, f"pin {name} is not a {label} pin")
                continue
            sequence.append((rank[base], bit, name))
        failures.check(sequence == sorted(sequence), f"{label} pins are out of port order")
        return {name for _, _, name in sequence}

    expect_order(edges["north"], PORT_ORDER_NORTH, "outer-edge")
    middle = (die[0] + die[2]) / 2
    clock = [x for x, name in edges["south"] if name == "clk"]
    failures.check(len(clock) == 1 and abs(clock[0] - middle) <= units, "clk is not at the middle of the south edge")
    expect_order([(x, name) for x, name in edges["south"] if x < middle and name != "clk"],
                 PORT_ORDER_SOUTH_WEST, "spine-edge west")
    expect_order([(x, name) for x, name in edges["south"] if x > middle and name != "clk"],
                 PORT_ORDER_SOUTH_EAST, "spine-edge east")
    for name in ("VDD", "VSS"):
        failures.check(name in pins and pins[name]["layer"] == "M6", f"supply pin {name} is not on M6")

    # routing layers
    failures.check(settings.get("MIN_ROUTING_LAYER") == "M2", "the lowest routing layer is not M2")
    failures.check(settings.get("MAX_ROUTING_LAYER") == "M6", "the highest routing layer is not M6")
    upper = [shape for shape in design["special"] if shape[0] in ("M7", "M8", "M9")]
    failures.check(not upper, f"{len(upper)} supply shapes above M6")

    # kept M6 bands
    layer = settings["KEPT_TRACK_LAYER"]
    period = int(settings["KEPT_BAND_PERIOD"])
    kept = int(settings["KEPT_BAND_TRACKS"])
    patterns = sorted((start, count, step) for axis, start, count, step, name in design["tracks"]
                      if axis == "Y" and name == layer)
    step = patterns[0][2]
    used = {start + index * step for start, count, _ in patterns for index in range(count)}
    first = min(used) - kept * step
    # a track needs half a pitch of room below the die's top edge
    full = set(range(first % step, die[3] - step // 2 + 1, step))
    free = sorted(full - used)
    share = len(free) / len(full)
    figures["kept_track_share"] = share
    failures.check(share >= 0.2, f"{share:.3f} of the {layer} tracks kept, under a fifth")
    bands = []
    for track in free:
        if bands and track - bands[-1][1] == step:
            bands[-1][1] = track
        else:
            bands.append([track, track])
    spacings = {b[0] - a[0] for a, b in zip(bands, bands[1:])}
    failures.check(len(spacings) <= 1, f"kept {layer} bands are not evenly spaced: {sorted(spacings)}")
    in_band = 0
    for shape_layer, width, x1, y1, x2, y2 in design["special"]:
        if shape_layer == layer:
            low, high = min(y1, y2) - width // 2, max(y1, y2) + width // 2
        elif shape_layer.startswith("via:") and ("5_6" in shape_layer or "6_7" in shape_layer):
            low, high = y1 - 144, y1 + 144
        else:
            continue
        for start, end in bands:
            if low < end + step // 2 and high > start - step // 2:
                in_band += 1
                break
    failures.check(in_band == 0, f"{in_band} supply shapes on kept {layer} tracks")

    # threshold share
    cells = [entry["master"] for name, entry in components.items()
             if masters[entry["master"]]["class"] == "CORE" and not entry["master"].startswith(("TAP", "FILL", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    figures["slvt_share"] = slvt / len(cells)
    failures.check(slvt / len(cells) <= 0.28, f"SLVT share {slvt / len(cells):.3f}, over 0.28")

    # scan chains
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    flops = [name for name, entry in components.items() if entry["master"].startswith(("DFF", "SDF"))]
    plain = [name for name in flops if not components[name]["master"].startswith("SDFH")]
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    chain_count = int(settings["SCAN_CHAINS"])

    def scan_hops(net, chain, depth=0):
        if ("PIN", f"scan_out[{chain}]") in nets[net]:
            return ["out"]
        hops = [inst for inst, pin in nets[net] if pin == "SI"]
        for inst, pin in nets[net]:
            if inst != "PIN" and pin == "A" and components[inst]["master"].startswith(("BUF", "INV", "HB")):
                output = pin_net.get((inst, "Y"))
                if output and depth < 8:
                    hops += scan_hops(output, chain, depth + 1)
        return hops
    seen = set()
    lengths = []
    for chain in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            hops = scan_hops(net, chain)
            if hops == ["out"]:
                net = "out"
                break
            if not failures.check(len(hops) == 1, f"chain {chain}: net {net} leads to {len(hops)} scan inputs"):
                break
            flop = hops[0]
            if not failures.check(flop not in seen, f"chain {chain}: {flop} is in two chains or a loop"):
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "QN"))
        failures.check(net == "out", f"chain {chain} does not reach scan_out[{chain}]")
        if order:
            last_sinks = [(inst, pin) for inst, pin in nets[pin_net[(order[-1], "QN")]] if inst != "PIN"]
            stage = [inst for inst, pin in last_sinks if pin == "D" and inst in components
                     and components[inst]["master"].startswith("SDFH")]
            failures.check(not (len(last_sinks) == 1 and stage),
                           f"chain {chain} ends on {order[-1]}, which feeds only the flop {stage[:1]}")
        lengths.append(len(order))
    figures["chain_lengths"] = lengths
    failures.check(len(seen) == len(flops), f"{len(flops) - len(seen)} flops are in no chain")
    failures.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50), f"chains are unbalanced: {lengths}")

    # scan enable buffer tree
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L") or (master.startswith("fakeregfile") and "out" in pin):
                driver[net] = (inst, pin)
    enable_net = pin_net.get(("PIN", "scan_en"))
    enable_pins = [(inst, net) for (inst, pin), net in pin_net.items() if pin == "SE"]
    wrong = 0
    depth = 0
    for inst, net in enable_pins:
        inversions = 0
        steps = 0
        while net != enable_net and net in driver and steps < 32:
            cell, _ = driver[net]
            master = components[cell]["master"]
            if not master.startswith(("BUF", "INV", "HB")):
                break
            inversions += master.startswith("INV")
            net = pin_net.get((cell, "A"))
            steps += 1
        depth = max(depth, steps)
        if net != enable_net or inversions % 2:
            wrong += 1
    failures.check(enable_net is not None and wrong == 0,
                   f"{wrong} scan-enable pins are not reached from scan_en through buffers alone")
    largest = max((len([c for c in nets[net] if c[0] != "PIN"]) for net in set(n for _, n in enable_pins)), default=0)
    figures["scan_enable_tree_depth"] = depth
    figures["scan_enable_largest_fanout"] = largest
    failures.check(depth >= 1 and largest <= 64,
                   f"scan_en is not on a buffer tree (depth {depth}, largest fan-out {largest})")

    return report(failures, figures)


def report(failures, figures):
    for name, value in figures.items():
        print(f"{name} {value:.3f}" if isinstance(value, float) else f"{name} {value}")
    for item in failures.items[:40]:
        print(f"FAIL {item}")
    if len(failures.items) > 40:
        print(f"FAIL and {len(failures.items) - 40} more")
    print("floorplan check: " + ("FAILED" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
