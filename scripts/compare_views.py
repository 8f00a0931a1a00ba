#!/usr/bin/env python3
"""Compare the port slacks timed on a level's hand-off views with its sign-off and routed figures."""
import argparse
import json
import os
import re
import sys

FIGURES = ("output_setup", "output_hold", "input_setup", "input_hold")


def read_figures(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_views: {path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)\n?", line)
            if not found:
                sys.exit(f"compare_views: {path}:{number}: can't read '{line.rstrip()}'")
            figures[found.group(1)] = float(found.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"compare_views: {path} has no {', '.join(missing)}")
    return figures


def signoff_slacks(report_path):
    with open(report_path) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    slacks = {}
    for item in items:
        found = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b", item["text"])
        if found:
            slacks[item["name"]] = 1000.0 * float(found.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--checks", required=True, help="folder with view_CORNER.txt and routed_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--margin", type=float, required=True, help="ps")
    args = parser.parse_args()

    signoff = signoff_slacks(args.report)
    misses = 0
    for corner in args.corners:
        view = read_figures(os.path.join(args.checks, f"view_{corner}.txt"))
        routed = read_figures(os.path.join(args.checks, f"routed_{corner}.txt"))
        pairs = []
        for name in ("output_setup", "output_hold"):
            key = f"{name}/func/{corner.upper()}"
            if key not in signoff:
                sys.exit(f"compare_views: {args.report} has no slack item {key}")
            pairs.append((name, "sign-off", signoff[key]))
        for name in ("input_setup", "input_hold"):
            pairs.append((name, "routed", routed[name]))
        for name, source, reference in pairs:
            difference = view[name] - reference
            verdict = "ok" if abs(difference) <= args.margin else "FAIL"
            misses += verdict == "FAIL"
            print(f"{verdict} {args.level} {corner} {name}: view {view[name]:.1f} ps, {source} {reference:.1f} ps, "
                  f"difference {difference:+.1f} ps, margin {args.margin:.0f} ps")
    if misses:
        print(f"FAIL {args.level}: {misses} figures of the views differ from the layout's by more than {args.margin:.0f} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
