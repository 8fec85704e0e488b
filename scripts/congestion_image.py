#!/usr/bin/env python3
"""Congestion picture of a global route"""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_classes import read_macro_sizes  # noqa: E402

WHITE = (255, 255, 255)
BLOCK = (200, 200, 210)
MACRO = (120, 120, 140)
FULL = (255, 170, 0)
OVER = (220, 0, 0)
EDGE = (0, 0, 0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"congestion_image: {path} has no DIEAREA")
    return units, [int(value) / units for value in die.groups()]


def read_macros(path, units, sizes):
    text = open(path).read()
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    boxes = []
    pattern = r"^\s*-\s+\S+\s+(\S+).*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, section, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((master, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def read_congestion(path):
    text = open(path).read()
    entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text)
    if text.strip() and not entries:
        raise SystemExit(f"congestion_image: no entry of {path} could be read")
    return [(int(capacity), int(usage), *map(float, box)) for capacity, usage, *box in entries]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell edges of a congestion report over the macros")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--grow", type=float, default=1.0, help="microns added round each marker")
    args = parser.parse_args()

    units, (x0, y0, x1, y1) = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    macros = read_macros(args.def_file, units, sizes)
    entries = read_congestion(args.report)
    over = sum(1 for capacity, usage, *_ in entries if usage > capacity)
    print(f"congestion_image: {len(macros)} macros, {len(entries)} congested edges, {over} over capacity")

    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def fill(box, color, outline=None):
        left = max(0, int((box[0] - x0) * args.scale))
        right = min(width - 1, int((box[2] - x0) * args.scale))
        top = max(0, int((y1 - box[3]) * args.scale))
        bottom = min(height - 1, int((y1 - box[1]) * args.scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                at = 3 * (row * width + column)
                pixels[at:at + 3] = bytes(outline if outline and edge else color)

    fill((x0, y0, x1, y1), WHITE, EDGE)
    for master, *box in macros:
        fill(box, MACRO if "fakeregfile" in master else BLOCK, EDGE)
    for capacity, usage, *box in sorted(entries, key=lambda entry: entry[1] > entry[0]):
        grown = (box[0] - args.grow, box[1] - args.grow, box[2] + args.grow, box[3] + args.grow)
        fill(grown, OVER if usage > capacity else FULL)
    write_png(args.output, pixels, width, height)
    print(f"congestion_image: wrote {args.output} ({width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
