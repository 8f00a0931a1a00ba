#!/usr/bin/env python3
"""Write a changed copy of one RTL module for a proof: the module is renamed NAME_changed, and the first
occurrence of OLD after the first occurrence of AFTER is replaced by NEW.

Usage: change_module.py SOURCE OUTPUT AFTER OLD NEW
Fails unless the module, AFTER and OLD are found.
"""
import re
import sys


def main():
    source, output, after, old, new = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"^module (\w+)\b", text, flags=re.M)
    anchor = text.find(after)
    if match is None or anchor < 0:
        sys.exit("change_module: no module or no '%s' in %s" % (after, source))
    position = text.find(old, anchor)
    if position < 0:
        sys.exit("change_module: no '%s' after '%s' in %s" % (old, after, source))
    text = text[:position] + new + text[position + len(old):]
    text = text[:match.start(1)] + match.group(1) + "_changed" + text[match.end(1):]
    with open(output, "w") as handle:
        handle.write(text)
    print("change_module: %s_changed written to %s, '%s' now '%s'" % (match.group(1), output, old, new))


if __name__ == "__main__":
    main()
