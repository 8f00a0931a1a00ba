#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

The equivalence check compares the layout's netlist with the RTL with the scan
outputs removed from both, because the layout, not the RTL, wires them.
"""
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"drop_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_port: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
