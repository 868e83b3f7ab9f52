#!/usr/bin/env python3
"""Marks the spare clusters and pin diodes of a DEF on its picture at 0.4 pixel per um."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SCALE = 0.4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--convert", default="convert")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        print("mark spares: no UNITS or DIEAREA in the DEF")
        return 1
    scale = float(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(0))]
    height = max(points[1::2]) / scale

    clusters = defaultdict(list)
    diodes = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        spare = re.match(r"spare_c(\d+)_", name)
        if spare:
            clusters[int(spare.group(1))].append((int(x) / scale, int(y) / scale))
        elif name.startswith("pin_diode_"):
            diodes.append((int(x) / scale, int(y) / scale))
    if not clusters or not diodes:
        print("mark spares: the DEF has no spare cells or no pin diodes")
        return 1

    def pixel(x, y):
        return x * SCALE, (height - y) * SCALE

    draw = []
    for members in clusters.values():
        x, y = pixel(sum(m[0] for m in members) / len(members), sum(m[1] for m in members) / len(members))
        radius = 3 + len(members) / 12
        draw += ["-stroke", "red", "-strokewidth", "2", "-fill", "none",
                 "-draw", f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"]
    for x, y in diodes:
        x, y = pixel(x, y)
        draw += ["-stroke", "blue", "-strokewidth", "2", "-fill", "blue",
                 "-draw", f"rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}"]
    subprocess.run([args.convert, args.picture, *draw, "-colors", "16", "-strip", args.out], check=True)
    print(f"marked {len(clusters)} spare clusters and {len(diodes)} pin diodes on {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
