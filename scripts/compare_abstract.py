#!/usr/bin/env python3
"""Compare the chip-facing part of two abstract LEFs: outline, pins, pin order, pin layers and pin shapes."""
import argparse
import sys


def read_abstract(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "pins": [], "shapes": {}, "fields": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END":
                    in_obs = False
            elif key == "PIN":
                pin = words[1]
                macro["pins"].append(pin)
                macro["shapes"][pin] = []
                layer = None
            elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None:
                if key in ("DIRECTION", "USE", "SHAPE"):
                    macro["fields"][(pin, key)] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        sys.exit(f"abstract: {path}:{number}: a pin shape without a layer")
                    macro["shapes"][pin].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY"):
                macro["fields"][key] = " ".join(words[1:])
    if not macros:
        sys.exit(f"abstract: no macro in {path}")
    return macros


def compare(old, new):
    failures = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            failures.append(f"macro {name} is in only one abstract")
            continue
        before, after = old[name], new[name]
        for key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY"):
            if before["fields"].get(key) != after["fields"].get(key):
                failures.append(f"{name} {key}: {before['fields'].get(key)} became {after['fields'].get(key)}")
        if set(before["pins"]) != set(after["pins"]):
            gone = sorted(set(before["pins"]) - set(after["pins"]))
            added = sorted(set(after["pins"]) - set(before["pins"]))
            failures.append(f"{name} pins: {len(gone)} gone {gone[:3]}, {len(added)} added {added[:3]}")
        elif before["pins"] != after["pins"]:
            moved = [pin for pin, other in zip(before["pins"], after["pins"]) if pin != other]
            failures.append(f"{name} pin order differs from {moved[0]} on")
        for pin in before["pins"]:
            if pin not in after["shapes"]:
                continue
            for key in ("DIRECTION", "USE", "SHAPE"):
                if before["fields"].get((pin, key)) != after["fields"].get((pin, key)):
                    failures.append(f"{name} {pin} {key}: {before['fields'].get((pin, key))} became "
                                    f"{after['fields'].get((pin, key))}")
            if sorted(before["shapes"][pin]) != sorted(after["shapes"][pin]):
                failures.append(f"{name} {pin}: shapes {sorted(before['shapes'][pin])[:2]} became "
                                f"{sorted(after['shapes'][pin])[:2]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = read_abstract(args.old)
    new = read_abstract(args.new)
    failures = compare(old, new)
    for failure in failures[:20]:
        print(f"FAIL abstract: {failure}")
    for name, macro in sorted(new.items()):
        shapes = sum(len(shapes) for shapes in macro["shapes"].values())
        print(f"abstract {name}: size {macro['fields'].get('SIZE')}, {len(macro['pins'])} pins, {shapes} pin shapes")
    if failures:
        print(f"abstract: {len(failures)} differences")
        return 1
    print("abstract: outline, pins, pin order, pin layers and pin shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
