#!/usr/bin/env python3
"""Write a stand-alone hand-off SDC from one of the project's constraint files.

Port budgets in the project's constraints count from the mean clock arrival at
the level's registers. The hand-off copy counts them from the clock at the port
instead, with the arrival of each corner from the level's sign-off report.
"""
import argparse
import json
import re
import sys

CORNERS = ("ss", "tt", "ff")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$")
DELAY = re.compile(r"^(\s*set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")


def arrivals(report_path, mode, clocks):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    table = {}
    for clock in clocks:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
            if key not in figures:
                sys.exit(f"handoff_sdc: {report_path} has no figure {key}")
            table[clock, corner] = 1000.0 * float(figures[key])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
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
    table = arrivals(args.report, args.mode, clocks)

    # early and late arrival
    # The project's budgets count from a register near the mean, whose clock path is derated like every other, so
    # maximum delays see its late arrival and minimum delays its early one.
    derates = {}
    for line in lines:
        found = DERATE.match(line)
        if found:
            derates[found.group(1)] = float(found.group(2))
    if set(derates) != {"early", "late"}:
        sys.exit(f"handoff_sdc: {args.sdc} needs one early and one late cell derate, found {sorted(derates)}")

    # arrivals in place of the helper
    corner = args.variable
    block = [
        "# clock arrival at the registers, ps",
        "# The port budgets were set against the mean clock arrival at this level's registers, which sign-off",
        "# measured on the routed layout at each corner. Each delay below counts from the clock at the port, with",
        "# the arrival added to an input delay and subtracted from an output delay. Maximum delays take the late",
        f"# arrival ({derates['late']} of the mean) and minimum delays the early one ({derates['early']} of the mean),",
        "# as the derated clock path to the reference register gives them in the block's own timing.",
        f"if {{![info exists {corner}]}} {{",
        f"  set {corner} ss",
        "}",
    ]
    for clock in clocks:
        pairs = " ".join(f"{name} {table[clock, name]:.1f}" for name in CORNERS)
        block.append(f"set {clock}_arrival [dict get {{{pairs}}} ${corner}]")
        block.append(f"set {clock}_early [expr {{{derates['early']} * ${clock}_arrival}}]")
        block.append(f"set {clock}_late [expr {{{derates['late']} * ${clock}_arrival}}]")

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
    print(f"handoff_sdc: {args.output}: {delays} port delays from {', '.join(clocks)} at "
          + ", ".join(f"{clock} {' '.join(f'{table[clock, c]:.1f}' for c in CORNERS)} ps" for clock in clocks))


if __name__ == "__main__":
    main()
