#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design as a PNG, one square per tile, coloured by unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Unit of a cell, from the hierarchical part of its name or its source file
UNITS = [
    ("tile 0", r"gen_tile\[0\]", (230, 57, 70)),
    ("tile 1", r"gen_tile\[1\]", (244, 162, 97)),
    ("tile 2", r"gen_tile\[2\]", (42, 157, 143)),
    ("tile 3", r"gen_tile\[3\]", (69, 123, 157)),
    ("core", r"(^|\.)core\.|/rtl/core/", (155, 93, 229)),
    ("mem", r"(^|\.)memory\.|/rtl/mem/", (241, 196, 15)),
    ("cam", r"(^|\.)capture\.|/rtl/cam/", (46, 204, 113)),
    ("out", r"(^|\.)output_unit\.|/rtl/out/", (236, 112, 180)),
    ("ctrl", r"(^|\.)control\.|/rtl/ctrl/", (52, 73, 94)),
]
OTHER = (150, 150, 150)
EMPTY = (245, 245, 245)
SCALE = 5


def unit_of(name, cell):
    source = cell.get("attributes", {}).get("src", "")
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    for index, (_, pattern, _) in enumerate(UNITS):
        if "/rtl/" in pattern and re.search(pattern, source):
            return index
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    placed = [m for m in design["modules"].values()
              if any("NEXTPNR_BEL" in c.get("attributes", {}) for c in m.get("cells", {}).values())]
    if len(placed) != 1:
        print(f"{args.routed}: expected one placed module, found {len(placed)}")
        return 1

    counts = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    width = height = 0
    for name, cell in placed[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"unparsed bel {bel} of {name}")
            return 1
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        unit = unit_of(name, cell)
        counts[(x, y)][unit] += 1
        units[unit] += 1

    pixels = bytearray(EMPTY * (width * SCALE * height * SCALE))
    for (x, y), counter in counts.items():
        unit, _ = counter.most_common(1)[0]
        colour = OTHER if unit is None else UNITS[unit][2]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = 3 * ((y * SCALE + dy) * width * SCALE + x * SCALE + dx)
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width * SCALE, height * SCALE, pixels)

    for unit, number in sorted(units.items(), key=lambda item: -item[1]):
        label = "unassigned" if unit is None else UNITS[unit][0]
        print(f"{label:12s} {number:7d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
