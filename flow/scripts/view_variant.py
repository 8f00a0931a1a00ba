#!/usr/bin/env python3
"""Variant stamp of a partition's views: written beside the LEF, and checked before the top reads the views."""
import argparse
import re
import sys


def lef_size(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"FAIL variant: {path} has no MACRO with a SIZE")
    return found.group(1), float(found.group(2)), float(found.group(3))


def read_stamp(path):
    stamp = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, value = line.strip().partition(" ")
                    stamp[key] = value
    except OSError:
        pass
    return stamp


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--entries", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--stamp", help="the stamp to check, beside the LEF")
    parser.add_argument("--output", help="the stamp to write")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the partition's die of the variant, in um")
    args = parser.parse_args()

    macro, width, height = lef_size(args.lef)
    expected = {"variant": args.variant, "entries": args.entries, "sram": args.sram,
                "size": f"{width:.3f} {height:.3f}"}
    if args.action == "write":
        with open(args.output, "w") as handle:
            handle.write(f"# written by flow/scripts/view_variant.py beside {args.lef}\n")
            handle.write(f"macro {macro}\n")
            for key, value in expected.items():
                handle.write(f"{key} {value}\n")
        print(f"variant: {args.output} stamps {macro} {width:.3f} x {height:.3f} um as variant {args.variant}")
        return 0

    failures = []
    stamp = read_stamp(args.stamp)
    if not stamp:
        failures.append(f"{args.stamp} is missing or empty")
    for key, value in expected.items():
        if stamp and stamp.get(key) != value:
            failures.append(f"{key} is {stamp.get(key)!r} in {args.stamp}, the top needs {value!r}")
    if args.outline and (abs(width - args.outline[0]) > 5e-4 or abs(height - args.outline[1]) > 5e-4):
        failures.append(f"{args.lef} is {width:.3f} x {height:.3f} um, variant {args.variant}'s partition is "
                        f"{args.outline[0]:.3f} x {args.outline[1]:.3f} um")
    for failure in failures:
        print(f"FAIL variant: {failure}")
    if failures:
        return 1
    print(f"variant: {args.lef} is variant {args.variant}'s partition, {width:.3f} x {height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
