#!/usr/bin/env python3
"""Feed points of the block's supply for the IR check, from the assumed chip grid.

The chip's TopMetal2 grid is assumed to cross the block east to west every PITCH um, with
alternating nets: VDD stripes at y = PITCH, 3 PITCH, 5 PITCH ... and VSS stripes at y = 2 PITCH,
4 PITCH ... (2 PITCH per net). The block is fed wherever a stripe crosses one of its TopMetal1
straps of the same net, at least END_CLEARANCE um from the strap's end. The straps are read
from the SPECIALNETS of a DEF.

  power_sources.py --def DEF                 prints the sources lines for the sign-off [power] table
  power_sources.py --def DEF --check TOML    fails unless TOML's sources equal those lines
"""
import argparse
import re
import sys

PITCH = 100.0
END_CLEARANCE = 5.0
NETS = ("VDD", "VSS")


def straps(def_text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        raise SystemExit("power_sources: DEF has no SPECIALNETS")
    found = {net: [] for net in NETS}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or head.group(1) not in NETS:
            continue
        for x1, y1, x2, y2 in re.findall(
                r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue  # only north-south straps take the east-west chip stripes
            found[head.group(1)].append((int(x1) / scale, min(int(y1), int(y2)) / scale,
                                         max(int(y1), int(y2)) / scale))
    for net in NETS:
        if not found[net]:
            raise SystemExit(f"power_sources: no TopMetal1 straps of {net} in the DEF")
    return found


def sources(found, height):
    result = {}
    for index, net in enumerate(NETS):
        points = []
        y = PITCH * (index + 1)
        while y < height:
            for x, bottom, top in sorted(found[net]):
                if bottom + END_CLEARANCE <= y <= top - END_CLEARANCE:
                    points.append(("TopMetal1", round(x, 3), round(y, 3)))
            y += 2 * PITCH
        if not points:
            raise SystemExit(f"power_sources: no feed point for {net}")
        result[net] = points
    return result


def toml_lines(result):
    lines = []
    for net, points in result.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 4])
            lines.append(f"  {row},")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--check", metavar="TOML")
    args = parser.parse_args()
    text = open(args.def_file).read()
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = max(die[1::2]) / scale
    result = sources(straps(text), height)
    lines = toml_lines(result)
    if not args.check:
        print("\n".join(lines))
        return 0
    import tomllib
    with open(args.check, "rb") as handle:
        config = tomllib.load(handle)
    listed = config.get("power", {}).get("sources", {})
    faults = []
    for net, points in result.items():
        have = [tuple(point) for point in listed.get(net, [])]
        want = [tuple(point) for point in points]
        if have != want:
            faults.append(f"{net}: {len(have)} listed, {len(want)} from the DEF"
                          + (f", first difference at {next((w for h, w in zip(have, want) if h != w), None)}"
                             if len(have) == len(want) else ""))
    for line in faults:
        print(f"FAIL power sources {line}")
    print(f"{'FAIL' if faults else 'PASS'} power sources: {sum(map(len, result.values()))} feed points "
          f"at the crossings of a {PITCH:g} um chip TopMetal2 grid with the block's TopMetal1 straps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
