#!/usr/bin/env python3
"""Fit a block's abstract LEF to a rectilinear die.

The abstract is written over the die's bounding box, so its obstructions also cover the notch of
an L-shaped block, where the chip places other logic. This script reads the die polygon from the
block's DEF, cuts every obstruction rectangle to the polygon, and adds the polygon as obstruction
on the OVERLAP layer, which tells the chip's placer the block's real outline. Pins are left as
they are; a pin outside the polygon stops the script.

  lef_outline.py --def BLOCK.def --lef IN.lef --out OUT.lef
"""
import argparse
import re
import sys


def die_polygon(def_text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", def_text, re.S).group(1))
    return [(int(x) / scale, int(y) / scale) for x, y in points]


def rectangles_of(polygon):
    """Split a rectilinear polygon into horizontal slabs."""
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            slabs.append((left, bottom, right, top))
    return slabs


def clip(rect, slabs):
    x1, y1, x2, y2 = rect
    pieces = []
    for sx1, sy1, sx2, sy2 in slabs:
        cx1, cy1, cx2, cy2 = max(x1, sx1), max(y1, sy1), min(x2, sx2), min(y2, sy2)
        if cx2 > cx1 and cy2 > cy1:
            pieces.append((cx1, cy1, cx2, cy2))
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(open(args.def_file).read())
    slabs = rectangles_of(polygon)
    if len(slabs) < 2:
        sys.exit("lef_outline: the die is a rectangle; nothing to cut")
    text = open(args.lef).read()

    start = text.find("  OBS")
    end = text.find("\n  END", start)
    if start < 0 or end < 0:
        sys.exit("lef_outline: no OBS section")
    for match in re.finditer(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", text[:start]):
        rect = tuple(map(float, match.groups()))
        if not clip(rect, slabs) or sum((r[2] - r[0]) * (r[3] - r[1]) for r in clip(rect, slabs)) < \
                (rect[2] - rect[0]) * (rect[3] - rect[1]) - 1e-6:
            sys.exit(f"lef_outline: pin shape {rect} lies outside the die")

    lines = ["  OBS"]
    kept = cut = 0
    for line in text[start:end].split("\n")[1:]:
        rect = re.match(r"(\s*)RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)\s*;", line)
        if not rect:
            lines.append(line)
            continue
        indent = rect.group(1)
        pieces = clip(tuple(map(float, rect.groups()[1:])), slabs)
        cut += len(pieces) != 1 or pieces[0] != tuple(map(float, rect.groups()[1:]))
        for piece in pieces:
            lines.append(f"{indent}RECT {' '.join(number(v) for v in piece)} ;")
            kept += 1
    # A layer whose shapes all lay in the notch is left out
    lines = [line for index, line in enumerate(lines)
             if not (line.strip().startswith("LAYER")
                     and (index + 1 == len(lines) or lines[index + 1].strip().startswith("LAYER")))]
    lines.append("    LAYER OVERLAP ;")
    lines.append("     POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in polygon) + " ;")
    text = text[:start] + "\n".join(lines) + text[end:]
    with open(args.out, "w") as output:
        output.write(text)
    print(f"lef_outline: {kept} obstruction rectangles, {cut} cut to the die polygon {polygon}")


if __name__ == "__main__":
    main()
