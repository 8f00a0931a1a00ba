#!/usr/bin/env python3
"""Starting utilization and channel widths of the block's floorplan, from its DEF before placement."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.MULTILINE | re.DOTALL)
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                                                  re.DOTALL | re.MULTILINE):
                sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", default="msch_channel")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--max-channel", type=float, default=12.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    if args.partition not in sizes:
        sys.exit(f"top_floorplan: no LEF gives the size of {args.partition}")
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.MULTILINE)]
    if not rows:
        sys.exit("top_floorplan: the DEF has no rows")
    core = [min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x + w for x, _, w in rows), None]
    row_ys = sorted({y for _, y, _ in rows})
    row_height = row_ys[1] - row_ys[0]
    core[3] = row_ys[-1] + row_height
    core = [value / units for value in core]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cell_area = 0.0
    partitions = []
    missing = set()
    for name, master, rest in COMPONENT.findall(body):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master == args.partition:
            placed = PLACEMENT.search(rest)
            if not placed:
                sys.exit(f"top_floorplan: partition {name} is not placed")
            x, y, orient = int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            partitions.append((name, x, y, x + width, y + height))
        else:
            cell_area += width * height
    if missing:
        sys.exit(f"top_floorplan: no LEF size for {sorted(missing)[:5]}")
    if len(partitions) != args.partitions:
        sys.exit(f"top_floorplan: expected {args.partitions} partitions, found {len(partitions)}")
    partition_area = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in partitions)

    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2")
    print(f"partitions {len(partitions)}, {partition_area:.0f} um2; top cells {cell_area:.0f} um2")
    print(f"starting_utilization_pct {100 * (cell_area + partition_area) / core_area:.1f}")
    print(f"spine_utilization_pct {100 * cell_area / (core_area - partition_area):.1f}")

    failed = False
    for first, second in ((a, b) for a in partitions for b in partitions if a[0] < b[0]):
        if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
            print(f"FAIL partitions {first[0]} and {second[0]} overlap")
            failed = True
    rows_of = {}
    for partition in partitions:
        rows_of.setdefault(round(partition[2], 3), []).append(partition)
    for y, members in sorted(rows_of.items()):
        members.sort(key=lambda partition: partition[1])
        for left, right in zip(members, members[1:]):
            width = right[1] - left[3]
            print(f"channel {left[0]} {right[0]} {width:.3f} um")
            if width > args.max_channel:
                print(f"FAIL channel between {left[0]} and {right[0]} is {width:.3f} um, over {args.max_channel} um")
                failed = True
    print(f"floorplan check: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
