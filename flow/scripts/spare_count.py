#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)
CONSTANT_ASSIGN = re.compile(r"^assign\s+\S+\s*=\s*\d*'[bBhHdDoO][0-9a-fA-F_]+$")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--suffix", default="")
    parser.add_argument("--flop", required=True, help="kind that a flop of the patch takes")
    parser.add_argument("--reset-gate", required=True, help="kind that each such flop needs beside it")
    parser.add_argument("--flop-report", required=True, help="flops of the patch, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    with open(args.flop_report) as handle:
        flops = [line for line in handle if line.strip()]

    counts = collections.Counter()
    foreign = collections.Counter()
    masters = {kind + args.suffix: kind for kind in args.kinds}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0].split("(")[0] in DECLARATIONS:
            continue
        if statement.startswith("assign"):
            if CONSTANT_ASSIGN.match(statement):
                sys.exit(f"spare_count: constant without a tie cell: {statement}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"spare_count: unreadable statement in {args.netlist}: {statement[:120]!r}")
        if match.group(1) in masters:
            counts[masters[match.group(1)]] += 1
        else:
            foreign[match.group(1)] += 1

    if foreign:
        sys.exit("spare_count: cells outside the spare kinds: "
                 + ", ".join(f"{master} {count}" for master, count in sorted(foreign.items())))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"spare_count: no cells found in {args.netlist}")

    lines = [f"{kind:10s} {counts[kind]}" for kind in args.kinds]
    lines.append(f"{'total':10s} {total}")
    lines.append(f"{'flops':10s} {len(flops)} ({args.flop} {len(flops)}, reset gates {args.reset_gate} {len(flops)})")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
