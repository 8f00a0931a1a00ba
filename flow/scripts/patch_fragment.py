#!/usr/bin/env python3
import argparse
import re
import sys

import liberty

DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REFERENCE = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")
BIT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)\]$")
CONSTANT = re.compile(r"\d*'[bBoOhHdD][0-9a-fA-FxXzZ_]+")


def net_name(text):
    """Escaped names keep the space that ends them."""
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def references(text):
    """Nets that a connection or assignment reads, with ranges taken apart into bits."""
    found = set()
    for name, high, low in REFERENCE.findall(CONSTANT.sub("", text) + " "):
        name = net_name(name)
        if not high:
            found.add(name)
            continue
        low = low or high
        found.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_patch_list(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"set eco_cells \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"patch_fragment: no eco_cells list in {path}")
    return dict(re.findall(r"\{(\S+)\s+(\S+)\}", block.group(1)))


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    outputs = set()
    instances = {}
    assigned = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        if DECLARATION.match(statement):
            if statement.startswith("output"):
                outputs.update(name.strip() for name in re.sub(r"^output\s*(\[\d+:\d+\])?", "", statement).split(","))
            continue
        if statement.startswith("assign"):
            assigned.update(references(statement[len("assign"):]))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"patch_fragment: unreadable statement in {path}: {statement[:120]!r}")
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        instances[net_name(match.group(2)).strip()] = (match.group(1), connections)
    return instances, outputs, assigned


def port_declarations(direction, nets):
    """Bits of one vector become a single port over the range they use."""
    buses = {}
    lines = []
    for net in nets:
        bit = BIT.match(net)
        if bit:
            buses.setdefault(bit.group(1), set()).add(int(bit.group(2)))
        else:
            lines.append((net, f"  {direction} {net};"))
    for name, indexes in buses.items():
        span = range(min(indexes), max(indexes) + 1)
        if direction == "output" and len(indexes) != len(span):
            sys.exit(f"patch_fragment: output bits of {name} leave gaps, which the module can't declare")
        lines.append((name, f"  {direction} [{span[-1]}:{span[0]}] {name};"))
    lines.sort(key=lambda entry: natural(entry[0]))
    return [name for name, _ in lines], [line for _, line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--source", help="how the header names the inputs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patch = read_patch_list(args.patch)
    instances, outputs, assigned = read_netlist(args.netlist)
    cells = liberty.cells(args.lib)
    if not patch:
        sys.exit(f"patch_fragment: the patch list in {args.patch} is empty")

    # pins of the patch
    driven = set()
    read = set()
    for name, master in patch.items():
        if name not in instances:
            sys.exit(f"patch_fragment: {name} is not in {args.netlist}")
        if instances[name][0] != master:
            sys.exit(f"patch_fragment: {name} is {instances[name][0]} in the netlist, {master} in the patch list")
        if master not in cells:
            sys.exit(f"patch_fragment: {master} is in none of the libraries")
        pins = cells[master][0]
        connections = instances[name][1]
        for pin, net in connections.items():
            if pin not in pins:
                sys.exit(f"patch_fragment: {master} has no pin {pin}")
            if re.search(r"[{:]", net):
                sys.exit(f"patch_fragment: {name} pin {pin} takes {net}, not a single net")
            connections[pin] = net_name(net)
            (driven if pins[pin][0] == "output" else read).add(connections[pin])

    # nets read by the rest of the design
    outside = assigned | outputs
    for name, (_, connections) in instances.items():
        if name not in patch:
            for net in connections.values():
                outside.update(references(net))

    def read_outside(net):
        bit = BIT.match(net)
        return net in outside or bool(bit and bit.group(1) in outside)

    inputs = [net for net in read - driven if not CONSTANT.fullmatch(net)]
    exits = [net for net in driven if read_outside(net)]
    wires = sorted((net for net in driven if not read_outside(net)), key=natural)
    input_ports, input_lines = port_declarations("input", inputs)
    output_ports, output_lines = port_declarations("output", exits)

    source = args.source or f"{args.netlist} and {args.patch}"
    lines = [f"// generated by flow/scripts/patch_fragment.py from {source}",
             f"module {args.module} ({', '.join(input_ports + output_ports)});"]
    lines += input_lines + output_lines
    lines += [f"  wire {net};" for net in wires]
    for name in patch:
        master, connections = instances[name]
        pins = ", ".join(f".{pin}({net})" for pin, net in connections.items())
        lines.append(f"  {master} {name} ({pins});")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.module}: {len(patch)} cells, {len(inputs)} input nets, {len(exits)} output nets")


if __name__ == "__main__":
    main()
