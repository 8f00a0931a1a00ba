#!/usr/bin/env python3
"""Hold a gate netlist to the SLVT share limit: at most 28% of its standard cells."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("--block", action="append", default=[], help="a hardened block's master, not counted")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = collections.Counter()
    unknown = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        found = THRESHOLD.search(master)
        if found:
            counts[found.group(1)] += 1
        else:
            unknown[master] += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"check_slvt: no standard cells in {args.netlist}")
    macros = {master for master in unknown if master.startswith("fake") or master in args.block}
    if set(unknown) - macros:
        sys.exit(f"check_slvt: cells of no known threshold: {sorted(set(unknown) - macros)[:5]}")
    share = counts["SL"] / cells
    print(f"cells {cells}")
    for label, key in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        print(f"{label} {counts[key]} ({100.0 * counts[key] / cells:.1f}%)")
    print(f"slvt_share {share:.3f} (limit {args.limit})")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.3f} over {args.limit}")
        print("SLVT check: FAILED")
        return 1
    print("SLVT check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
