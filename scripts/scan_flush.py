#!/usr/bin/env python3
"""Expected length and polarity of every scan chain of a gate netlist, as plusargs for the scan flush testbench."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def bits_of(module, name, index=None):
    if index is not None:
        return [f"{name}[{index}]"]
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, words, at):
    """One connection: a net, a bit of a bus, a constant or a concatenation, as a list of bits, MSB first."""
    if words[at] == "{":
        bits = []
        at += 1
        while words[at] != "}":
            more, at = parse_expression(module, words, at)
            bits += more
            if words[at] == ",":
                at += 1
        return bits, at + 1
    name = words[at]
    at += 1
    if "'" in name:
        width = int(name.split("'")[0])
        return [f"const:{name}"] * width, at
    if name.startswith("\\"):
        name = name[1:]
    if at < len(words) and words[at] == "[":
        index = int(words[at + 1])
        if words[at + 2] != "]":
            raise SystemExit(f"scan flush: part selects are not read ({name})")
        return bits_of(module, name, index), at + 3
    return bits_of(module, name), at


def parse(paths):
    modules = {}
    for path in paths:
        words = tokens_of(path)
        at = 0
        module = None
        while at < len(words):
            word = words[at]
            if word == "module":
                module = Module(words[at + 1])
                modules[module.name] = module
                at = words.index(";", at) + 1
            elif word == "endmodule":
                module = None
                at += 1
            elif module is None:
                at += 1
            elif word in ("input", "output", "inout", "wire"):
                at += 1
                width = None
                if words[at] == "[":
                    width = (int(words[at + 1]), int(words[at + 3]))
                    at += 5
                while words[at] != ";":
                    if words[at] != ",":
                        name = words[at].lstrip("\\")
                        if width:
                            module.vectors[name] = width
                        if word != "wire":
                            module.ports[name] = word
                    at += 1
                at += 1
            elif word == "assign":
                left, at = parse_expression(module, words, at + 1)
                right, at = parse_expression(module, words, at + 1)
                module.aliases += list(zip(left, right))
                at += 1
            else:
                master = word
                name = words[at + 1].lstrip("\\")
                at += 2
                if words[at] == "#":
                    raise SystemExit(f"scan flush: parameters on {name} are not read")
                at += 1
                pins = {}
                while words[at] != ")":
                    if words[at] == ".":
                        pin = words[at + 1]
                        if words[at + 3] == ")":
                            pins[pin] = []
                            at += 4
                        else:
                            pins[pin], at = parse_expression(module, words, at + 3)
                            at += 1
                    else:
                        at += 1
                module.instances.append((master, name, pins))
                at += 2
    return modules


class Netlist:
    """The connections of one module, by bit net, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.instances = {name: (master, pins) for master, name, pins in module.instances}
        self.scan_outputs = {}
        if module.ports.get("scan_out") == "output":
            for bit in bits_of(module, "scan_out"):
                self.scan_outputs.setdefault(self.find(bit), []).append(bit)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    place = (master, name, self.pin_bit(master, pin, len(bits), offset))
                    self.loads.setdefault(self.find(bit), []).append(place)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_bit(self, master, pin, width, offset):
        if master in self.modules and pin in self.modules[master].vectors:
            msb, lsb = self.modules[master].vectors[pin]
            step = -1 if msb >= lsb else 1
            return f"{pin}[{msb + step * offset}]"
        return pin if width == 1 else f"{pin}#{offset}"

    def net_on(self, name, pin):
        master, pins = self.instances[name]
        for wanted, bits in pins.items():
            for offset, bit in enumerate(bits):
                if self.pin_bit(master, wanted, len(bits), offset) == pin:
                    return self.find(bit)
        return None

    def successors(self, net, inverted, seen):
        """Scan loads reached from a net through buffers and inverters: (kind, where, inversions)."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for bit in self.scan_outputs.get(net, []):
            found.append(("port", bit, inverted))
        for master, name, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in self.modules and pin.startswith("scan_in["):
                found.append(("partition", (master, name, pin), inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = self.net_on(name, "Y")
                if output is not None:
                    found += self.successors(output, inverted + bool(INVERTER.match(master)), seen)
        return found


def trace(netlist, chains, partition_chains):
    """Length, inversions and flops of each chain of a module, keyed by scan input bit."""
    results = {}
    flop_outputs = {}
    for master, name, pins in netlist.module.instances:
        if SCAN_FLOP.match(master):
            flop_outputs[name] = netlist.find(pins["QN"][0]) if pins.get("QN") else None
    for chain in chains:
        net = netlist.find(f"scan_in[{chain}]")
        length = 0
        inversions = 0
        flops = []
        visited = set()
        while True:
            found = netlist.successors(net, 0, set())
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                names = ", ".join(str(item[1]) for item in found) or "nothing"
                raise SystemExit(f"scan flush: chain {chain} of {netlist.module.name} leaves {where} to {names}")
            kind, where, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    raise SystemExit(f"scan flush: chain {chain} of {netlist.module.name} ends on {where}")
                break
            if kind == "flop":
                if where in visited:
                    raise SystemExit(f"scan flush: chain {chain} of {netlist.module.name} loops at {where}")
                visited.add(where)
                flops.append(where)
                length += 1
                inversions += 1
                net = flop_outputs[where]
                if net is None:
                    raise SystemExit(f"scan flush: {where} has no QN net")
            else:
                master, name, pin = where
                inner = int(pin[len("scan_in["):-1])
                inner_length, inner_inversions, inner_flops = partition_chains[master][inner]
                flops += [f"{name}/{flop}" for flop in inner_flops]
                length += inner_length
                inversions += inner_inversions
                net = netlist.net_on(name, f"scan_out[{inner}]")
        results[chain] = (length, inversions, flops)
    return results


def read_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "chain":
                counts[int(words[1])] = int(words[2])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="module of the partition, traced first")
    parser.add_argument("--report", action="append", default=[],
                        help="chain report of the stitch; each chain it lists must have its flop count")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    traced = {}
    failures = []
    for name in [arguments.partition, arguments.top] if arguments.partition else [arguments.top]:
        if name not in modules:
            raise SystemExit(f"scan flush: no module {name}")
        module = modules[name]
        if "scan_in" not in module.vectors:
            raise SystemExit(f"scan flush: {name} has no scan_in bus")
        msb, lsb = module.vectors["scan_in"]
        chains = list(range(min(msb, lsb), max(msb, lsb) + 1))
        traced[name] = trace(Netlist(module, modules), chains, traced)

        # every scan flop, the partitions' included, on exactly one chain
        on_chains = [flop for _, _, flops in traced[name].values() for flop in flops]
        count = sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))
        count += sum(sum(item[0] for item in traced[master].values())
                     for master, _, _ in module.instances if master in traced)
        if len(on_chains) != len(set(on_chains)):
            failures.append(f"{name}: a scan flop lies on two chains")
        if len(on_chains) != count:
            failures.append(f"{name}: {len(on_chains)} flops on chains, {count} scan flops in the netlist")

    results = traced[arguments.top]
    for path in arguments.report:
        for chain, count in read_report(path).items():
            if chain in results and results[chain][0] != count:
                failures.append(f"chain {chain}: {results[chain][0]} flops traced, {count} in {path}")

    with open(arguments.output, "w") as handle:
        handle.write(f"+chains={len(results)}\n")
        for chain, (length, inversions, _) in sorted(results.items()):
            handle.write(f"+length{chain}={length} +invert{chain}={inversions % 2}\n")
    for chain, (length, inversions, _) in sorted(results.items()):
        print(f"chain {chain}: {length} flops, {inversions} inversions")
    print(f"scan flops: {sum(item[0] for item in results.values())} on {len(results)} chains")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
