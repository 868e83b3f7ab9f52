#!/usr/bin/env python3
"""Row stretches that signal metal of the released layout covers, where a new cell would crowd it."""

import argparse
import re
import sys
from collections import defaultdict

import def_wires


def rows(text, scale):
    found = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        found.append((y, x, x + count * step))
    if not found:
        raise def_wires.ParseError("no ROW statements in the DEF")
    return sorted(set(found))


def segments(statement, scale, layers):
    """Each wire segment of a routed net, between two points of a path, as a rectangle in DEF units."""
    routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement, maxsplit=1)
    if len(routed) < 2:
        return
    for piece in re.split(r"\bNEW\s+", routed[1]):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens or tokens[0] not in layers:
            continue
        half = round(layers[tokens[0]]["width"] * scale / 2)
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                index += 7
                continue
            if tokens[index] != "(":
                index += 1
                continue
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if points:
                x0, y0 = points[-1]
                if y0 == y:
                    yield tokens[0], (min(x0, x) - half, y - half, max(x0, x) + half, y + half)
                else:
                    yield tokens[0], (x - half, min(y0, y) - half, x + half, max(y0, y) + half)
            points.append((x, y))
            index = end + 1


def row_orients(text):
    return {int(match.group(2)): match.group(3) for match in
            re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)", text, re.M)}


# The diode's pin A in the N orientation, from the cell's LEF: a bar, a pad above it and one below.
# A via takes it where its Metal1 (0.21 by 0.29 um) lies on one of them, 5 nm past a side at most,
# since the vias stand on the wire of a track that meets the cell's sites at 0.48 or 0.96 um.
DIODE_SIZE = (1.44, 3.78)
PIN_A = [(0.38, 1.13, 0.63, 2.68), (0.38, 2.08, 0.98, 2.68), (0.405, 0.57, 1.05, 1.16)]
VIA_PAD = (0.105, 0.145)
OVERHANG = 0.005
CLEARANCE = 0.15
RAIL = 0.4
SPACING = 0.21
# Patches for the layers' minimum area (0.144 um2): Metal2 upright 0.21 by 0.8 um, Metal3 across
PATCH_M2 = (0.105, 0.4)
PATCH_M3 = (0.4, 0.105)
KINDS = {"Metal2": "m2", "Metal3": "m3", "Metal4": "m4"}
# Where no diode fits under a Metal3 wire, a Metal2 jog on a track takes its via to a diode in a
# row nearby, up to this far
JOG_UM = 10.0
JOG_KINDS = ("m2j", "m3j", "m3x", "m4j")
# A Metal3 jog shorter than this gets a patch for the minimum area
JOG_PATCH_UM = 0.6


GRID = 5


def on_grid(*values):
    return all(value % GRID == 0 for value in values)


def pin_area(cell_x, y, dbu, row_height):
    """Where other Metal1 would crowd the diode's pin: its side of the cell, the rails left out."""
    return (cell_x + dbu(CLEARANCE), y + dbu(RAIL), cell_x + dbu(DIODE_SIZE[0] - CLEARANCE), y + row_height - dbu(RAIL))


def pin_windows(orientation):
    """Ranges of the via's place in the cell, x and y in um from its origin, for each pad."""
    width, height = DIODE_SIZE
    windows = []
    for x0, y0, x1, y1 in PIN_A:
        if orientation in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        if orientation in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        windows.append((x0 + VIA_PAD[0] - OVERHANG, y0 + VIA_PAD[1], x1 - VIA_PAD[0] + OVERHANG, y1 - VIA_PAD[1]))
    return windows


def diode_places(net, pin, shapes, every, row_list, orients, row_height, scale):
    """Places under the net's own wire where the diode's pin takes a via, or a stack of vias, from it.

    A Metal2 wire takes one Via1. A Metal3 wire takes Via2 and Via1 with a Metal2 patch between, and
    a Metal4 wire Via3, Via2 and Via1 with patches on Metal3 and Metal2."""
    def dbu(value):
        return round(value * scale)

    site = dbu(0.48)
    track_y = dbu(0.42)
    places = []
    for layer, (x0, y0, x1, y1) in shapes:
        kind = KINDS.get(layer)
        upright = x1 - x0 < y1 - y0
        if kind is None or upright != (layer in ("Metal2", "Metal4")):
            continue
        for y, row_x0, row_x1 in row_list:
            if y + row_height < y0 - dbu(1) or y > y1 + dbu(1):
                continue
            for orientation in (("FS", "S") if orients.get(y) == "FS" else ("N", "FN")):
                for wx0, wy0, wx1, wy1 in pin_windows(orientation):
                    bottom, top = y + dbu(wy0), y + dbu(wy1)
                    if upright:
                        via_x = (x0 + x1) // 2
                        low = max(bottom, y0 + dbu(VIA_PAD[1]))
                        high = min(top, y1 - dbu(VIA_PAD[1]))
                        if kind == "m4":
                            # On an upright Metal4 wire the Metal3 patch lies on a track
                            low = -(-low // track_y) * track_y
                        if low > high:
                            continue
                        via_y = low if kind == "m4" else min(max((bottom + top) // 20 * 10, low), high)
                        via_y = -(-via_y // 10) * 10 if kind != "m4" else via_y
                        if via_y > high or not on_grid(via_x):
                            continue
                        first = via_x - dbu(wx1)
                        cells = range(row_x0 + -(-(first - row_x0) // site) * site, via_x - dbu(wx0) + 1, site)
                        options = [(cell_x, via_x) for cell_x in cells]
                    else:
                        via_y = (y0 + y1) // 2
                        if not bottom <= via_y <= top or not on_grid(via_y):
                            continue
                        options = []
                        for cell_x in range(row_x0 + max(0, (x0 - row_x0) // site - 3) * site, x1, site):
                            via_x = cell_x + dbu((wx0 + wx1) / 2) // 10 * 10
                            if x0 + dbu(0.145) <= via_x <= x1 - dbu(0.145):
                                options.append((cell_x, via_x))
                    for cell_x, via_x in options:
                        if cell_x < row_x0 or cell_x + dbu(DIODE_SIZE[0]) > row_x1:
                            continue
                        area = pin_area(cell_x, y, dbu, row_height)
                        patches = []
                        if kind in ("m3", "m4"):
                            patches.append(("Metal2", (via_x - dbu(PATCH_M2[0] + SPACING), via_y - dbu(PATCH_M2[1] + SPACING),
                                                       via_x + dbu(PATCH_M2[0] + SPACING), via_y + dbu(PATCH_M2[1] + SPACING))))
                        if kind == "m4":
                            patches.append(("Metal3", (via_x - dbu(PATCH_M3[0] + SPACING), via_y - dbu(PATCH_M3[1] + SPACING),
                                                       via_x + dbu(PATCH_M3[0] + SPACING), via_y + dbu(PATCH_M3[1] + SPACING))))
                        if blocked_area(area, patches, every, scale):
                            continue
                        distance = abs(via_x - pin[0]) + abs(via_y - pin[1])
                        places.append((kind, distance, net, y, cell_x, orientation, via_x, via_y))
    # Metal2 jogs from Metal3 wires, with the jog's far end as the via's place in the cell
    jog = dbu(JOG_UM)
    for layer, (x0, y0, x1, y1) in shapes:
        if layer != "Metal3" or x1 - x0 <= y1 - y0:
            continue
        wire_y = (y0 + y1) // 2
        if not on_grid(wire_y):
            continue
        for via_x in range(-(-(x0 - jog) // site) * site, x1 + jog + 1, site):
            # Past the wire's end, the wire goes on along its track to the jog
            inside = x0 + dbu(0.145) <= via_x <= x1 - dbu(0.145)
            start_x = via_x if inside else x1 - dbu(0.1) if via_x > x1 else x0 + dbu(0.1)
            if not inside and (abs(via_x - start_x) > jog or not on_grid(start_x)):
                continue
            for y, row_x0, row_x1 in row_list:
                if y + row_height < wire_y - jog or y > wire_y + jog:
                    continue
                for orientation in (("FS", "S") if orients.get(y) == "FS" else ("N", "FN")):
                    for wx0, wy0, wx1, wy1 in pin_windows(orientation):
                        for cell_x in range(via_x - dbu(wx1), via_x - dbu(wx0) + 1):
                            if (cell_x - row_x0) % site == 0:
                                break
                        else:
                            continue
                        if cell_x < row_x0 or cell_x + dbu(DIODE_SIZE[0]) > row_x1:
                            continue
                        end_y = min(max(wire_y, y + dbu(wy0)), y + dbu(wy1))
                        if abs(end_y - wire_y) > jog or (inside and end_y == wire_y):
                            continue
                        low, high = min(end_y, wire_y), max(end_y, wire_y)
                        reach = max(dbu(PATCH_M2[1]) - (high - low) // 2, dbu(VIA_PAD[1]))
                        middle = (low + high) // 20 * 10
                        low, high = min(low - dbu(VIA_PAD[1]), middle - reach), max(high + dbu(VIA_PAD[1]), middle + reach)
                        area = pin_area(cell_x, y, dbu, row_height)
                        patches = [("Metal2", (via_x - dbu(PATCH_M2[0] + SPACING), low - dbu(SPACING),
                                               via_x + dbu(PATCH_M2[0] + SPACING), high + dbu(SPACING)))]
                        if not inside:
                            patches.append(("Metal3", (min(start_x, via_x) - dbu(0.145 + SPACING), wire_y - dbu(0.1 + SPACING),
                                                       max(start_x, via_x) + dbu(0.145 + SPACING), wire_y + dbu(0.1 + SPACING)),
                                            (x0, y0, x1, y1), "touching"))
                        if blocked_area(area, patches, every, scale, net):
                            continue
                        distance = abs(via_x - pin[0]) + abs(wire_y - pin[1])
                        if inside:
                            places.append(("m3j", distance, net, y, cell_x, orientation, via_x, end_y, wire_y))
                        else:
                            places.append(("m3x", distance, net, y, cell_x, orientation, via_x, end_y,
                                           f"{start_x}/{wire_y}"))
    # Metal3 jogs from upright Metal2 or Metal4 wires, along a track that crosses the diode's pin
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in ("Metal2", "Metal4") or x1 - x0 >= y1 - y0:
            continue
        wire_x = (x0 + x1) // 2
        if not on_grid(wire_x):
            continue
        for y, row_x0, row_x1 in row_list:
            if y + row_height < y0 or y > y1:
                continue
            for orientation in (("FS", "S") if orients.get(y) == "FS" else ("N", "FN")):
                for wx0, wy0, wx1, wy1 in pin_windows(orientation):
                    track = -(-max(y + dbu(wy0), y0 + dbu(VIA_PAD[1])) // track_y) * track_y
                    if track > min(y + dbu(wy1), y1 - dbu(VIA_PAD[1])):
                        continue
                    for via_x in range(wire_x - jog, wire_x + jog + 1, site):
                        if via_x == wire_x:
                            continue
                        for cell_x in range(via_x - dbu(wx1), via_x - dbu(wx0) + 1):
                            if (cell_x - row_x0) % site == 0:
                                break
                        else:
                            continue
                        if cell_x < row_x0 or cell_x + dbu(DIODE_SIZE[0]) > row_x1:
                            continue
                        low, high = min(via_x, wire_x), max(via_x, wire_x)
                        if high - low < dbu(JOG_PATCH_UM):
                            middle = (low + high) // 20 * 10
                            low, high = min(low, middle - dbu(PATCH_M3[0])), max(high, middle + dbu(PATCH_M3[0]))
                        area = pin_area(cell_x, y, dbu, row_height)
                        patches = [
                            ("Metal3", (low - dbu(0.145 + SPACING), track - dbu(0.105 + SPACING),
                                        high + dbu(0.145 + SPACING), track + dbu(0.105 + SPACING))),
                            ("Metal2", (via_x - dbu(PATCH_M2[0] + SPACING), track - dbu(PATCH_M2[1] + SPACING),
                                        via_x + dbu(PATCH_M2[0] + SPACING), track + dbu(PATCH_M2[1] + SPACING)))]
                        if layer == "Metal2":
                            # The Via2 on the wire is 10 nm wider than the wire. Metal of the wire's
                            # own net that touches the wire within its width is one shape with it;
                            # another via's wider pad is not.
                            patches.append(("Metal2", (wire_x - dbu(0.105 + SPACING), track - dbu(0.145 + SPACING),
                                                       wire_x + dbu(0.105 + SPACING), track + dbu(0.145 + SPACING)),
                                            (x0, y0, x1, y1)))
                        if blocked_area(area, patches, every, scale, net):
                            continue
                        distance = abs(wire_x - pin[0]) + abs(track - pin[1])
                        # The wire's place goes in the last field, as x for this kind
                        places.append(("m2j" if layer == "Metal2" else "m4j", distance, net, y, cell_x, orientation,
                                       via_x, track, wire_x))
    # A via or a stack straight onto the wire first, Metal2 before Metal3 and Metal4, then the
    # shortest jogs, each nearest the pin first
    # A jog's cost is its length and, for its coupling, the length of other nets' metal on the
    # tracks beside it, which moved the input's pin capacitance more than the jog's own length
    ranked = []
    for place in set(place if len(place) == 9 else place + (place[7],) for place in places):
        kind, distance, net, y, cell_x, orientation, via_x, via_y, wire = place
        if kind in JOG_KINDS:
            if kind == "m3x":
                start_x, wire_y = (int(value) for value in wire.split("/"))
                segments = [("Metal3", (min(start_x, via_x), wire_y, max(start_x, via_x), wire_y)),
                            ("Metal2", (via_x, min(via_y, wire_y), via_x, max(via_y, wire_y)))]
            elif kind == "m3j":
                segments = [("Metal2", (via_x, min(via_y, wire), via_x, max(via_y, wire)))]
            else:
                segments = [("Metal3", (min(via_x, wire), via_y, max(via_x, wire), via_y))]
            length = sum(box[2] - box[0] + box[3] - box[1] for _, box in segments)
            order = (3, length + NEIGHBOUR_WEIGHT * beside(segments, every, net, scale), distance)
        else:
            order = ("m2", "m3", "m4").index(kind), 0, distance
        ranked.append((order, place))
    return [(net, kind, y, cell_x, orientation, via_x, via_y, wire, f"{distance / scale:.1f}")
            for _, (kind, distance, net, y, cell_x, orientation, via_x, via_y, wire) in sorted(ranked)]


BUCKET_UM = 10.0


def buckets(box, scale):
    size = round(BUCKET_UM * scale)
    return [(bx, by) for bx in range(box[0] // size, box[2] // size + 1)
            for by in range(box[1] // size, box[3] // size + 1)]


NEIGHBOUR_WEIGHT = 1.25
BESIDE_UM = 0.62


def beside(segments, every, net, scale):
    """Length of other nets' metal on the tracks either side of a jog's segments."""
    band = round(BESIDE_UM * scale)
    total = 0
    for layer_wanted, (x0, y0, x1, y1) in segments:
        across = x1 - x0 < y1 - y0
        box = (x0 - band, y0, x1 + band, y1) if across else (x0, y0 - band, x1, y1 + band)
        seen = set()
        for key in buckets(box, scale):
            for layer, shape, owner in every.get(key, ()):
                if layer != layer_wanted or owner == net or (shape, owner) in seen:
                    continue
                if shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]:
                    seen.add((shape, owner))
                    total += (min(shape[3], y1) - max(shape[1], y0)) if across else (min(shape[2], x1) - max(shape[0], x0))
    return max(total, 0)


def blocked_area(area, patches, every, scale, net=None):
    """Wire or via metal on Metal1 inside the diode's pin side of the cell, or any metal by a patch.

    Cells' own pins are not in the DEF's wiring. On a wire of its own layer a via adds no metal of
    that layer beyond the wire, so only the patches of a stack need room. A patch may name the
    wire that it stands on, whose own net's metal within the wire's width it joins, or that it
    extends, whose own net's metal touching the wire it joins."""
    for item in [("Metal1", area)] + patches:
        layer_wanted, box = item[:2]
        joined = item[2] if len(item) > 2 else None
        for key in buckets(box, scale):
            for layer, (x0, y0, x1, y1), owner in every.get(key, ()):
                if joined and owner == net and y0 <= joined[3] and y1 >= joined[1] and x0 <= joined[2] \
                        and x1 >= joined[0] and (len(item) > 3 or (x0 >= joined[0] and x1 <= joined[2])):
                    continue
                if layer == layer_wanted and x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                    return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--row-height", type=int, required=True, help="row height in database units")
    parser.add_argument("--layers", default="Metal1", help="comma-separated layers whose shapes keep cells away")
    parser.add_argument("--margin", type=float, default=0.3, help="um added on each side of a shape")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins-out", required=True,
                        help="for each signal input, its nearby rows clear of all metal but its own net's")
    parser.add_argument("--reach", type=float, default=60.0, help="um from an input pin to the rows listed for it")
    parser.add_argument("--diodes-out", help="for each signal input, the places where a diode fits under its own wire")
    args = parser.parse_args()

    try:
        layers, vias = def_wires.read_tech(args.tech_lef)
        text = open(args.def_file).read()
        scale = def_wires.def_scale(text)
        vias = def_wires.def_vias(text, scale, layers, vias)
        row_list = rows(text, scale)
        orients = row_orients(text)
        wanted = set(args.layers.split(","))
        unknown = wanted - set(layers)
        if unknown:
            raise def_wires.ParseError(f"no routing layer {', '.join(sorted(unknown))} in {args.tech_lef}")
        row_starts = sorted(y for y, _, _ in row_list)
        blocked = defaultdict(list)
        shapes = 0
        own = defaultdict(list)
        every = defaultdict(list)
        for net, layer, rect, via in def_wires.wires(def_wires.section(text, "NETS"), scale, layers, vias, False):
            box = tuple(round(value * scale) for value in rect)
            if layer in ("Metal1", "Metal2", "Metal3"):
                for key in buckets(box, scale):
                    every[key].append((layer, box, net))

            if layer not in wanted:
                continue
            shapes += 1
            x0, y0, x1, y1 = (round(value * scale) for value in rect)
            margin = round(args.margin * scale)
            for y in row_starts:
                if y0 - margin < y + args.row_height and y1 + margin > y:
                    blocked[y].append((x0 - margin, x1 + margin, net))
        # The inputs' own wires: segments only, since a branch that starts on a router's patch is
        # joined to it in metal and yet open in extraction, which follows the wire's points
        for statement in def_wires.section(text, "NETS"):
            net = re.match(r"-\s+(\S+)", statement).group(1)
            for layer, box in segments(statement, scale, layers):
                if layer in ("Metal2", "Metal3", "Metal4"):
                    own[net].append((layer, box))

        # Supply metal: the grid's vias from the rails up, which a diode's patch or jog must clear
        for net, layer, rect, via in def_wires.wires(def_wires.section(text, "SPECIALNETS"), scale, layers, vias, True):
            if layer in ("Metal2", "Metal3"):
                box = tuple(round(value * scale) for value in rect)
                for key in buckets(box, scale):
                    every[key].append((layer, box, net))
        inputs = {}
        for statement in def_wires.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match and "DIRECTION INPUT" in statement and "USE SIGNAL" in statement:
                if not place:
                    raise def_wires.ParseError(f"pin {match.group(1)} has no placement")
                inputs[match.group(2)] = (int(place.group(1)), int(place.group(2)))
        if not inputs:
            raise def_wires.ParseError("the DEF has no signal input pins")
    except (OSError, def_wires.ParseError) as error:
        print(f"keep-out: {error}", file=sys.stderr)
        return 1

    def merged(y, own=None):
        result = []
        for low, high, net in sorted(blocked.get(y, [])):
            if net == own:
                continue
            if result and low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high])
        return result

    covered = 0
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco1_keepout.py from {args.def_file}: row y, then merged x0 x1 pairs\n")
        for y in row_starts:
            stretches = merged(y)
            covered += sum(high - low for low, high in stretches)
            out.write(f"{y} " + " ".join(f"{low} {high}" for low, high in stretches) + "\n")
    reach = round(args.reach * scale)
    with open(args.pins_out, "w") as out:
        out.write(f"# Generated by scripts/eco1_keepout.py from {args.def_file}: input net, row y, then merged "
                  "x0 x1 pairs of the metal of other nets\n")
        for net, (_, pin_y) in sorted(inputs.items()):
            for y in row_starts:
                if abs(y + args.row_height / 2 - pin_y) <= reach:
                    out.write(f"{net} {y} " + " ".join(f"{low} {high}" for low, high in merged(y, net)) + "\n")
    if args.diodes_out:
        with open(args.diodes_out, "w") as out:
            out.write(f"# Generated by scripts/eco1_keepout.py from {args.def_file}: input net, kind, row y, cell x, "
                      "orientation, via x and y on the pin, the wire's y (m3j), x (m2j, m4j) or end x/y (m3x), um from the pin; "
                      "best first\n")
            for net, pin in sorted(inputs.items()):
                for place in diode_places(net, pin, own[net], every, row_list, orients, args.row_height, scale):
                    out.write(" ".join(str(value) for value in place) + "\n")
    print(f"keep-out: {shapes} shapes on {args.layers} over {len(row_starts)} rows, "
          f"{covered / scale:.0f} um of row length covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
