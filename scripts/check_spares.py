#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed layout to the rules of their clusters."""
import argparse
import bisect
import collections
import fnmatch
import re
import sys

from check_floorplan import Failures, unescape

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_SUBCLASSES = {"WELLTAP", "SPACER", "ANTENNACELL"}
TIE_SUBCLASSES = {"TIEHIGH", "TIELOW"}
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"SDF")
SWAPPED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def stop(text):
    print(f"FAIL {text}")
    print("spare check: FAILED")
    sys.exit(1)


def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        stop(f"config: {error}")
    settings = {}
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            stop(f"LEF: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "subclass": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif pin is None and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                    masters[name]["subclass"] = words[2] if len(words) > 2 else ""
                elif pin is None and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None

    # The kit's tie-low cell gives its output pin no direction.
    for master in masters.values():
        for info in master["pins"].values():
            if not info["direction"] and info["use"] == "SIGNAL" and master["subclass"] in TIE_SUBCLASSES:
                info["direction"] = "OUTPUT"
    return masters


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", found.end()) if found else -1
    if end < 0:
        stop(f"{path}: no {name} section")
    statements = [part for part in text[found.end():end].split(";") if part.strip()]
    if len(statements) != int(found.group(1)):
        stop(f"{path}: {name} announces {found.group(1)} entries and holds {len(statements)}")
    return statements


def read_nets(statements, name, path):
    nets = {}
    uses = {}
    for statement in statements:
        plus = re.search(r"\s\+\s", statement)
        head = statement[:plus.start()] if plus else statement
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            stop(f"{path}: unparsed {name} entry '{statement.strip()[:80]}'")
        rest = words[2] if len(words) > 2 else ""
        if CONNECTION.sub("", rest).strip():
            stop(f"{path}: unparsed connections of {name} entry {words[1]}")
        net = unescape(words[1])
        nets[net] = [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(rest)]
        use = re.search(r"\+\s*USE\s+(\w+)", statement[plus.start():]) if plus else None
        uses[net] = use.group(1) if use else "SIGNAL"
    return nets, uses


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"DEF: {error}")
    text = re.sub(r"(?m)^[ \t]*#.*$", "", text)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        stop(f"{path}: no UNITS or DIEAREA")
    design = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "rows": [int(value) for value in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)],
              "components": {}, "ports": {}}

    for statement in section(text, "COMPONENTS", path):
        words = statement.split(None, 3)
        placed = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-":
            stop(f"{path}: unparsed component '{statement.strip()[:80]}'")
        if not placed:
            stop(f"{path}: component {words[1]} is not placed")
        design["components"][unescape(words[1])] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                                     placed.group(4))

    for statement in section(text, "PINS", path):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if not found or not direction:
            stop(f"{path}: unparsed pin '{statement.strip()[:80]}'")
        design["ports"][unescape(found.group(1))] = direction.group(1)

    design["special"], _ = read_nets(section(text, "SPECIALNETS", path), "SPECIALNETS", path)
    design["nets"], design["uses"] = read_nets(section(text, "NETS", path), "NETS", path)
    return design


def nearest(points, x, y):
    """The point of an x-sorted list nearest to (x, y), Manhattan, as (distance, name)."""
    xs = points[0]
    best = (float("inf"), None)
    start = bisect.bisect_left(xs, x)
    for step, indices in ((-1, range(start - 1, -1, -1)), (1, range(start, len(xs)))):
        for index in indices:
            dx = abs(xs[index] - x)
            if dx >= best[0]:
                break
            distance = dx + abs(points[1][index] - y)
            if distance < best[0]:
                best = (distance, points[2][index])
    return best


def sorted_points(entries):
    entries = sorted(entries)
    return ([entry[0] for entry in entries], [entry[1] for entry in entries], [entry[2] for entry in entries])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--marks", required=True, help="dont_touch marks written by spares_dump.tcl")
    parser.add_argument("--min-share", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--need", help="lines of kind and count, spares wanted near --near")
    parser.add_argument("--near", help="glob of the instances that --need counts spares near")
    parser.add_argument("--near-clock", help="clock port that a spare flop counted by --need must be clocked from")
    parser.add_argument("--used", help="record of a metal-only ECO, whose used: line names the spares it took")
    args = parser.parse_args()
    if (args.need is None) != (args.near is None):
        stop("--need and --near go together")

    failures = Failures()
    settings = read_settings(args.config)
    for name in ("SPARE_CLUSTER", "SPARE_TIE_LOW", "SPARE_AREA"):
        if name not in settings:
            stop(f"config: no {name} in {args.config}")

    def read_mix(variable):
        words = settings.get(variable, "").split()
        if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
            stop(f"config: {variable} is not triples of kind, master and count: {settings.get(variable)}")
        return {kind: (master, int(count)) for kind, master, count in zip(words[::3], words[1::3], words[2::3])}

    # the grid's mix, and the mixes that SPARE_DENSE names for its extra clusters
    mixes = {"SPARE_CLUSTER": read_mix("SPARE_CLUSTER")}
    dense = settings.get("SPARE_DENSE", "").split()
    if len(dense) % 3 or not all(count.isdigit() for count in dense[1::3]):
        stop(f"config: SPARE_DENSE is not triples of pattern, count and mix: {settings.get('SPARE_DENSE')}")
    for variable in dense[2::3]:
        mixes.setdefault(variable, read_mix(variable))
    kind_masters = collections.defaultdict(set)
    for mix in mixes.values():
        for kind, (master, _) in mix.items():
            kind_masters[kind].add(master)
    area_kind = settings["SPARE_AREA"]
    if area_kind not in ("core", "spine"):
        stop(f"config: SPARE_AREA is {area_kind}, neither core nor spine")
    scan_in = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out = settings.get("SCAN_OUT_PORT", "scan_out")
    scan_enable = settings.get("SCAN_ENABLE_PORT", "scan_en")

    masters = read_lefs(args.lef)
    for kind, names in kind_masters.items():
        for master in names:
            if master not in masters:
                stop(f"config: spare master {master} is in no LEF")
    tie_low_kinds = [kind for kind, names in kind_masters.items() if settings["SPARE_TIE_LOW"] in names]
    tie_high_kinds = [kind for kind, names in kind_masters.items()
                      if any(masters[master]["subclass"] == "TIEHIGH" for master in names)]
    flop_kinds = [kind for kind, names in kind_masters.items() if any(FLOP.match(master) for master in names)]
    for variable, mix in mixes.items():
        ties = [kind for kind in mix if kind in tie_low_kinds]
        if len(ties) != 1 or mix[ties[0]][1] != 1:
            stop(f"config: {variable} holds no single {settings['SPARE_TIE_LOW']}")
    if len(tie_low_kinds) != 1:
        stop(f"config: {settings['SPARE_TIE_LOW']} goes by more than one kind name")
    gate_kinds = [kind for kind in kind_masters if kind not in tie_low_kinds + tie_high_kinds + flop_kinds]

    design = read_def(args.def_path)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    for name, (master, *_) in components.items():
        if master not in masters or masters[master]["size"] is None:
            stop(f"{args.def_path}: master {master} of {name} is in no LEF or has no size")
    for net, connections in list(nets.items()) + list(design["special"].items()):
        for inst, pin in connections:
            if inst not in components and inst not in ("PIN", "*"):
                stop(f"{args.def_path}: net {net} names {inst}, which is no component")
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            if connection in pin_net and connection[0] != "PIN":
                stop(f"{args.def_path}: {' '.join(connection)} is on nets {pin_net[connection]} and {net}")
            pin_net[connection] = net

    # geometry and classes
    centre = {}
    box = {}
    for name, (master, x, y, orient) in components.items():
        width, height = (round(value * units) for value in masters[master]["size"])
        if orient in SWAPPED:
            width, height = height, width
        box[name] = (x, y, x + width, y + height)
        centre[name] = (x + width / 2, y + height / 2)

    def physical(master):
        info = masters[master]
        return master.startswith(PHYSICAL_ONLY) or info["subclass"] in PHYSICAL_SUBCLASSES or info["class"] == "ENDCAP"

    def direction(inst, pin):
        return masters[components[inst][0]]["pins"].get(pin, {}).get("direction", "")

    blocks = [name for name, entry in components.items() if masters[entry[0]]["class"] == "BLOCK"]
    standard = [name for name, entry in components.items() if masters[entry[0]]["class"] == "CORE"
                and not physical(entry[0])]
    others = [name for name, entry in components.items() if masters[entry[0]]["class"] not in ("BLOCK", "CORE")
              and not physical(entry[0])]
    failures.check(not others, f"cells of no known class, such as {others[:3]}")

    # spares by cluster
    kind_pattern = re.compile(r"spare_(\d+)_(" + "|".join(sorted(map(re.escape, kind_masters), key=len, reverse=True)) +
                              r")(\d+)")
    clusters = collections.defaultdict(lambda: collections.defaultdict(dict))
    spares = {}
    for name in components:
        if not name.startswith("spare_"):
            continue
        found = kind_pattern.fullmatch(name)
        if not found:
            failures.check(False, f"mix: {name} is of no spare kind")
            continue
        cluster, kind, copy = int(found.group(1)), found.group(2), int(found.group(3))
        clusters[cluster][kind][copy] = name
        spares[name] = (cluster, kind)
    if not clusters:
        stop(f"{args.def_path}: no spare cells")

    # spares taken as logic by a metal-only ECO
    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                records = [line.split()[1:] for line in handle if line.split()[:1] == ["used:"]]
        except OSError as error:
            stop(f"used: {error}")
        if len(records) != 1:
            stop(f"used: {args.used} holds {len(records)} lines 'used:', not one")
        used = set(records[0])
        if not used:
            stop(f"used: the line 'used:' of {args.used} names no spare")
        if len(used) != len(records[0]):
            stop(f"used: the line 'used:' of {args.used} names a spare twice")
        unknown = sorted(used - set(spares))
        if unknown:
            stop(f"used: {args.used} names {len(unknown)} spares that are not in {args.def_path}, "
                 f"such as {unknown[:3]}")
        taken = collections.Counter(kind for name, (_, kind) in spares.items() if name in used)
        print(f"used: {len(used)} spares taken as logic in {args.used}, "
              + ", ".join(f"{kind} {taken[kind]}" for kind in kind_masters if taken[kind]))

    # mix
    # Spare flops are free of dont_touch, so timing repair may resize one; it stays a scan flop of the same family.
    def flop_family(master):
        found = re.fullmatch(r"(SDF[A-Z]+)x\d+_ASAP7_75t_[A-Z]+", master or "")
        return found.group(1) if found else None

    def same_master(placed, master):
        return placed == master or (flop_family(master) is not None and flop_family(placed) == flop_family(master))

    def differences(kinds, mix):
        found = []
        for kind in sorted(set(kinds) | set(mix)):
            copies = kinds.get(kind, {})
            placed = sorted({components[name][0] for name in copies.values()})
            master, count = mix.get(kind, (None, 0))
            if sorted(copies) != list(range(count)) or not all(same_master(name, master) for name in placed):
                found.append(f"{kind} copies {sorted(copies)} of {' '.join(placed) or 'nothing'}, "
                             f"want {count} of {master}")
        return found

    mix_of = collections.Counter()
    for cluster, kinds in sorted(clusters.items()):
        ranked = sorted((len(differences(kinds, mix)), variable) for variable, mix in mixes.items())
        count, variable = ranked[0]
        if failures.check(not count, f"mix: cluster {cluster} differs from {variable} in "
                                     f"{'; '.join(differences(kinds, mixes[variable]))}"):
            mix_of[variable] += 1
    if used:
        print(f"mix: the {len(used)} used spares count as placed in mix and amount, being the designed cells")
    print(f"mix: {len(clusters)} clusters, " + ", ".join(
        f"{mix_of[variable]} of {variable} ({' '.join(f'{kind} {count}' for kind, (_, count) in mix.items())})"
        for variable, mix in mixes.items()))
    failures.check(mix_of["SPARE_CLUSTER"], "mix: no cluster of SPARE_CLUSTER")
    resized = sorted(name for name, (cluster, kind) in spares.items()
                     if any(components[name][0] != mix[kind][0] for mix in mixes.values() if kind in mix))
    print(f"mix: {len(resized)} spare flops resized by timing repair" + (f", {' '.join(f'{name} {components[name][0]}' for name in resized)}" if resized else ""))
    for variable in mixes:
        wanted = sum(int(count) for count, name in zip(dense[1::3], dense[2::3]) if name == variable)
        if variable != "SPARE_CLUSTER" and mixes[variable] != mixes["SPARE_CLUSTER"]:
            failures.check(mix_of[variable] == wanted, f"mix: {mix_of[variable]} clusters of {variable}, "
                                                       f"SPARE_DENSE asks for {wanted}")

    # amount
    def area(names):
        return sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
                   for name in names)

    logic_names = [name for name in standard if name not in spares]
    spare_area = area(spares)
    logic_area = area(logic_names)
    if not logic_area:
        stop("amount: no standard cells besides the spares")
    share = 100 * spare_area / logic_area
    print(f"amount: spares {spare_area:.2f} um2 in {len(spares)} cells, standard cells without spares "
          f"{logic_area:.2f} um2 in {len(logic_names)} cells ({len(logic_names) + len(spares)} with spares), "
          f"share {share:.2f} %")
    failures.check(args.min_share <= share <= args.max_share,
                   f"amount: spares are {share:.2f} % of the standard-cell area, outside {args.min_share}-"
                   f"{args.max_share} %")

    # clock roots of the flops
    source_cache = {}

    def sources(net):
        if net not in source_cache:
            connections = nets[net]
            source_cache[net] = (
                [pin for inst, pin in connections if inst == "PIN" and design["ports"].get(pin) == "INPUT"],
                [(inst, pin) for inst, pin in connections if inst != "PIN" and direction(inst, pin) == "OUTPUT"])
        return source_cache[net]

    def trace_back(net, passes):
        """The input port behind a net through the cells that passes() lets through, with the number of
        inversions on the way, or None and the reason."""
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions, "an open pin"
            ports, drivers = sources(net)
            if ports and not drivers:
                return ports[0], inversions, None
            if len(ports) + len(drivers) != 1:
                return None, inversions, f"net {net} with {len(ports) + len(drivers)} drivers"
            inst, pin = drivers[0]
            through = passes(components[inst][0], pin)
            if through is None:
                return None, inversions, f"{inst} {pin} ({components[inst][0]})"
            inversions += components[inst][0].startswith(("INV", "CKINV"))
            net = pin_net.get((inst, through))
        return None, inversions, f"a loop at net {net}"

    def clock_pass(master, pin):
        if PASS_THROUGH.match(master) and pin == "Y":
            return "A"
        if master.startswith("ICG") and pin == "GCLK":
            return "CLK"
        return None

    def enable_pass(master, pin):
        return "A" if PASS_THROUGH.match(master) and pin == "Y" else None

    flops = sorted(name for name in standard if FLOP.match(components[name][0]))
    clock_of = {}
    for flop in flops:
        port, _, reason = trace_back(pin_net.get((flop, "CLK")), clock_pass)
        if failures.check(port is not None, f"scan: the clock of {flop} comes from {reason}, no port"):
            clock_of[flop] = port

    # clock network: the nets marked as clock and all that the clock ports reach through clock cells
    clock_nets = set()
    waiting = [net for net, use in design["uses"].items() if use == "CLOCK"]
    waiting += [pin_net.get(("PIN", port)) for port in set(clock_of.values())]
    while waiting:
        net = waiting.pop()
        if net is None or net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or direction(inst, pin) != "INPUT":
                continue
            for output in masters[components[inst][0]]["pins"]:
                if clock_pass(components[inst][0], output) == pin:
                    waiting.append(pin_net.get((inst, output)))
    clock_cells = {inst for net in clock_nets for inst, pin in nets[net]
                   if inst != "PIN" and direction(inst, pin) == "OUTPUT"}

    # spare area
    low, high = design["die"][1], design["die"][3]
    if area_kind == "spine":
        rows = design["rows"]
        middle = (min(rows) + max(rows)) / 2 if rows else (low + high) / 2
        lower = [box[name][3] for name in blocks if box[name][3] <= middle]
        upper = [box[name][1] for name in blocks if box[name][1] >= middle]
        if not lower or not upper:
            stop("reach: SPARE_AREA is spine, but the blocks do not stand in two rows")
        low, high = max(lower), min(upper)
        print(f"reach: spine from {low / units:.3f} to {high / units:.3f} um")

    # reach
    logic = [name for name in logic_names if name not in clock_cells
             and masters[components[name][0]]["subclass"] not in TIE_SUBCLASSES
             and low <= centre[name][1] <= high]
    if not logic:
        stop("reach: no logic cells in the spare area")
    limit = args.reach * units
    # The plan's rule holds for the spares as designed, used ones included. With a change made, the free spares'
    # reach is the budget of the next change, and is reported without a bar.
    def reach(leave_out):
        by_kind = {kind: sorted_points([(*centre[name], name) for name, (_, spare_kind) in spares.items()
                                        if spare_kind == kind and name not in leave_out]) for kind in kind_masters}
        found = {}
        for kind in kind_masters:
            if not by_kind[kind][0]:
                found[kind] = None
                continue
            worst = (-1, None)
            beyond = 0
            for name in logic:
                distance, _ = nearest(by_kind[kind], *centre[name])
                beyond += distance > limit
                if distance > worst[0]:
                    worst = (distance, name)
            found[kind] = (worst[0], worst[1], beyond)
        return found

    print(f"reach: {len(logic)} logic cells checked in the {area_kind} ({len(clock_cells)} clock cells left out), "
          f"limit {args.reach} um, on the spares as designed" + (f" ({len(used)} now used among them)" if used else ""))
    for kind, found in reach(set()).items():
        if found is None:
            failures.check(False, f"reach: no {kind} spare at all")
            continue
        distance, name, beyond = found
        print(f"reach: {kind} worst {distance / units:.2f} um, at {name}")
        failures.check(not beyond, f"reach: {kind} is {distance / units:.2f} um from {name}, over "
                                   f"{args.reach} um, and {beyond} logic cells lie farther than {args.reach} um")
    worst_reach = {}
    if used:
        for kind, found in reach(used).items():
            if found is not None:
                worst_reach[kind] = found[0]
                print(f"reach: free {kind} worst {found[0] / units:.2f} um, at {found[1]}, {found[2]} logic cells "
                      f"farther than {args.reach} um")

    # ties and outputs
    def open_pin(inst, pin):
        net = pin_net.get((inst, pin))
        return net is None or nets[net] == [(inst, pin)]

    tied = 0
    opened = 0
    tie_nets = {net for net in nets if re.fullmatch(r"spare_\d+_tie_low", net)}
    for cluster, kinds in sorted(clusters.items()):
        net = f"spare_{cluster}_tie_low"
        tie_nets.discard(net)
        expected = set()
        for kind in tie_low_kinds:
            expected |= {(name, pin) for name in kinds.get(kind, {}).values() if name not in used
                         for pin, info in masters[components[name][0]]["pins"].items()
                         if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"}
        for kind in gate_kinds:
            for name in kinds.get(kind, {}).values():
                if name in used:
                    continue
                for pin, info in masters[components[name][0]]["pins"].items():
                    if info["use"] != "SIGNAL":
                        continue
                    if info["direction"] == "INPUT":
                        expected.add((name, pin))
                    elif failures.check(open_pin(name, pin), f"ties: output {name} {pin} is not open"):
                        opened += 1
        for kind in flop_kinds:
            expected |= {(name, "D") for name in kinds.get(kind, {}).values() if name not in used}
        for kind in tie_high_kinds:
            for name in kinds.get(kind, {}).values():
                if name in used:
                    continue
                if failures.check(open_pin(name, "H"), f"ties: tie-high {name} is not open"):
                    opened += 1
        if not failures.check(net in nets, f"ties: cluster {cluster} has no net {net}"):
            continue
        held = set(nets[net])
        missing = sorted(expected - held)
        stray = sorted(held - expected)
        failures.check(not missing, f"ties: {net} misses {len(missing)} pins, such as {missing[:3]}")
        failures.check(not stray, f"ties: {net} holds {len(stray)} pins it should not, such as {stray[:3]}")
        tied += len(expected & held)
    failures.check(not tie_nets, f"ties: tie nets of no cluster: {sorted(tie_nets)[:5]}")
    print(f"ties: {len(clusters)} tie nets hold {tied} pins, {opened} gate outputs and tie-high pins open")

    # used spares as logic
    if used:
        spare_ties = {net for net in nets if re.fullmatch(r"spare_\d+_tie_low", net)}
        spare_ties |= {pin_net[(name, pin)] for name, (_, kind) in spares.items()
                       if kind in tie_low_kinds + tie_high_kinds and name not in used
                       for pin, info in masters[components[name][0]]["pins"].items()
                       if info["direction"] == "OUTPUT" and (name, pin) in pin_net}

        def load(inst, pin):
            if inst == "PIN":
                return design["ports"].get(pin) in ("OUTPUT", "INOUT")
            return direction(inst, pin) in ("INPUT", "INOUT")

        inputs = 0
        loads = 0
        for name in sorted(used):
            for pin, info in masters[components[name][0]]["pins"].items():
                if info["use"] != "SIGNAL":
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    if not failures.check(net is not None, f"used: input {name} {pin} is on no net"):
                        continue
                    inputs += failures.check(net not in spare_ties, f"used: input {name} {pin} is on tie net {net}")
                elif info["direction"] == "OUTPUT":
                    found = [item for item in nets.get(net, []) if item != (name, pin) and load(*item)]
                    failures.check(found, f"used: output {name} {pin} drives {net or 'no net'}, which has no load")
                    loads += len(found)
        print(f"used: {len(used)} spares hold {inputs} inputs on nets other than the spare tie nets, their outputs "
              f"drive {loads} loads")

    # scan chains
    in_pattern = re.compile(re.escape(scan_in) + r"(\[\d+\])?")
    out_pattern = re.compile(re.escape(scan_out) + r"(\[\d+\])?")
    block_set = set(blocks)

    def scan_next(start):
        found = []
        seen = set()
        waiting = [start]
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if out_pattern.fullmatch(pin):
                        found.append(("port", pin))
                elif pin == "SI" and FLOP.match(components[inst][0]):
                    found.append(("flop", inst))
                elif inst in block_set and in_pattern.fullmatch(pin) and direction(inst, pin) == "INPUT":
                    found.append(("block", inst, pin))
                elif PASS_THROUGH.match(components[inst][0]) and pin == "A":
                    waiting.append(pin_net.get((inst, "Y")))
        return found

    starts = sorted({pin for net in nets.values() for inst, pin in net if inst == "PIN" and in_pattern.fullmatch(pin)},
                    key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)])
    if not starts:
        stop(f"scan: no {scan_in} port on any net")
    chain_of = {}
    chains = {}
    for port in starts:
        members = []
        passed = []
        net = pin_net.get(("PIN", port))
        last = port
        while True:
            found = scan_next(net)
            if not found:
                failures.check(False, f"scan: chain from {port} stops after {last}")
                break
            if len(found) > 1:
                failures.check(False, f"scan: chain from {port} forks after {last} to "
                                      f"{' '.join(item[1] for item in found[:3])}")
                break
            if found[0][0] == "port":
                failures.check(found[0][1] == scan_out + port[len(scan_in):],
                               f"scan: chain from {port} ends at {found[0][1]}")
                break
            if found[0][0] == "block":
                _, inst, pin = found[0]
                passed.append(inst)
                last = f"{inst} {pin}"
                net = pin_net.get((inst, scan_out + pin[len(scan_in):]))
                continue
            flop = found[0][1]
            if not failures.check(flop not in chain_of, f"scan: {flop} is on chains {chain_of.get(flop)} and {port}"):
                break
            chain_of[flop] = port
            members.append(flop)
            last = flop
            net = pin_net.get((flop, "QN"))
        chains[port] = (members, passed)
    unchained = [flop for flop in flops if flop not in chain_of]
    failures.check(not unchained, f"scan: {len(unchained)} flops on no chain, such as {unchained[:3]}")
    print(f"scan: {len(chains)} chains hold {len(chain_of)} of {len(flops)} flops")
    for port, (members, passed) in chains.items():
        clocks = sorted({clock_of.get(flop, "?") for flop in members})
        failures.check(len(clocks) <= 1, f"scan: chain from {port} mixes clocks {clocks}")
        on_chain = [flop for flop in members if flop in spares]
        line = f"scan: {port} runs through {' '.join(passed)}" if passed else f"scan: {port}"
        if members:
            line += f" holds {len(members)} flops on {' '.join(clocks)}"
        print(line + (f", spares {' '.join(on_chain)}" if on_chain else ""))

    functional = sorted_points([(*centre[flop], flop) for flop in flops if flop not in spares])
    if not functional[0]:
        stop("scan: no functional flops")
    same_clock = 0
    enabled = 0
    for flop in sorted(name for name in spares if FLOP.match(components[name][0]) and name not in used):
        _, neighbour = nearest(functional, *centre[flop])
        same_clock += failures.check(
            flop in clock_of and clock_of[flop] == clock_of.get(neighbour),
            f"scan: {flop} is clocked from {clock_of.get(flop)}, its nearest flop {neighbour} from "
            f"{clock_of.get(neighbour)}")
        port, inversions, reason = trace_back(pin_net.get((flop, "SE")), enable_pass)
        if port == scan_enable and inversions % 2 == 0:
            enabled += 1
        failures.check(port == scan_enable, f"scan: the enable of {flop} comes from {port or reason}, "
                                            f"not {scan_enable}")
        failures.check(port != scan_enable or inversions % 2 == 0,
                       f"scan: the enable of {flop} is {scan_enable} inverted")

    print(f"scan: {same_clock} spare flops share the clock of their nearest functional flop, {enabled} take "
          f"{scan_enable} as enable")

    # supplies in the DEF
    marks_supply = {}
    wildcard = []
    for supply in ("VDD", "VSS"):
        if not failures.check(supply in design["special"], f"supplies: no special net {supply}"):
            continue
        held = set(design["special"][supply])
        if ("*", supply) in held:
            wildcard.append(supply)
            continue
        missing = sorted(name for name in spares if (name, supply) not in held)
        failures.check(not missing, f"supplies: {len(missing)} spares off {supply}, such as {missing[:3]}")
    how = f"by the wildcard of {' and '.join(wildcard)}" if wildcard else "pin by pin"
    print(f"supplies: {len(spares)} spares on VDD and VSS in the DEF, {how}")

    # marks from the database
    marks = {}
    tie_marks = {}
    try:
        with open(args.marks) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"marks: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "inst" and len(words) == 6 and words[3] in ("0", "1"):
            marks[words[1]] = (words[2], words[3] == "1")
            marks_supply[words[1]] = (words[4], words[5])
        elif words[0] == "net" and len(words) == 3 and words[2] in ("0", "1"):
            tie_marks[words[1]] = words[2] == "1"
        else:
            stop(f"marks: unparsed line '{line}' in {args.marks}")
    missing = sorted(set(spares) - set(marks))
    failures.check(not missing, f"marks: {len(missing)} spares missing, such as {missing[:3]}")
    extra = sorted(set(marks) - set(spares))
    failures.check(not extra, f"marks: {len(extra)} spares of the database are not in the DEF, such as {extra[:3]}")
    wrong = []
    for name, (cluster, kind) in sorted(spares.items()):
        if name not in marks:
            continue
        master, dont_touch = marks[name]
        failures.check(master == components[name][0], f"marks: {name} is {master} in the database and "
                                                      f"{components[name][0]} in the DEF")
        if name in used:
            failures.check(not dont_touch, f"used: {name} is still dont_touch in the database")
        elif dont_touch != (kind not in flop_kinds):
            wrong.append(f"{name} {'dont_touch' if dont_touch else 'free'}")
        failures.check(marks_supply[name] == ("VDD", "VSS"),
                       f"supplies: {name} is on {' and '.join(marks_supply[name])} in the database")
    failures.check(not wrong, f"marks: {len(wrong)} spares wrongly marked (gates and ties must be dont_touch, "
                              f"flops not), such as {wrong[:3]}")
    loose = sorted(f"spare_{cluster}_tie_low" for cluster in clusters
                   if not tie_marks.get(f"spare_{cluster}_tie_low", False))
    failures.check(not loose, f"marks: {len(loose)} tie nets not dont_touch or missing, such as {loose[:3]}")
    flop_count = sum(1 for name, (_, kind) in spares.items() if kind in flop_kinds and name not in used)
    print(f"marks: {len(spares) - len(used) - flop_count} gates and ties dont_touch, {flop_count} flops free, "
          + (f"{len(used)} used spares free, " if used else "")
          + f"{len(clusters) - len(loose)} tie nets dont_touch, supplies VDD and VSS in the database")

    # spares near the named units
    if args.need:
        need = collections.Counter()
        try:
            with open(args.need) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            stop(f"near: {error}")
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in kind_masters or not words[1].isdigit():
                stop(f"near: unparsed line '{line}' in {args.need}")
            need[words[0]] += int(words[1])
        if not need:
            stop(f"near: {args.need} asks for nothing")
        targets = sorted_points([(*centre[name], name) for name in components
                                 if name not in spares and fnmatch.fnmatchcase(name, args.near)])
        if not targets[0]:
            stop(f"near: no instance matches {args.near}")
        distance_to = {name: nearest(targets, *centre[name])[0] for name in spares}
        near = {name for name, distance in distance_to.items() if distance <= limit}
        flop_kinds = {kind for kind, masters in kind_masters.items()
                      if any(flop_family(master) is not None for master in masters)}
        if args.near_clock:
            # a spare flop serves the named units only on their clock
            near = {name for name in near if name not in clock_of or clock_of[name] == args.near_clock}
        have = collections.Counter(spares[name][1] for name in near)
        taken = collections.Counter(spares[name][1] for name in near & used)
        for kind, count in need.items():
            if used:
                print(f"near: {kind} {have[kind]} of {count} needed within {args.reach} um of {args.near} in the "
                      f"start layout, {taken[kind]} used and {have[kind] - taken[kind]} free")
            else:
                print(f"near: {kind} {have[kind]} of {count} needed within {args.reach} um of {args.near}"
                      + (f" on {args.near_clock}" if args.near_clock and kind in flop_kinds else ""))
            failures.check(have[kind] >= count, f"near: {have[kind]} {kind} spares within {args.reach} um of "
                                                f"{args.near}, {count} needed")

        if used:
            farthest, name = max((distance_to[name], name) for name in used)
            print(f"near: {len(used & near)} of {len(used)} used spares within {args.reach} um of {args.near}, "
                  f"the farthest {name} at {farthest / units:.2f} um")
            for name in sorted(used - near):
                failures.check(False, f"near: used spare {name} is {distance_to[name] / units:.2f} um from "
                                      f"{args.near}, over {args.reach} um")

        # what the next change can take
        for kind in kind_masters:
            free = sum(1 for name in near - used if spares[name][1] == kind)
            reach = f"{worst_reach[kind] / units:.2f} um" if kind in worst_reach else "none left"
            print(f"budget: {kind} {free} free within {args.reach} um of {args.near}, reach of the free ones {reach}")

    for item in failures.items[:40]:
        print(f"FAIL {item}")
    if len(failures.items) > 40:
        print(f"FAIL and {len(failures.items) - 40} more")
    print("spare check: " + ("FAILED" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
