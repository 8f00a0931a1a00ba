#!/usr/bin/env python3
"""Write a stand-alone hand-off SDC from one of the project's constraint files.

Port budgets in the project's constraints count from the clock at a reference
register near the mean clock arrival of the level. The hand-off copy counts
them from the clock at the port instead, with the reference register's early
and late arrival at each corner, measured on the routed layout.
"""
import argparse
import json
import re
import sys

CORNERS = ("ss", "tt", "ff")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")
# The measuring session must see the clock tree as sign-off did: its mean arrival at the level's registers may differ
# from sign-off's only by rounding. A larger gap means that the parasitics or the netlist are not the ones sign-off
# timed, as with the router's own extraction, which moves the top's mean by 7 ps at SS.
MEAN_TOLERANCE_PS = 1.0


def read_arrivals(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"handoff_sdc: {path}:{number}: can't read '{line.rstrip()}'")
            clock, pin, early, late, mean = fields
            table[clock] = (pin, float(early), float(late), float(mean))
    return table


def signoff_means(report_path, mode, clocks):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    means = {}
    for clock in clocks:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
            if key not in figures:
                sys.exit(f"handoff_sdc: {report_path} has no figure {key}")
            means[clock, corner] = 1000.0 * float(figures[key])
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--arrivals", required=True, nargs="+", metavar="CORNER:FILE",
                        help="the reference registers' arrivals of this mode at each corner")
    parser.add_argument("--variable", default="msch_corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = handle.read().splitlines()

    # clocks that budgets count from
    references = {}
    for line in lines:
        found = ARRIVAL.match(line)
        if found:
            references[found.group(1)] = found.group(2)
    if not references:
        sys.exit(f"handoff_sdc: {args.sdc} sets no budget against a clock arrival")
    clocks = sorted(set(references.values()))

    # measured arrivals, checked against sign-off's mean
    measured = {}
    for item in args.arrivals:
        corner, _, path = item.partition(":")
        if corner not in CORNERS or not path:
            sys.exit(f"handoff_sdc: --arrivals takes CORNER:FILE with a corner of {', '.join(CORNERS)}, not {item}")
        measured[corner] = read_arrivals(path)
    if sorted(measured) != sorted(CORNERS):
        sys.exit(f"handoff_sdc: arrivals given for {', '.join(sorted(measured))}, needed for {', '.join(CORNERS)}")
    means = signoff_means(args.report, args.mode, clocks)
    for clock in clocks:
        for corner in CORNERS:
            if clock not in measured[corner]:
                sys.exit(f"handoff_sdc: no arrival of {clock} at {corner}")
            pin, early, late, mean = measured[corner][clock]
            if not 0 < early <= late:
                sys.exit(f"handoff_sdc: {clock} at {corner}: early arrival {early} ps and late {late} ps at {pin}")
            if abs(mean - means[clock, corner]) > MEAN_TOLERANCE_PS:
                sys.exit(f"handoff_sdc: {clock} at {corner}: mean arrival {mean:.1f} ps on the routed netlist, "
                         f"{means[clock, corner]:.1f} ps in sign-off, more than {MEAN_TOLERANCE_PS:g} ps apart")

    # arrivals in place of the helper
    corner = args.variable
    block = [
        "# clock arrival at the reference registers, ps",
        "# The port budgets count from the clock at one register near the mean arrival of this level's registers,",
        "# whose early and late arrival at each corner were measured on the routed layout with sign-off's",
        "# parasitics. Each delay below counts from the clock at the port instead, with the arrival added to an",
        "# input delay and subtracted from an output delay. Maximum delays take the late arrival and minimum delays",
        "# the early one, as sign-off's timer counts a delay against a reference register.",
        f"if {{![info exists {corner}]}} {{",
        f"  set {corner} ss",
        "}",
    ]
    for clock in clocks:
        for edge, index in (("early", 1), ("late", 2)):
            pairs = " ".join(f"{name} {measured[name][clock][index]:.1f}" for name in CORNERS)
            block.append(f"set {clock}_{edge} [dict get {{{pairs}}} ${corner}]")

    output = []
    replaced = delays = 0
    for number, line in enumerate(lines, 1):
        if HELPER.match(line):
            output.extend(block)
            replaced += 1
            continue
        if ARRIVAL.match(line):
            continue
        found = DELAY.match(line)
        if found:
            command, name, side, value, rest = found.groups()
            if name not in references:
                sys.exit(f"handoff_sdc: {args.sdc}:{number}: ${name} is not a clock arrival")
            clock = references[name]
            sign = "+" if "input" in command else "-"
            edge = "late" if side == "-max" else "early"
            output.append(f"{command} -clock {clock} {side} [expr {{{value} {sign} ${clock}_{edge}}}] {rest}")
            delays += 1
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\b", line):
            sys.exit(f"handoff_sdc: {args.sdc}:{number}: can't rewrite: {line.strip()}")
        output.append(line)
    if replaced != 1:
        sys.exit(f"handoff_sdc: expected one source of the arrival helper in {args.sdc}, found {replaced}")
    if not delays:
        sys.exit(f"handoff_sdc: {args.sdc} has no port delay to rewrite")

    header = [
        output[0],
        f"# Generated by flow/scripts/handoff_sdc.py from {args.sdc}; edit that file instead.",
        f"# Set {corner} to ss, tt or ff before reading it; the slow corner applies when it is unset.",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + output[1:]) + "\n")
    print(f"handoff_sdc: {args.output}: {delays} port delays")
    for clock in clocks:
        for name in CORNERS:
            pin, early, late, mean = measured[name][clock]
            print(f"handoff_sdc:   {clock} {name}: {pin} early {early:.1f} ps, late {late:.1f} ps; mean {mean:.1f} ps, "
                  f"sign-off's {means[clock, name]:.1f} ps")


if __name__ == "__main__":
    main()
