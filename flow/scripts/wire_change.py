#!/usr/bin/env python3
"""Wiring that differs between two DEFs of one layout, by layer: shapes removed and added, and wire length.

Each net's routing statements are read as wire segments, vias and patches with the net's name, so a shape that
moved to another net counts as removed and added. Special nets (supplies) are not read.
"""
import argparse
import collections
import re
import sys

VIA = re.compile(r"VIA(\d)\d")


def shapes(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"wire change: {path} has no NETS section")
    found = collections.Counter()
    for statement in text[start:end].split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or "+ ROUTED" not in statement:
            continue
        net = name.group(1)
        for part in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", part):
                if points:
                    x = points[-1][0] if x == "*" else x
                    y = points[-1][1] if y == "*" else y
                points.append((int(x), int(y)))
            rect = re.search(r"RECT\s*\(([^)]*)\)", part)
            if rect:
                found[(layer, "patch", net, tuple(points), rect.group(1))] += 1
                continue
            if len(points) >= 2:
                found[(layer, "wire", net, tuple(points[:2]))] += 1
            for via in re.findall(r"\)\s+(\S+)\s*$", part.strip()):
                match = VIA.match(via)
                found[(f"V{match.group(1)}" if match else via, "via", net, points[-1])] += 1
    return found


def length(key):
    (x1, y1), (x2, y2) = key[3]
    return abs(x1 - x2) + abs(y1 - y2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    units = {int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(path).read()).group(1))
             for path in (args.before, args.after)}
    if len(units) != 1:
        sys.exit(f"wire change: the two DEFs have other units ({sorted(units)})")
    units = units.pop()
    before = shapes(args.before)
    after = shapes(args.after)
    removed = before - after
    added = after - before
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for key, count in removed.items():
        table[key[0]][0] += count
        table[key[0]][2] += length(key) * count if key[1] == "wire" else 0
    for key, count in added.items():
        table[key[0]][1] += count
        table[key[0]][3] += length(key) * count if key[1] == "wire" else 0
    print("layer  shapes removed  shapes added  wire removed (um)  wire added (um)")
    for layer in sorted(table):
        gone, new, gone_length, new_length = table[layer]
        print(f"{layer:5}  {gone:14}  {new:12}  {gone_length / units:17.1f}  {new_length / units:15.1f}")
    nets = {key[2] for key in removed} | {key[2] for key in added}
    total = sum(row[3] - row[2] for row in table.values()) / units
    print(f"nets with changed wiring: {len(nets)}; wire added less wire removed: {total:.1f} um")
    print(f"layers that change: {' '.join(sorted(table)) or 'none'}")


if __name__ == "__main__":
    main()
