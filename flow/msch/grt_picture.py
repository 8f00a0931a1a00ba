"""Congestion map of the globally routed top, drawn from its DEF and the router's congestion markers.

The markers come as one gcell edge a line: its box in database units, capacity and usage.

Partitions are blue, standard cells grey, gcell edges at capacity orange and over it red.
"""
import os
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.MULTILINE)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.DOTALL):
                sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    sizes = macro_sizes(os.environ["PICTURE_LEFS"].split())
    with open(os.environ["PICTURE_DEF"]) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(os.environ["PICTURE_WIDTH"])
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        x1, y1 = min(max(x1, x0 + 1), width), min(max(y1, y0 + 1), height)
        for y in range(max(y0, 0), y1):
            for x in range(max(x0, 0), x1):
                if outline and x0 < x < x1 - 1 and y0 < y < y1 - 1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for master, x, y in COMPONENT.findall(components):
        w, h = sizes.get(master, (0.2, 0.27))
        x, y = int(x) / units, int(y) / units
        block = master in sizes and h > 10
        fill((x, y, x + w, y + h), (60, 90, 220) if block else (150, 150, 150), outline=block)

    counts = [0, 0]
    with open(os.environ["PICTURE_MARKERS"]) as handle:
        for line in handle:
            *box, capacity, usage = (int(value) for value in line.split())
            over = usage > capacity
            counts[0 if over else 1] += 1
            fill([value / units for value in box], (230, 0, 0) if over else (255, 160, 0))
    write_png(os.environ["PICTURE_PNG"], width, height, pixels)
    print(f"congestion map: {counts[0]} gcell edges over capacity, {counts[1]} at capacity")


if __name__ == "__main__":
    sys.exit(main())
