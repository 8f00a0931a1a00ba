#!/usr/bin/env python3
"""Copy a macro's Liberty without its internal power and with no leakage.

The SRAM is counted at a fixed power per instance instead, set in the sign-off
configuration, because the kit's figure for the fakeregfile overstates it.
"""
import re
import sys


def strip(text):
    out = []
    position = 0
    key = "internal_power"
    while True:
        start = text.find(key, position)
        if start < 0:
            out.append(text[position:])
            break
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, start) + 1
        out.append(text[position:line_start])
        position = end + 1
        if position < len(text) and text[position] == "\n":
            position += 1
    return "".join(out)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    result = strip(text)
    result, count = re.subn(r"(\bcell_leakage_power\s*:\s*)[-\d.eE+]+", r"\g<1>0.0", result)
    if "internal_power" in result or "leakage_power(" in result.replace(" ", "") or count != 1 \
            or result.count("{") != result.count("}"):
        sys.exit(f"strip_internal_power: {source} did not parse")
    with open(target, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
