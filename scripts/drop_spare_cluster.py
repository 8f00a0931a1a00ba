#!/usr/bin/env python3
"""Copy a DEF without one spare cluster, as a bad layout for the spare check.

The cluster's components and their pins in every net are removed, and nets left without pins go too. The scan
chain is closed over the removed flop: the pins that its output reached move to the net on its scan input.
"""
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def split_section(text, name):
    found = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", found.end()) if found else -1
    if end < 0:
        sys.exit(f"drop_spare_cluster: no {name} section")
    statements = [part for part in text[found.end():end].split(";") if part.strip()]
    return found.start(), end, statements


def join_section(name, statements):
    return f"{name} {len(statements)} ;" + "".join(statement + ";" for statement in statements)


def head_of(statement):
    plus = re.search(r"\s\+\s", statement)
    return statement[:plus.start()] if plus else statement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cluster", type=int, required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    member = re.compile(rf"spare_{args.cluster}_[a-z0-9]+")

    start, end, statements = split_section(text, "COMPONENTS")
    kept = [statement for statement in statements if not member.fullmatch(statement.split()[1])]
    removed = len(statements) - len(kept)
    if not removed:
        sys.exit(f"drop_spare_cluster: no cluster {args.cluster} in {args.source}")
    text = text[:start] + join_section("COMPONENTS", kept) + text[end:]

    # scan chain over the removed flop
    start, end, statements = split_section(text, "NETS")
    pins = {}
    for index, statement in enumerate(statements):
        for inst, pin in CONNECTION.findall(head_of(statement)):
            pins[(inst, pin)] = index
    flop = f"spare_{args.cluster}_flop0"
    if (flop, "SI") in pins and (flop, "QN") in pins:
        before, after = pins[(flop, "SI")], pins[(flop, "QN")]
        moved = " ".join(f"( {inst} {pin} )" for inst, pin in CONNECTION.findall(head_of(statements[after]))
                         if not member.fullmatch(inst))
        head = head_of(statements[before])
        statements[before] = head + " " + moved + statements[before][len(head):]
        statements[after] = f"\n    - {head_of(statements[after]).split()[1]} ( {flop} QN )"

    nets = []
    dropped = 0
    for statement in statements:
        head = head_of(statement)
        connections = CONNECTION.findall(head)
        left = [(inst, pin) for inst, pin in connections if not member.fullmatch(inst)]
        if connections and not left:
            dropped += 1
            continue
        if len(left) < len(connections):
            name = head.split()[1]
            statement = f"\n    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in left) + \
                statement[len(head):]
        nets.append(statement)
    text = text[:start] + join_section("NETS", nets) + text[end:]

    start, end, statements = split_section(text, "SPECIALNETS")
    special = []
    for statement in statements:
        head = head_of(statement)
        cleaned = CONNECTION.sub(lambda found: "" if member.fullmatch(found.group(1)) else found.group(0), head)
        special.append(cleaned + statement[len(head):])
    text = text[:start] + join_section("SPECIALNETS", special) + text[end:]

    with open(args.target, "w") as handle:
        handle.write(f"# written by scripts/drop_spare_cluster.py: {args.source} without spare cluster "
                     f"{args.cluster}\n")
        handle.write(text)
    print(f"drop_spare_cluster: {removed} cells of cluster {args.cluster} removed, {dropped} nets left empty")


if __name__ == "__main__":
    sys.exit(main())
