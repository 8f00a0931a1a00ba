#!/usr/bin/env python3
"""SLVT share of the block's standard cells: the top alone, and the top with every partition copy."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, partition):
    """Cells of each threshold in the netlist's top module, and its partition instances."""
    with open(path) as handle:
        text = handle.read()
    thresholds = collections.Counter()
    partitions = 0
    unknown = set()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        found = THRESHOLD.search(master)
        if found:
            thresholds[found.group(1)] += 1
        elif master == partition:
            partitions += 1
        elif not master.startswith("fake"):
            unknown.add(master)
    if unknown:
        sys.exit(f"flat_slvt: cells of no known threshold in {path}: {sorted(unknown)[:5]}")
    if not thresholds:
        sys.exit(f"flat_slvt: no standard cells in {path}")
    return thresholds, partitions


def share(label, thresholds, limit):
    cells = sum(thresholds.values())
    fraction = thresholds["SL"] / cells
    print(f"{label} cells {cells}, RVT {thresholds['R']}, LVT {thresholds['L']}, SLVT {thresholds['SL']}, "
          f"slvt_share {100 * fraction:.1f}% (limit {100 * limit:.0f}%)")
    if fraction > limit:
        print(f"FAIL SLVT share of the {label} {100 * fraction:.1f}% over {100 * limit:.0f}%")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's final netlist")
    parser.add_argument("partition", help="the partition's final netlist")
    parser.add_argument("--partition-module", default="msch_channel")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    top, copies = count(args.top, args.partition_module)
    if copies != 8:
        sys.exit(f"flat_slvt: expected eight {args.partition_module} instances in {args.top}, found {copies}")
    partition, inner = count(args.partition, args.partition_module)
    if inner:
        sys.exit(f"flat_slvt: {args.partition} instantiates {args.partition_module} itself")
    block = top + collections.Counter({key: copies * value for key, value in partition.items()})

    passed = share("top", top, args.limit)
    passed = share("partition", partition, args.limit) and passed
    passed = share("block", block, args.limit) and passed
    print(f"SLVT check: {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
