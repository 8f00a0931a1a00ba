#!/usr/bin/env python3
"""Functional ECO patch: copies the fan-in cones of changed registers from a new netlist.

The old netlist is the synthesis that the layout was built from, the new one the synthesis of the changed RTL.
Equivalence names the registers whose next state differs. For each one, the cone of its data pin is copied from
the new netlist down to registers, clock gates, macros and input ports, which keep their names, and down to any
net of the old netlist with the same structure whose driver still stands in the layout. The patch is written
twice: applied to the old netlist, for equivalence with the new one, and as Tcl lists for the layout.
"""
import argparse
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_lefs(paths):
    """Pin directions of every master, and the masters that are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions, blocks


def pin_direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin, pins.get(pin.split("[")[0]))


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def function(master):
    """Cell function without drive strength and threshold: NAND2x1p5_ASAP7_75t_L gives NAND2."""
    return re.sub(r"x\w*$", "", master.split("_ASAP7")[0])


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.text = open(path).read()
        body = re.sub(r"/\*.*?\*/", "", self.text, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        self.directions = directions
        self.blocks = blocks
        for master, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            name = unescape(name)
            if master not in directions:
                sys.exit(f"eco cones: {path}: no LEF for master {master} of {name}")
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [unescape(bit) for bit in expression.strip("{} ").split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif len(expression.split()) == 1 or expression.startswith("\\"):
                    pins[pin] = unescape(expression)
                else:
                    sys.exit(f"eco cones: {path}: cannot read the connection .{pin}({expression}) of {name}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = pin_direction(directions, master, pin)
                if direction is None:
                    sys.exit(f"eco cones: {path}: master {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin_direction(self.directions, master, pin) != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin_direction(self.directions, master, pin) == "OUTPUT"]

    def signature(self, net):
        """Structure of the cone that drives a net, down to named leaves."""
        if net in self.memo:
            return self.memo[net]
        if self.ports.get(net) == "input":
            text = f"port {net}"
        elif net in self.driver:
            name, pin = self.driver[net]
            if self.is_leaf(name):
                text = f"leaf {name} {pin}"
            else:
                parts = [f"{pin}={self.signature(source)}" for pin, source in self.inputs(name)]
                text = f"gate {self.cells[name][0]} {pin} (" + " ".join(parts) + ")"
        else:
            text = f"undriven {net}"
        digest = hashlib.sha256(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest


def changed_sinks(report_paths):
    """Register data pins that equivalence found to differ."""
    sinks = set()
    for path in report_paths:
        report = json.load(open(path))
        if report.get("verdict") == "EQUIVALENT":
            continue
        comparison = report.get("comparison", {})
        differences = comparison.get("differences")
        if not differences:
            sys.exit(f"eco cones: {path} gives the verdict {report.get('verdict')} without differences")
        if comparison.get("differences_truncated"):
            print(f"eco cones: {path} lists only some differences")
        for difference in differences:
            point = difference["candidate"]
            name, _, kind = point.rpartition(":")
            if kind != "data" or not name:
                sys.exit(f"eco cones: difference at {point} is not a register's data pin")
            sinks.add(name)
    return sorted(sinks)


def brace(text):
    if re.fullmatch(r"[\w.]+", text):
        return text
    return "{" + text + "}"


def escape(name, vectors):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[\d+\]", name)
    if bit and bit.group(1) in vectors:
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--difference", action="append", default=[], help="equivalence report of old and new")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout's ECO script")
    parser.add_argument("--netlist", required=True, help="the old netlist with the patch applied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lefs(args.lef)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    layout = Netlist(args.layout, directions, blocks)
    sinks = changed_sinks(args.difference)
    if not sinks:
        sys.exit("eco cones: equivalence found no changed register")
    for name in sinks:
        for netlist in (old, new, layout):
            if name not in netlist.cells or "D" not in netlist.cells[name][1]:
                sys.exit(f"eco cones: register {name} with a data pin is missing from {netlist.path}")

    # old nets that the layout still drives, by the structure of their cones
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if old.is_leaf(name) or name not in layout.cells:
            continue
        if function(layout.cells[name][0]) != function(old.cells[name][0]):
            continue
        reusable.setdefault(old.signature(net), (name, pin))

    # copy the cones
    copies = {}
    nets = {}
    pins = []
    reused = set()

    def source(net):
        """Reference in both netlists to a net of the new netlist, copying the gate behind it."""
        if new.ports.get(net) == "input":
            return ("port", net)
        if net not in new.driver:
            sys.exit(f"eco cones: net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        if new.is_leaf(name):
            return ("leaf", name, pin)
        signature = new.signature(net)
        if signature in reusable:
            reused.add(reusable[signature][0])
            return ("leaf",) + reusable[signature]
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
            copy = f"{args.prefix}_cell_{len(copies)}"
            copies[copy] = name
            for output_pin, output_net in new.outputs(name):
                if output_net != net:
                    sys.exit(f"eco cones: gate {name} of a cone has a second output")
            pins.append((copy, pin, ("new", nets[net])))
            for input_pin, input_net in new.inputs(name):
                pins.append((copy, input_pin, source(input_net)))
        return ("new", nets[net])

    moves = [(name, "D", source(new.cells[name][1]["D"])) for name in sinks]

    # layout patch
    def reference(item):
        return " ".join(brace(part) for part in item)

    with open(args.patch, "w") as handle:
        handle.write(f"# generated by flow/scripts/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("set eco_cells {\n")
        for copy, original in copies.items():
            handle.write(f"  {{{copy} {new.cells[original][0]}}}\n")
        handle.write("}\nset eco_nets {\n")
        for net in nets.values():
            handle.write(f"  {net}\n")
        handle.write("}\nset eco_pins {\n")
        for copy, pin, item in pins:
            handle.write(f"  {{{copy} {pin} {reference(item)}}}\n")
        handle.write("}\nset eco_sinks {\n")
        for name, pin, item in moves:
            handle.write(f"  {{{brace(name)} {pin} {reference(item)}}}\n")
        handle.write("}\n")

    # the same patch on the old netlist
    def old_net(item):
        if item[0] == "port":
            return item[1]
        if item[0] == "new":
            return item[1]
        return old.cells[item[1]][1][item[2]]

    connections = {name: dict(cell[1]) for name, cell in old.cells.items()}
    masters = {name: cell[0] for name, cell in old.cells.items()}
    for copy, original in copies.items():
        masters[copy] = new.cells[original][0]
        connections[copy] = {}
    for copy, pin, item in pins:
        connections[copy][pin] = old_net(item)
    for name, pin, item in moves:
        connections[name][pin] = old_net(item)

    # sweep the gates that drive nothing
    outputs = {name: [pin for pin in connections[name] if pin_direction(directions, masters[name], pin) == "OUTPUT"]
               for name in connections}
    loads = {}
    for name, cell_pins in connections.items():
        for pin, net in cell_pins.items():
            if pin_direction(directions, masters[name], pin) != "OUTPUT":
                loads[net] = loads.get(net, 0) + 1
    removed = []
    waiting = list(connections)
    while waiting:
        name = waiting.pop()
        if name not in connections or SEQUENTIAL.match(masters[name]) or masters[name] in blocks:
            continue
        if any(loads.get(connections[name][pin], 0) or old.ports.get(connections[name][pin]) == "output"
               for pin in outputs[name]):
            continue
        for pin, net in connections[name].items():
            if pin not in outputs[name]:
                loads[net] -= 1
                if loads[net] == 0 and net in old.driver:
                    waiting.append(old.driver[net][0])
        removed.append(name)
        del connections[name]

    header = old.text[:INSTANCE.search(old.text, old.text.index(";") + 1).start()]
    vectors = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+\[\d+:\d+\]\s+([A-Za-z_]\w*)\s*;", header, re.M))
    with open(args.netlist, "w") as handle:
        handle.write(f"// generated by flow/scripts/eco_cones.py: {args.old} with the ECO patch\n")
        handle.write(header.rstrip() + "\n")
        for net in nets.values():
            handle.write(f"  wire {net};\n")
        for match in INSTANCE.finditer(old.text, len(header)):
            master, raw_name = match.group(1), match.group(2)
            if master in KEYWORDS:
                continue
            name = unescape(raw_name)
            if name not in connections:
                continue
            if name in {move[0] for move in moves}:
                text = ", ".join(f".{pin}({escape(net, vectors)})" for pin, net in sorted(connections[name].items()))
                handle.write(f"  {master} {escape(name, vectors)} ({text});\n")
            else:
                handle.write(match.group(0).rstrip() + "\n")
        for copy in copies:
            text = ", ".join(f".{pin}({escape(net, vectors)})" for pin, net in sorted(connections[copy].items()))
            handle.write(f"  {masters[copy]} {copy} ({text});\n")
        handle.write("endmodule\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers changed: {len(sinks)}\n")
        for name in sinks:
            handle.write(f"  {name}\n")
        handle.write(f"cells copied from the new netlist: {len(copies)}\n")
        for copy, original in copies.items():
            handle.write(f"  {copy} {new.cells[original][0]} (new netlist {original})\n")
        handle.write(f"old gates read by the copies: {len(reused)}\n")
        handle.write(f"old gates swept from the old netlist: {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"  {name} {masters[name]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
