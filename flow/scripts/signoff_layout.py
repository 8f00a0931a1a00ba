#!/usr/bin/env python3
"""Fail unless a sign-off report was made from the given layout (its DEF, by content)."""
import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    args = parser.parse_args()

    digest = hashlib.sha256()
    with open(args.layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    with open(args.report) as handle:
        inputs = json.load(handle).get("inputs", {})
    layouts = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if not layouts:
        sys.exit(f"signoff_layout: {args.report} lists no DEF among its inputs")
    if digest.hexdigest() not in layouts.values():
        sys.exit(f"signoff_layout: {args.report} was made from {', '.join(sorted(layouts))} with other content than "
                 f"{args.layout}; run sign-off on this layout first")
    print(f"signoff_layout: {args.report} judged {args.layout}")


if __name__ == "__main__":
    main()
