#!/usr/bin/env python3
"""Placement picture from a routed nextpnr netlist"""

import argparse
import json
import re
import struct
import sys
import zlib

# Colour of each unit, by the instance name under the top level
COLOURS = {
    "beams": (220, 60, 40), "link": (40, 120, 220), "ddc": (40, 180, 200),
    "interpolator": (40, 180, 200), "pings": (40, 180, 200), "arbiter": (240, 170, 30),
    "memory": (240, 170, 30), "table_check": (200, 140, 20), "detect": (160, 90, 200),
    "fans": (160, 90, 200), "merger": (160, 90, 200), "snapshots": (160, 90, 200),
    "host": (60, 170, 70), "registers": (60, 170, 70), "transmit": (120, 120, 120),
    "clocks": (0, 0, 0),
}
OTHER = (200, 200, 160)
SCALE = 4


def colour(name):
    return COLOURS.get(name.split(".")[0], OTHER)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("output")
    arguments = parser.parse_args()
    routed, output = arguments.routed, arguments.output
    modules = json.load(open(routed))["modules"]
    cells = next(iter(modules.values()))["cells"]
    places = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), colour(name)))
    if not places:
        print("FAIL no placed cells in", routed)
        return 1

    # Draw one block per tile
    width = (max(x for x, _, _ in places) + 1) * SCALE
    height = (max(y for _, y, _ in places) + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for x, y, rgb in places:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(output, width, height, pixels)
    print(f"wrote {output}: {len(places)} placed cells, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
