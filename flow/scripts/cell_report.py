#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold voltage."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLVT_LIMIT = 28.0


def kind(master):
    if master.startswith("fakeregfile") or master.startswith("fakeram"):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer or inverter"
    if master.startswith(("TIE", "TAP", "FILL", "DECAP")):
        return "tie, tap or fill"
    return "logic"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    masters = collections.Counter()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        masters[master] += 1

    kinds = collections.Counter()
    thresholds = collections.Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
        found = THRESHOLD.search(master)
        if found:
            thresholds[found.group(1)] += count
    cells = sum(count for master, count in masters.items() if kind(master) != "macro")
    if cells == 0:
        sys.exit(f"cell_report: no cells found in {path}")

    print(f"netlist {path}")
    print(f"cells {cells}")
    for name in ("flop", "clock gate", "logic", "buffer or inverter", "tie, tap or fill", "macro"):
        print(f"  {name:20s} {kinds[name]}")
    for name, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {label:20s} {thresholds[name]} ({100.0 * thresholds[name] / cells:.1f}%)")
    share = 100.0 * thresholds["SL"] / cells
    print(f"slvt_share_pct {share:.1f} (limit {SLVT_LIMIT})")


if __name__ == "__main__":
    main()
