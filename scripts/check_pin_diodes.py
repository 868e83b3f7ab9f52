#!/usr/bin/env python3
"""Each signal input pin has its antenna diode, joined to the pin no higher than any gate is.

A wire that the chip joins to a pin charges the gates behind it only once a layer links them. The
diode protects them if it is linked on the same layer or a lower one, so for each input we find
the lowest layer at which the diode joins the pin and the lowest at which any gate does.
"""

import argparse
import os
import re
import sys

import def_wires

DIODE = "sg13g2_antennanp"


class CheckError(Exception):
    pass


def orient(rect, orientation, width, height):
    """A cell's rectangle in its placed orientation, about the placement point."""
    x1, y1, x2, y2 = rect
    forms = {
        "N": (x1, y1, x2, y2),
        "FS": (x1, height - y2, x2, height - y1),
        "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2),
    }
    if orientation not in forms:
        raise CheckError(f"orientation {orientation} is not read")
    return forms[orientation]


def cell_pins(cell_lef):
    """Every cell's size and the Metal1 rectangles of each of its pins."""
    text = open(cell_lef).read()
    cells = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        if not size:
            raise CheckError(f"{macro.group(1)} has no SIZE in {cell_lef}")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            rects = [tuple(float(value) for value in found)
                     for found in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))]
            pins[pin.group(1)] = (set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))), rects)
        cells[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if DIODE not in cells or cells[DIODE][2].get("A", (None,))[0] != {"Metal1"}:
        raise CheckError(f"no {DIODE} with a Metal1 pin A in {cell_lef}")
    return cells


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def reached(shapes, start):
    """Indexes of the shapes reached from start through touching shapes of one layer or a via."""
    found = {start}
    frontier = [start]
    while frontier:
        index = frontier.pop()
        layer, rect, via = shapes[index]
        for other, (other_layer, other_rect, other_via) in enumerate(shapes):
            if other in found:
                continue
            if (via is not None and via == other_via) or (layer == other_layer and touches(rect, other_rect)):
                found.add(other)
                frontier.append(other)
    return found


def join_layer(order, pin_layer, wire_shapes, pin_rect, targets):
    """Lowest layer, from the pin's own up, at which metal links the pin to any target rectangle."""
    for highest in range(order.index(pin_layer), len(order)):
        shapes = [(pin_layer, pin_rect, None)]
        shapes += [shape for shape in wire_shapes if order.index(shape[0]) <= highest]
        first = len(shapes)
        shapes += [("Metal1", rect, None) for rect in targets]
        if any(index >= first for index in reached(shapes, 0)):
            return highest
    return None


def check(def_file, tech_lef, cell_lef):
    layers, vias = def_wires.read_tech(tech_lef)
    order = [name for name in layers]
    text = open(def_file).read()
    scale = def_wires.def_scale(text)
    vias = def_wires.def_vias(text, scale, layers, vias)
    cells = cell_pins(cell_lef)

    inputs = {}
    for statement in def_wires.section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match or "DIRECTION INPUT" not in statement or "USE SIGNAL" not in statement:
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not shape or not place or place.group(3) != "N":
            raise CheckError(f"pin {match.group(1)}: shape or placement not read")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        values = [int(value) / scale for value in shape.groups()[1:]]
        inputs[match.group(2)] = (match.group(1), shape.group(1),
                                  (x + values[0], y + values[1], x + values[2], y + values[3]))
    if not inputs:
        raise CheckError("the DEF has no signal input pins")

    components = {}
    for statement in def_wires.section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                          match.group(5))

    def pin_rects(instance, pin):
        if instance not in components:
            raise CheckError(f"component {instance} is not placed in the DEF")
        cell, x, y, orientation = components[instance]
        if cell not in cells or pin not in cells[cell][2]:
            raise CheckError(f"cell {cell} of {instance} has no pin {pin} in the cell LEF")
        width, height, pins = cells[cell]
        layers_of_pin, rects = pins[pin]
        if layers_of_pin != {"Metal1"}:
            raise CheckError(f"pin {pin} of {cell} is not on Metal1 alone")
        return [(x + a, y + b, x + c, y + d) for a, b, c, d in (orient(rect, orientation, width, height)
                                                               for rect in rects)]

    results = []
    for statement in def_wires.section(text, "NETS"):
        net = re.match(r"-\s+(\S+)", statement).group(1)
        if net not in inputs:
            continue
        pin, pin_layer, pin_rect = inputs.pop(net)
        head = statement.split("+", 1)[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        diodes = [instance for instance, _ in terminals
                  if instance in components and components[instance][0] == DIODE]
        gates = [(instance, pin_name) for instance, pin_name in terminals
                 if instance != "PIN" and instance not in diodes]
        if not diodes:
            results.append((pin, pin_layer, "-", "-", "-", "no diode on the net"))
            continue
        if not gates:
            results.append((pin, pin_layer, diodes[0], "-", "-", "no gate on the net"))
            continue
        wire_shapes = [(layer, rect, via) for _, layer, rect, via
                       in def_wires.wires([statement], scale, layers, vias, False)]
        diode_layer = join_layer(order, pin_layer, wire_shapes, pin_rect,
                                 [rect for name in diodes for rect in pin_rects(name, "A")])
        gate_layer = None
        for instance, pin_name in gates:
            found = join_layer(order, pin_layer, wire_shapes, pin_rect, pin_rects(instance, pin_name))
            if found is None:
                raise CheckError(f"{instance}/{pin_name} is not joined to pin {pin} at all")
            gate_layer = found if gate_layer is None else min(gate_layer, found)
        if diode_layer is None:
            verdict = "diode not joined"
        elif diode_layer <= gate_layer:
            verdict = "protected"
        else:
            verdict = "gate joined below the diode"
        results.append((pin, pin_layer, ",".join(diodes), order[diode_layer] if diode_layer is not None else "-",
                        order[gate_layer], verdict))
    for net, (pin, pin_layer, _) in inputs.items():
        results.append((pin, pin_layer, "-", "-", "-", "net not in NETS"))
    return results


# Bad copy for the self-test: the diode of one protected input taken off its net
def selftest(args):
    results = check(args.def_file, args.tech_lef, args.cell_lef)
    protected = sorted(row for row in results if row[5] == "protected")
    if not protected:
        raise CheckError("self-test needs an input whose diode protects it")
    pin, _, diodes = protected[0][:3]
    text = open(args.def_file).read()
    cut = 0
    for diode in diodes.split(","):
        text, count = re.subn(rf"\(\s*{re.escape(diode)}\s+A\s*\)", "", text)
        cut += count
    if cut != len(diodes.split(",")):
        raise CheckError(f"self-test: the diodes of {pin} are not each on one net")
    os.makedirs(args.selftest, exist_ok=True)
    bad = os.path.join(args.selftest, "diode_off.def")
    with open(bad, "w") as out:
        out.write(text)
    verdicts = {row[0]: row[5] for row in check(bad, args.tech_lef, args.cell_lef)}
    caught = verdicts.get(pin) == "no diode on the net"
    print(f"{'PASS' if caught else 'FAIL'} selftest pin diodes: {diodes} taken off the net of {pin}, "
          f"which the check finds {verdicts.get(pin, 'missing')}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="WORK", help="check a copy with one protected input's diode taken off")
    args = parser.parse_args()
    if not args.selftest and not args.report:
        parser.error("--report is needed unless --selftest is given")
    try:
        if args.selftest:
            return selftest(args)
        results = check(args.def_file, args.tech_lef, args.cell_lef)
    except (OSError, CheckError, def_wires.ParseError) as error:
        print(f"FAIL pin diodes: {error}")
        return 1
    failures = [row for row in results if row[5] != "protected"]
    with open(args.report, "w") as report:
        report.write(f"{'pin':16} {'layer':7} {'diode':28} {'diode on':9} {'gate on':9} result\n")
        for row in sorted(results):
            report.write(f"{row[0]:16} {row[1]:7} {row[2]:28} {row[3]:9} {row[4]:9} {row[5]}\n")
        report.write(f"signal inputs {len(results)}, diode joined no higher than any gate "
                     f"{len(results) - len(failures)}\n")
        report.write("FAIL\n" if failures else "PASS\n")
    for row in failures:
        print(f"{row[0]}: {row[5]}")
    print(f"signal inputs {len(results)}, protected {len(results) - len(failures)}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
