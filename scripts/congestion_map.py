#!/usr/bin/env python3
"""Congestion map of a global route probe."""

import argparse
import os
import re
import struct
import sys
import zlib

SCALE = 3
COLOURS = [(1.25, (200, 0, 0)), (1.10, (245, 130, 0)), (1.0, (250, 215, 0))]


def read_def(path):
    """Return the die size and the macro boxes of a DEF, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    sizes = {}
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) [NF]+ \+ HALO", text, re.M):
        if master not in sizes:
            with open(os.path.join(os.environ["PLATFORM_DIR"], "lef", master + ".lef")) as lef:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read())
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        width, height = sizes[master]
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def read_report(path):
    """Return (x0, y0, x1, y1, usage over capacity) for each crowded gcell."""
    with open(path) as handle:
        text = handle.read()
    pattern = (r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\n\tbbox = "
               r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    cells = []
    for capacity, usage, x0, y0, x1, y1 in re.findall(pattern, text):
        ratio = int(usage) / max(int(capacity), 1)
        cells.append((float(x0), float(y0), float(x1), float(y1), ratio))
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    cells = read_report(args.report)
    print(f"congestion_map: {len(cells)} crowded gcells, {len(macros)} macros", flush=True)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(box, colour, outline=False):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # draw the macros, then the gcells over capacity, worst last
    for box in macros:
        paint(box, (225, 225, 225))
    for cell in sorted(cells, key=lambda c: c[4]):
        colour = next((c for limit, c in COLOURS if cell[4] >= limit), None)
        if colour:
            paint(cell[:4], colour)
    for box in macros:
        paint(box, (60, 60, 60), outline=True)
    paint((0, 0, die[2], die[3]), (0, 0, 0), outline=True)

    write_png(args.png, pixels, width, height)
    print(f"congestion_map: {args.png}, yellow from 100%, orange from 110%, red from 125% of capacity", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
