#!/usr/bin/env python3
"""Fit a block's abstract LEF to a rectilinear die.

The abstract is written over the die's bounding box, so its obstructions also cover the notch of
an L-shaped block, where the chip places other logic. This script reads the die polygon from the
block's DEF, cuts every obstruction rectangle to the polygon, and adds the polygon as obstruction
on the OVERLAP layer, which tells the chip's placer the block's real outline.

The abstract writer grows shapes until they merge, and it takes the notch for metal, so the gap
between a notch pin and the notch edge comes out closed. Each signal pin therefore gets its lane
back: the pin and the strip between it and the edge it faces, widened by the layer's spacing on
both sides, are cut out of the obstructions on the pin's layer. The routed DEF must show no metal
of another net and no row in a lane, or the script stops. A pin outside the polygon stops it too.

The chip's router reads an input pin's diode area from the abstract. The script stops unless every
signal input pin carries, as its largest ANTENNADIFFAREA, the area of the antenna cells that its
net joins in the DEF (from the cells' LEF), on its own layer or above, and a gate area.

  lef_outline.py --def BLOCK.def --lef IN.lef --tech-lef TECH.lef [--cell-lef CELLS.lef] --out OUT.lef
  lef_outline.py --def BLOCK.def --lef IN.lef --tech-lef TECH.lef [--cell-lef CELLS.lef] --selftest
"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402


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


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def signal_pins(text):
    pins = []
    for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        if use and use.group(1) != "SIGNAL":
            continue
        layer = None
        for line in body.split("\n"):
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                pins.append((name, layer, tuple(float(value) for value in rect_match.groups())))
    return pins


def lane(pin, polygon, tech_layers):
    """The pin and the strip from it to the nearest outline edge that it faces, widened by spacing."""
    name, layer, (x1, y1, x2, y2) = pin
    best = None
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by):
            for distance, low, high in ((ax - x2, x1, ax), (x1 - ax, ax, x2)):
                if distance >= -1e-6 and (best is None or distance < best[0]):
                    best = (distance, "x", low, high)
        elif ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            for distance, low, high in ((ay - y2, y1, ay), (y1 - ay, ay, y2)):
                if distance >= -1e-6 and (best is None or distance < best[0]):
                    best = (distance, "y", low, high)
    if best is None or best[0] > 1.0:
        sys.exit(f"lef_outline: pin {name} stands at no edge of the outline")
    if layer not in tech_layers:
        sys.exit(f"lef_outline: pin {name} is on {layer}, which is no routing layer")
    _, axis, low, high = best
    margin = def_wires.spacing(tech_layers[layer], high - low)
    if axis == "x":
        return (low, y1 - margin, high, y2 + margin)
    return (x1 - margin, low, x2 + margin, high)


class LaneError(Exception):
    pass


def check_lanes(def_text, lanes, tech_layers, tech_vias):
    """Raises LaneError when a lane holds metal of another net or a placement row."""
    scale = def_wires.def_scale(def_text)
    nets = {}
    for statement in def_wires.section(def_text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = match.group(2)
    vias = def_wires.def_vias(def_text, scale, tech_layers, tech_vias)
    # Lanes by layer and 20 um tile, so that each wire is held against the few lanes near it
    tile = 20.0
    tiles = {}
    for lane_entry in lanes:
        _, layer, (x1, y1, x2, y2) = lane_entry
        for column in range(int(x1 // tile), int(x2 // tile) + 1):
            for row in range(int(y1 // tile), int(y2 // tile) + 1):
                tiles.setdefault((layer, column, row), []).append(lane_entry)
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for net, layer, rect, _ in def_wires.wires(def_wires.section(def_text, name), scale, tech_layers, vias,
                                                   special):
            near = set()
            for column in range(int(rect[0] // tile), int(rect[2] // tile) + 1):
                for row in range(int(rect[1] // tile), int(rect[3] // tile) + 1):
                    near.update(tiles.get((layer, column, row), ()))
            for pin, _, box in near:
                if net != nets.get(pin) and overlaps(rect, box):
                    raise LaneError(f"metal of net {net} lies in the lane of pin {pin} on {layer}")
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             def_text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise LaneError("the DEF has too few rows to tell their height")
    height = min(b - a for a, b in zip(heights, heights[1:]))
    for x, y, right in rows:
        for pin, _, box in lanes:
            if overlaps((x, y, right, y + height), box):
                raise LaneError(f"the lane of pin {pin} reaches into the row at ({x} {y})")


def selftest(def_text, lanes, tech_layers, tech_vias):
    """The good DEF must pass, and a copy with a wire of res_data[4] across the lane of res_data[5]."""
    faults = 0
    try:
        check_lanes(def_text, lanes, tech_layers, tech_vias)
        print("PASS lane selftest good DEF")
    except (LaneError, def_wires.ParseError) as error:
        print(f"FAIL lane selftest good DEF: {error}")
        faults += 1

    scale = def_wires.def_scale(def_text)
    x1, y1, x2, y2 = next(box for pin, _, box in lanes if pin == "res_data[5]")
    middle = round((y1 + y2) / 2 * scale)
    wire = f"NEW Metal3 ( {round((x1 - 2.0) * scale)} {middle} ) ( {round((x2 - 0.3) * scale)} * )"
    statement = re.search(r"^    - res_data\[4\] \(.*?(?=;)", def_text[def_text.index("\nNETS "):], re.S | re.M)
    start = def_text.index("\nNETS ") + statement.end()
    bad_text = def_text[:start] + "\n      " + wire + " " + def_text[start:]
    try:
        check_lanes(bad_text, lanes, tech_layers, tech_vias)
        print("FAIL lane selftest foreign wire: not caught")
        faults += 1
    except LaneError as error:
        caught = "res_data[5]" in str(error)
        print(f"{'PASS' if caught else 'FAIL'} lane selftest foreign wire: {error}")
        faults += not caught
    print(f"{'FAIL' if faults else 'PASS'} lane selftest: {faults} case(s) wrong")
    return 1 if faults else 0


# Diode area of the input pins

class DiodeError(Exception):
    pass


def antenna_cells(paths):
    """Diffusion area of each antenna cell, summed over its signal pins."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"CLASS\s+CORE\s+ANTENNACELL", body):
                continue
            areas = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", body)]
            if not areas:
                raise DiodeError(f"antenna cell {name} in {path} gives no ANTENNADIFFAREA")
            cells[name] = sum(areas)
    if not cells:
        raise DiodeError(f"no antenna cell in {' '.join(paths)}")
    return cells


def input_diodes(def_text, cells):
    """Diode area that each top-level input pin's net joins, from the DEF's cells and nets."""
    diodes = {}
    for statement in def_wires.section(def_text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if match and match.group(2) in cells:
            diodes[match.group(1)] = cells[match.group(2)]
    areas = {}
    for statement in def_wires.section(def_text, "NETS"):
        head = re.match(r"-\s+\S+((?:\s+\(\s*\S+\s+\S+\s*\))*)", statement).group(1)
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        pins = [name for owner, name in terminals if owner == "PIN"]
        area = sum(diodes.get(owner, 0.0) for owner, _ in terminals)
        for name in pins:
            areas[name] = area
    return areas


def check_diodes(lef_text, areas, tech_layers):
    """Raises DiodeError where an input pin's diode area in the abstract differs from the DEF's."""
    order = list(tech_layers)
    checked = 0
    for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", lef_text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        if (use and use.group(1) != "SIGNAL") or not direction or direction.group(1) != "INPUT":
            continue
        if name not in areas:
            raise DiodeError(f"input pin {name} is on no net of the DEF")
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;\s*\n\s*RECT", body, re.M).group(1)
        given = [(float(value), diode_layer) for value, diode_layer in
                 re.findall(r"ANTENNADIFFAREA\s+([\d.]+)\s+LAYER\s+(\S+)\s*;", body)]
        if len(given) != len(re.findall(r"ANTENNADIFFAREA", body)):
            raise DiodeError(f"input pin {name} has an ANTENNADIFFAREA without a layer")
        if not re.search(r"ANTENNAGATEAREA\s+[\d.]+", body):
            raise DiodeError(f"input pin {name} has no gate area")
        total = max((value for value, _ in given), default=0.0)
        if abs(total - areas[name]) > 5e-4:
            raise DiodeError(f"input pin {name}: the abstract gives {total:g} um2 of diode area, "
                             f"and its net joins antenna cells of {areas[name]:g} um2 in the DEF")
        for value, diode_layer in given:
            if diode_layer not in order or order.index(diode_layer) < order.index(layer):
                raise DiodeError(f"input pin {name} on {layer} gets its diode area on {diode_layer}")
        checked += 1
    if not checked:
        raise DiodeError("the abstract has no signal input pin")
    return checked


def diode_selftest(lef_text, areas, tech_layers):
    """The good abstract must pass, and copies with one pin's diode area taken off or halved must fail."""
    faults = 0
    try:
        check_diodes(lef_text, areas, tech_layers)
        print("PASS diode selftest good abstract")
    except DiodeError as error:
        print(f"FAIL diode selftest good abstract: {error}")
        faults += 1
    pin = next((match for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", lef_text, re.S | re.M)
                if areas.get(match.group(1), 0) > 0 and "ANTENNADIFFAREA" in match.group(2)), None)
    if pin is None:
        print("FAIL diode selftest: no input pin with an antenna cell to test on")
        return 1
    name, body = pin.groups()
    bad_bodies = {
        "taken off": re.sub(r"^\s*ANTENNADIFFAREA.*\n", "", body, flags=re.M),
        "halved": re.sub(r"ANTENNADIFFAREA\s+([\d.]+)", lambda value: f"ANTENNADIFFAREA {float(value.group(1)) / 2:.6f}",
                         body),
    }
    for case, bad_body in bad_bodies.items():
        bad_text = lef_text[:pin.start(2)] + bad_body + lef_text[pin.end(2):]
        try:
            check_diodes(bad_text, areas, tech_layers)
            print(f"FAIL diode selftest {case} on {name}: not caught")
            faults += 1
        except DiodeError as error:
            caught = name in str(error)
            print(f"{'PASS' if caught else 'FAIL'} diode selftest {case} on {name}: {error}")
            faults += not caught
    return faults


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append",
                        help="LEF of the antenna cells; by default the LEF files beside the technology LEF")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true",
                        help="check the lanes of the DEF and of a bad copy, and write nothing")
    args = parser.parse_args()
    if not args.selftest and not args.out:
        parser.error("--out is needed")

    def_text = open(args.def_file).read()
    polygon = die_polygon(def_text)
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

    try:
        tech_layers, tech_vias = def_wires.read_tech(args.tech_lef)
    except def_wires.ParseError as error:
        sys.exit(f"lef_outline: {error}")
    lanes = [(name, layer, lane((name, layer, rect), polygon, tech_layers))
             for name, layer, rect in signal_pins(text[:start])]
    if not lanes:
        sys.exit("lef_outline: no signal pins")
    cell_lefs = args.cell_lef or sorted(glob.glob(os.path.join(os.path.dirname(args.tech_lef), "*.lef")))
    try:
        areas = input_diodes(def_text, antenna_cells(cell_lefs))
    except (DiodeError, def_wires.ParseError) as error:
        sys.exit(f"lef_outline: {error}")
    if args.selftest:
        faults = selftest(def_text, lanes, tech_layers, tech_vias) + diode_selftest(text, areas, tech_layers)
        print(f"{'FAIL' if faults else 'PASS'} selftest: {faults} case(s) wrong")
        return 1 if faults else 0
    try:
        check_lanes(def_text, lanes, tech_layers, tech_vias)
        inputs = check_diodes(text, areas, tech_layers)
    except (LaneError, DiodeError, def_wires.ParseError) as error:
        sys.exit(f"lef_outline: {error}")
    with_diodes = sum(1 for name, area in areas.items() if area > 0)

    lines = ["  OBS"]
    kept = cut = opened = 0
    layer = None
    for line in text[start:end].split("\n")[1:]:
        layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"(\s*)RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)\s*;", line)
        if not rect:
            lines.append(line)
            continue
        indent = rect.group(1)
        original = tuple(map(float, rect.groups()[1:]))
        pieces = clip(original, slabs)
        cut += len(pieces) != 1 or pieces[0] != original
        clipped = list(pieces)
        for _, lane_layer, box in lanes:
            if lane_layer == layer:
                pieces = [part for piece in pieces for part in subtract(piece, box)]
        opened += pieces != clipped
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
    print(f"lef_outline: {kept} obstruction rectangles, {cut} cut to the die polygon {polygon}, "
          f"{opened} cut back from the lanes of {len(lanes)} signal pins")
    print(f"lef_outline: diode area of {inputs} signal input pins agrees with the DEF, "
          f"{with_diodes} top-level pins on nets with antenna cells")


if __name__ == "__main__":
    sys.exit(main())
