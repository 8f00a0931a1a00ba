#!/usr/bin/env python3
"""Metal-only ECO: the routed nets of the scratch session spliced into the patched layout's DEF.

A net routed whole takes the scratch entry's wiring in place of its own. A branch (metal_branch_NAME) adds its
wiring to net NAME, whose own wiring stays. Vias that the scratch session defined and the patched DEF lacks are
added to its VIAS section. Every other line of the patched DEF is copied unchanged.
"""
import argparse
import re
import sys

BRANCH = "metal_branch_"


def section(text, name):
    start = re.search(r"^" + name + r" \d+ ;\s*$", text, re.M)
    end = re.search(r"^END " + name + r"\s*$", text, re.M)
    if not start or not end:
        sys.exit(f"def splice: no {name} section")
    return start, end


def statements(body):
    """Statements of a section, each from its '-' to its ';'."""
    found = {}
    order = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1)
        found[name] = match.group(0)
        order.append(name)
    return found, order


def split_entry(entry):
    """Head (name, pins, properties) and wiring of a NETS entry."""
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    return entry[:match.start()].rstrip(), entry[match.start():].rstrip().rstrip(";").rstrip()


def pins(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def pin_box(text, name):
    """Layer and rectangle of a one-shape pin of the PINS section."""
    match = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+\+\s+NET\b.*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"def splice: pin {name} is not in the routed DEF")
    layer = match.group(1)
    x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[1:])
    return layer, (x + x1, y + y1, x + x2, y + y2)


def inside(part, layer, box):
    """A plain segment on the pin's layer that lies within the pin."""
    match = re.fullmatch(r"(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", part.strip())
    if not match or match.group(1) != layer:
        return False
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return all(box[0] <= x <= box[2] for x in (x1, x2)) and all(box[1] <= y <= box[3] for y in (y1, y2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="net list written by the connection stage")
    parser.add_argument("--drc", required=True, help="the scratch session's violation report")
    parser.add_argument("--pin-order", required=True, help="port names in the start layout's order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    whole = []
    branches = {}
    for line in open(args.nets):
        words = line.split()
        if words and words[0] == "whole":
            whole.append(words[2])
        elif words and words[0] == "branch":
            branches[words[1]] = words[2:]

    # In the scratch session a branch's pin is one segment of its own net's held wiring, so the router reports the
    # pin against the rest of that wiring (shorts, end-of-line keep-outs, small leftovers at the segment's ends).
    # They are one net in the layout. Any other violation stops the splice.
    report = open(args.drc).read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", report)
    if report.count("violation type:") != len(violations):
        sys.exit(f"def splice: {args.drc} has violations that can't be read")
    own = 0
    for kind, sources, box in violations:
        nets = {source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")}
        names = {name[len(BRANCH):] if name.startswith(BRANCH) else name for name in nets}
        if len(names) == 1 and names <= set(branches) and len(nets) == len(sources.split()):
            own += 1
            continue
        sys.exit(f"def splice: the router left {kind.strip()} between {sources.strip()} at {box.strip()}")
    print(f"def splice: {own} violations of the router lie between a branch and its own net's held wiring")

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    start, end = section(patched, "NETS")
    patched_nets, order = statements(patched[start.end():end.start()])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed[routed_start.end():routed_end.start()])

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")

    def find(table, name):
        for key in (name, escaped(name)):
            if key in table:
                return key
        sys.exit(f"def splice: net {name} is not in the {'patched' if table is patched_nets else 'routed'} DEF")

    used_vias = set()
    for name in whole:
        key = find(patched_nets, name)
        head, wiring = split_entry(patched_nets[key])
        if wiring:
            sys.exit(f"def splice: net {name} still has wiring in the patched DEF")
        routed_head, routed_wiring = split_entry(routed_nets[find(routed_nets, name)])
        if pins(head) != pins(routed_head):
            sys.exit(f"def splice: net {name} has other pins in the routed DEF")
        if len(pins(head)) < 2:
            # a left-behind gate's output keeps only its driver and needs no wire
            continue
        if not routed_wiring:
            sys.exit(f"def splice: net {name} has no wiring in the routed DEF")
        used_vias.update(re.findall(r"\)\s+(\S+)", routed_wiring))
        patched_nets[key] = f"{head}\n  {routed_wiring} ;"
    for name, new_pins in branches.items():
        key = find(patched_nets, name)
        head, wiring = split_entry(patched_nets[key])
        if not wiring:
            sys.exit(f"def splice: net {name} has no wiring to branch from")
        branch_head, branch_wiring = split_entry(routed_nets[find(routed_nets, BRANCH + name)])
        expected = sorted(tuple(pin.split("/")) for pin in new_pins) + [("PIN", BRANCH + name)]
        if pins(branch_head) != sorted(expected):
            sys.exit(f"def splice: the branch of {name} has other pins than {new_pins}")
        if not branch_wiring:
            sys.exit(f"def splice: the branch of {name} has no wiring")
        used_vias.update(re.findall(r"\)\s+(\S+)", branch_wiring))
        branch_wiring = re.sub(r"^\+\s+ROUTED\b", "NEW", branch_wiring)
        # the router draws wire along the branch's pin, which is the held segment itself
        layer, box = pin_box(routed, BRANCH + name)
        kept = [part for part in re.split(r"\s*\bNEW\s+", branch_wiring) if part and not inside(part, layer, box)]
        if not kept:
            sys.exit(f"def splice: the branch of {name} has no wiring off its landing segment")
        branch_wiring = "\n  ".join("NEW " + part.strip() for part in kept)
        patched_nets[key] = f"{head}\n  {wiring}\n  {branch_wiring} ;"

    # vias defined by the scratch session
    vias_added = []
    via_start = re.search(r"^VIAS (\d+) ;\s*$", patched, re.M)
    routed_via = re.search(r"^VIAS \d+ ;\s*$(.*?)^END VIAS", routed, re.M | re.S)
    patched_via = re.search(r"^VIAS \d+ ;\s*$(.*?)^END VIAS", patched, re.M | re.S)
    if routed_via:
        routed_defs, _ = statements(routed_via.group(1))
        patched_defs, _ = statements(patched_via.group(1)) if patched_via else ({}, [])
        for name in sorted(used_vias & set(routed_defs) - set(patched_defs)):
            vias_added.append(routed_defs[name])
    nets_text = "".join(patched_nets[name].rstrip() + "\n" for name in order)
    text = patched[:start.end()] + "\n" + nets_text + patched[end.start():]

    # ports in the start layout's order, which the DEF writer sorts by name
    pin_start, pin_end = section(text, "PINS")
    ports, _ = statements(text[pin_start.end():pin_end.start()])
    ports = {name.replace("\\", ""): statement for name, statement in ports.items()}
    wanted = [line.strip() for line in open(args.pin_order) if line.strip()]
    if sorted(wanted) != sorted(ports):
        sys.exit(f"def splice: {args.pin_order} and the patched DEF name other ports")
    text = (text[:pin_start.end()] + "\n" + "".join(ports[name].rstrip() + "\n" for name in wanted)
            + text[pin_end.start():])
    if vias_added:
        if not via_start:
            sys.exit("def splice: the patched DEF has no VIAS section for the scratch session's vias")
        count = int(via_start.group(1)) + len(vias_added)
        text = re.sub(r"^VIAS \d+ ;\s*$", f"VIAS {count} ;", text, count=1, flags=re.M)
        text = re.sub(r"^END VIAS", "".join(v.rstrip() + "\n" for v in vias_added) + "END VIAS", text, count=1,
                      flags=re.M)
    open(args.output, "w").write(text)
    print(f"def splice: {len(whole)} nets routed whole, {len(branches)} branches, {len(vias_added)} vias added")


if __name__ == "__main__":
    main()
