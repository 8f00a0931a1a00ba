#!/usr/bin/env python3
"""Compare the port slacks timed on a level's hand-off views with those of its routed layout.

Each port's setup and hold slack in the view may be at most --optimism better and at most --pessimism worse than
in the routed session. The routed session's worst output slacks must also equal sign-off's within --agreement,
which shows that it times the layout as sign-off does.
"""
import argparse
import json
import os
import re
import sys

FIGURES = (("input", "setup", 0), ("input", "hold", 1), ("output", "setup", 0), ("output", "hold", 1))
SHOWN_PORTS = 5


def read_ports(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_views: {path} is missing")
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r"(\S+) (input|output) (-?\d+\.\d|INF) (-?\d+\.\d|INF)\n?", line)
            if not found:
                sys.exit(f"compare_views: {path}:{number}: can't read '{line.rstrip()}'")
            name, direction, setup, hold = found.groups()
            ports[name] = (direction, [None if slack == "INF" else float(slack) for slack in (setup, hold)])
    if not ports:
        sys.exit(f"compare_views: {path} lists no port")
    return ports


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
    parser.add_argument("--checks", required=True, help="folder with the sessions' KIND_MODE_CORNER_ports.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--optimism", type=float, required=True, help="ps a view may read better than the layout")
    parser.add_argument("--pessimism", type=float, required=True, help="ps a view may read worse than the layout")
    parser.add_argument("--agreement", type=float, required=True,
                        help="ps between the routed session's worst output slacks and sign-off's")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that the view leaves untimed")
    args = parser.parse_args()

    signoff = signoff_slacks(args.report)
    misses = 0
    for mode in args.modes:
        for corner in args.corners:
            where = f"{args.level} {mode} {corner}"
            view = read_ports(os.path.join(args.checks, f"view_{mode}_{corner}_ports.txt"))
            routed = read_ports(os.path.join(args.checks, f"routed_{mode}_{corner}_ports.txt"))
            names = sorted(set(view) | set(routed))
            for name in names:
                if name not in view or name not in routed or view[name][0] != routed[name][0]:
                    print(f"FAIL {where}: port {name} is not the same port in the view and the routed netlist")
                    misses += 1

            for direction, check, index in FIGURES:
                figure = f"{direction}_{check}"
                differences = []
                untimed = []
                for name in names:
                    if name in args.untimed or name not in view or name not in routed:
                        continue
                    if routed[name][0] != direction:
                        continue
                    ours, theirs = view[name][1][index], routed[name][1][index]
                    if ours is None and theirs is None:
                        untimed.append(name)
                    elif ours is None or theirs is None:
                        timed = "routed netlist" if ours is None else "view"
                        print(f"FAIL {where} {figure} {name}: timed in the {timed} only")
                        misses += 1
                    else:
                        differences.append((ours - theirs, name, ours, theirs))
                if not differences:
                    print(f"FAIL {where} {figure}: no port timed in both")
                    misses += 1
                    continue
                differences.sort()
                optimistic = [item for item in differences if item[0] > args.optimism]
                pessimistic = [item for item in differences if item[0] < -args.pessimism]
                worst_low, worst_high = differences[0], differences[-1]
                verdict = "FAIL" if optimistic or pessimistic else "ok"
                print(f"{verdict} {where} {figure}: {len(differences)} ports, view from {worst_low[0]:+.1f} ps "
                      f"({worst_low[1]}) to {worst_high[0]:+.1f} ps ({worst_high[1]}) against the layout, "
                      f"bounds +{args.optimism:g} and -{args.pessimism:g} ps"
                      + (f", untimed in both: {' '.join(untimed)}" if untimed else ""))
                for difference, name, ours, theirs in optimistic[::-1][:SHOWN_PORTS] + pessimistic[:SHOWN_PORTS]:
                    side = "optimistic" if difference > 0 else "pessimistic"
                    print(f"FAIL {where} {figure} {name}: view {ours:.1f} ps, routed {theirs:.1f} ps, "
                          f"{abs(difference):.1f} ps {side}")
                misses += len(optimistic) + len(pessimistic)

                # the routed session against sign-off
                if direction == "output":
                    key = f"{figure}/{mode}/{corner.upper()}"
                    if key not in signoff:
                        sys.exit(f"compare_views: {args.report} has no slack item {key}")
                    worst = min(item[3] for item in differences)
                    gap = worst - signoff[key]
                    verdict = "ok" if abs(gap) <= args.agreement else "FAIL"
                    misses += verdict == "FAIL"
                    print(f"{verdict} {where} {figure}: routed worst {worst:.1f} ps, sign-off {signoff[key]:.1f} ps, "
                          f"difference {gap:+.1f} ps, agreement {args.agreement:g} ps")
    if misses:
        print(f"FAIL {args.level}: {misses} port figures of the views or of the routed session out of bounds")
        sys.exit(1)


if __name__ == "__main__":
    main()
