#!/usr/bin/env python3
"""Map of the global router's congested cells over the outline and macros, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

MACRO_SIZES = {}
COLOURS = {
    "outside": (255, 255, 255),
    "core": (225, 225, 225),
    "macro": (110, 110, 110),
    1: (250, 210, 60),
    2: (245, 130, 30),
    3: (210, 30, 30),
}


def read_def(path, lef_paths):
    for lef in lef_paths:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            MACRO_SIZES[name] = (float(width), float(height))
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [tuple(int(v) / units for v in point) for point in
           re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?);", text).group(1))]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if master in MACRO_SIZES:
            width, height = MACRO_SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def read_congestion(path):
    cells = []
    text = open(path).read()
    for value, x0, y0, x1, y1 in re.findall(
            r"(?:congestion|overflow):(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        cells.append((int(value), float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not cells:
        raise SystemExit(f"{path}: no congested cell could be read")
    return cells


def inside(polygon, x, y):
    hit = False
    for index in range(len(polygon)):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            hit = not hit
    return hit


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_path, args.lef)
    cells = read_congestion(args.congestion)
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    width = int(die_width / args.scale) + 1
    height = int(die_height / args.scale) + 1
    grid = [[COLOURS["outside"]] * width for _ in range(height)]
    for row in range(height):
        y = (height - 1 - row + 0.5) * args.scale
        for column in range(width):
            if inside(die, (column + 0.5) * args.scale, y):
                grid[row][column] = COLOURS["core"]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, height - 1 - int(y1 / args.scale)), min(height, height - int(y0 / args.scale))):
            for column in range(max(0, int(x0 / args.scale)), min(width, int(x1 / args.scale) + 1)):
                grid[row][column] = colour

    for box in macros:
        paint(*box, COLOURS["macro"])
    counts = {}
    for value, x0, y0, x1, y1 in sorted(cells):
        level = min(value, 3)
        counts[level] = counts.get(level, 0) + 1
        paint(x0, y0, x1, y1, COLOURS[level])
    write_png(args.out, width, height, [[channel for pixel in row for channel in pixel] for row in grid])
    summary = ", ".join(f"{counts.get(level, 0)} at {level}{'+' if level == 3 else ''}" for level in (1, 2, 3))
    print(f"congestion map {args.out}: {len(cells)} congested cells ({summary}), {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
