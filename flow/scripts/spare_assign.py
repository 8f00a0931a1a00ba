#!/usr/bin/env python3
"""Metal-only ECO: each gate of the patch mapped onto the spare kinds goes to a free spare cell of its kind.

The mapped patch reads nets of the old netlist and drives the register pins that the patch takes over. The patch
list of the functional ECO (eco_cones.py) says where each of those nets stands in the layout: an input port, or the
output pin of a cell that the layout still has. Every gate is given the spare of its master that lies nearest to the
pins it connects, found again after each round from the spares already chosen for its neighbours.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROUNDS = 8


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_lef_sizes(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return sizes, outputs


def read_def(path, sizes):
    """Cell centres in um, port places, and the cells on each port's net."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    centres = {}
    masters = {}
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for statement in body.split(";"):
        match = COMPONENT.match(" ".join(statement.split()))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
        masters[name] = master
    ports = {}
    body = text[text.index("\nPINS "):text.index("END PINS")]
    for statement in body.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            ports[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    port_cells = {}
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in body.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        port = [pin for inst, pin in pins if inst == "PIN"]
        if port:
            port_cells[port[0].replace("\\", "")] = [inst.replace("\\", "") for inst, _ in pins if inst != "PIN"]
    return centres, masters, ports, port_cells


def read_patch_list(path):
    text = open(path).read()

    def entries(name):
        block = re.search(r"set " + name + r" \{(.*?)\n\}", text, re.S)
        if not block:
            sys.exit(f"spare assign: no {name} list in {path}")
        return [re.findall(r"\{[^{}]*\}|\S+", line.strip()[1:-1]) for line in block.group(1).strip().splitlines()]

    unbrace = lambda items: [item.strip("{}") for item in items]
    return [unbrace(entry) for entry in entries("eco_pins")], [unbrace(entry) for entry in entries("eco_sinks")]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in CONNECTION.findall(connections)})
    return ports, cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch list of the functional ECO")
    parser.add_argument("--patched", required=True, help="old netlist with the functional patch applied")
    parser.add_argument("--mapped", required=True, help="the patch mapped onto the spare kinds")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_spare_net")
    parser.add_argument("--output", required=True, help="Tcl lists for the metal-only ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef_sizes(args.lef)
    centres, masters, port_places, port_cells = read_def(args.def_path, sizes)
    eco_pins, eco_sinks = read_patch_list(args.patch)
    _, patched = read_netlist(args.patched)
    mapped_ports, mapped = read_netlist(args.mapped)
    if not mapped:
        sys.exit(f"spare assign: no gates in {args.mapped}")

    # where each net that the patch reads stands in the layout
    references = {}
    for entry in eco_pins:
        copy, pin, kind = entry[0], entry[1], entry[2]
        if kind == "new":
            continue
        net = patched[copy][1].get(pin)
        if net is None:
            sys.exit(f"spare assign: {copy} pin {pin} has no net in {args.patched}")
        references[net] = tuple(entry[2:])
    sinks = {}
    for entry in eco_sinks:
        sinks.setdefault(entry[3], []).append((entry[0], entry[1]))

    def reference_place(reference):
        if reference[0] == "leaf":
            return centres[reference[1]]
        cells = [name for name in port_cells.get(reference[1], []) if masters[name].startswith("BUF")]
        if len(cells) == 1:
            return centres[cells[0]]
        return port_places[reference[1]]

    # nets of the mapped patch
    net_names = {}
    for name, direction in mapped_ports.items():
        if direction == "input":
            if name not in references:
                sys.exit(f"spare assign: input {name} of the mapped patch is not in the patch list")
            net_names[name] = ("ref",) + references[name]
        else:
            if name not in sinks:
                sys.exit(f"spare assign: output {name} of the mapped patch drives no register in the patch list")
            net_names[name] = ("new", name)
    driver = {}
    readers = {}
    for gate, (master, pins) in mapped.items():
        for pin, net in pins.items():
            if re.fullmatch(r"\d*'[bh][01]+|1'b[01]", net):
                sys.exit(f"spare assign: {gate} pin {pin} takes the constant {net}")
            if pin in outputs.get(master, ()):
                driver[net] = gate
            else:
                readers.setdefault(net, []).append(gate)
            if net not in net_names:
                net_names[net] = ("new", f"{args.prefix}_{len([n for n in net_names.values() if n[0] == 'new'])}")

    # free spares by master
    free = {}
    for name, master in masters.items():
        if re.fullmatch(r"spare_\d+_[a-z0-9]+", name):
            free.setdefault(master, []).append(name)
    wanted = {}
    for gate, (master, _) in mapped.items():
        wanted[master] = wanted.get(master, 0) + 1
    for master, count in wanted.items():
        if len(free.get(master, [])) < count:
            sys.exit(f"spare assign: {count} {master} wanted, {len(free.get(master, []))} in the layout")

    def fixed_points(gate):
        points = []
        for pin, net in mapped[gate][1].items():
            kind = net_names[net]
            if kind[0] == "ref":
                points.append(reference_place(kind[1:]))
            for register, _ in sinks.get(net, []):
                points.append(centres[register])
        return points

    def neighbours(gate):
        found = []
        for pin, net in mapped[gate][1].items():
            if driver.get(net) not in (None, gate):
                found.append(driver[net])
            found += [other for other in readers.get(net, []) if other != gate]
        return found

    # targets, then spares, a few rounds
    everything = [p for gate in mapped for p in fixed_points(gate)]
    places = {gate: mean(fixed_points(gate) or everything) for gate in mapped}
    chosen = {}
    for _ in range(ROUNDS):
        targets = {}
        for gate in mapped:
            points = fixed_points(gate) + [places[other] for other in neighbours(gate)]
            targets[gate] = mean(points)
        pairs = sorted((distance(targets[gate], centres[spare]), gate, spare)
                       for gate, (master, _) in mapped.items() for spare in free[master])
        taken = set()
        result = {}
        for _, gate, spare in pairs:
            if gate in result or spare in taken:
                continue
            result[gate] = spare
            taken.add(spare)
        places = {gate: centres[spare] for gate, spare in result.items()}
        if result == chosen:
            break
        chosen = result

    # layout lists
    def reference_text(kind):
        if kind[0] == "new":
            return f"new {kind[1]}"
        return " ".join("{" + part + "}" if re.search(r"[\[\]$]", part) else part for part in kind[1:])

    with open(args.output, "w") as handle:
        handle.write(f"# generated by flow/scripts/spare_assign.py from {args.mapped} and {args.def_path}\n")
        handle.write("set spare_gates {\n")
        for gate in sorted(mapped, key=lambda g: chosen[g]):
            handle.write(f"  {{{chosen[gate]} {mapped[gate][0]} {gate}}}\n")
        handle.write("}\nset spare_nets {\n")
        for name in sorted({kind[1] for kind in net_names.values() if kind[0] == "new"}):
            handle.write(f"  {name}\n")
        handle.write("}\nset spare_pins {\n")
        for gate in sorted(mapped, key=lambda g: chosen[g]):
            for pin, net in sorted(mapped[gate][1].items()):
                handle.write(f"  {{{chosen[gate]} {pin} {reference_text(net_names[net])}}}\n")
        handle.write("}\nset spare_sinks {\n")
        for net, registers in sorted(sinks.items()):
            for register, pin in registers:
                handle.write(f"  {{{{{register}}} {pin} new {net}}}\n")
        handle.write("}\n")

    # record
    def loads(gate):
        out = [net for pin, net in mapped[gate][1].items() if pin in outputs[mapped[gate][0]]][0]
        points = [(register, centres[register]) for register, _ in sinks.get(out, [])]
        points += [(chosen[other], centres[chosen[other]]) for other in readers.get(out, [])]
        return points

    with open(args.report, "w") as handle:
        handle.write(f"spares used: {len(mapped)}\n")
        for master in sorted(wanted):
            handle.write(f"  {master} {wanted[master]}\n")
        handle.write("patch gate, spare, master, distance to the farthest load (um), loads\n")
        worst = 0.0
        for gate in sorted(mapped, key=lambda g: chosen[g]):
            spare = chosen[gate]
            points = loads(gate)
            farthest = max(distance(centres[spare], place) for _, place in points)
            worst = max(worst, farthest)
            names = " ".join(name for name, _ in points)
            handle.write(f"  {gate} {spare} {mapped[gate][0]} {farthest:.2f} {names}\n")
        handle.write(f"farthest load of any used spare: {worst:.2f} um\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
