#!/usr/bin/env python3
"""Two GDS files of one layout compared by content: cells, layers, shapes, instances and properties.

A GDS file also records when it was written, so two streams of one layout differ byte for byte. KLayout's LayoutDiff
reads both and compares what they draw, leaving the header's time stamps out.
"""
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True, help="top cell that both must have")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"FAIL gds compare: {path} can't be read: {error}")
        if not layout.has_cell(args.top):
            sys.exit(f"FAIL gds compare: {path} has no cell {args.top}")
        layouts.append(layout)

    flags = kdb.LayoutDiff.Verbose | kdb.LayoutDiff.WithMetaInfo
    equal = kdb.LayoutDiff().compare(layouts[0], layouts[1], flags, 0)
    first, second = layouts
    print(f"gds compare: {first.cells()} and {second.cells()} cells, {first.layers()} and {second.layers()} layers, "
          f"database units {first.dbu} and {second.dbu}")
    if not equal:
        print(f"FAIL gds compare: {args.first} and {args.second} draw different layouts")
        return 1
    print(f"gds compare: {args.first} and {args.second} draw the same layout (KLayout LayoutDiff: cells, layers, "
          f"shapes, instances, properties and meta information; the header's time stamps are not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
