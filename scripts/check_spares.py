#!/usr/bin/env python3
"""Spare cells of a layout: share, reach from every flop, kinds, ties and open outputs."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_c(\d+)_k(\d+)_(\w+)$")
KINDS = {"inv": "sg13g2_inv_", "nand2": "sg13g2_nand2_", "nor2": "sg13g2_nor2_", "and2": "sg13g2_and2_",
         "or2": "sg13g2_or2_", "xor2": "sg13g2_xor2_", "mux2": "sg13g2_mux2_", "flop": "sg13g2_sdfrbpq_"}
FLOP = re.compile(r"sg13g2_s?df\w*")
TIE = "sg13g2_tielo"
DIODE = "sg13g2_antennanp"
DIODE_PREFIX = "pin_diode_"
LIST_TOLERANCE_UM = 0.005
FANOUT_LIMIT = 8
SHARE_RANGE = (1.0, 2.0)
REACH_UM = 250.0


class CheckError(Exception):
    pass


def read_cells(paths):
    text = "\n".join(open(path).read() for path in paths)
    cells = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"^\s*CLASS\s+([A-Z_ ]+?)\s*;", macro.group(2), re.M)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if not direction:
                raise CheckError(f"pin {pin.group(1)} of {macro.group(1)} has no DIRECTION")
            pins[pin.group(1)] = direction.group(1)
        if not kind or not size:
            raise CheckError(f"{macro.group(1)} has no CLASS or SIZE")
        cells[macro.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)), pins)
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"no UNITS in {path}")
    scale = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if not place:
            raise CheckError(f"component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    terminals = {}
    nets = {}
    for statement in section(text, "NETS"):
        net = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[net] = pins
        for instance, pin in pins:
            terminals[(instance, pin)] = net
    return components, nets, terminals


def standard_cells(components, cells):
    count = 0
    for name, (cell, _, _) in components.items():
        if cell not in cells:
            raise CheckError(f"cell {cell} of {name} is not in the cell LEF")
        if cells[cell][0] == "CORE" and not SPARE.match(name):
            count += 1
    return count


def read_list(path, columns):
    """Instance, cell and lower-left corner of each row of a hand-off list."""
    rows = {}
    lines = open(path).read().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            name = fields[columns["instance"]]
            rows[name] = (fields[columns["cell"]] if "cell" in columns else DIODE,
                          float(fields[columns["x"]]), float(fields[columns["y"]]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}, line {number}: unparsed line: {line}")
    return rows


def check_lists(lists, components):
    """The hand-off lists name every spare and pin diode of the DEF, each where the DEF places it."""
    spare_path, diode_path = lists
    listed = read_list(spare_path, {"instance": 1, "cell": 2, "x": 3, "y": 4})
    listed.update(read_list(diode_path, {"instance": 1, "x": 2, "y": 3}))
    placed = {name for name in components if SPARE.match(name) or name.startswith(DIODE_PREFIX)}
    faults = [f"{name} is not in the lists" for name in sorted(placed - set(listed))]
    moved = []
    for name, (cell, x, y) in sorted(listed.items()):
        if name not in components:
            faults.append(f"listed {name} is not in the DEF")
            continue
        placed_cell, placed_x, placed_y = components[name]
        if placed_cell != cell:
            faults.append(f"listed {name} is a {cell}, the DEF's a {placed_cell}")
        elif abs(placed_x - x) > LIST_TOLERANCE_UM or abs(placed_y - y) > LIST_TOLERANCE_UM:
            moved.append(name)
            faults.append(f"listed {name} at ({x:.2f} {y:.2f}), placed at ({placed_x:.2f} {placed_y:.2f})")
    line = (f"lists {len(listed)} instances, {len(moved)} of them not where the DEF places them, "
            f"{len(placed - set(listed))} of the DEF's spares and pin diodes missing")
    return line, faults


def check(def_file, reference_def, cell_lef, report, lists=None):
    cells = read_cells(cell_lef)
    components, nets, terminals = read_def(def_file)
    # Spares designed in from the first layout count against the layout's own other cells, and
    # spares of an ECO against the layout that the ECO started from.
    reference = standard_cells(read_def(reference_def)[0] if reference_def else components, cells)
    faults = []

    clusters = defaultdict(list)
    spares = 0
    ties = 0
    for name, (cell, x, y) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        _, width, height, _ = cells[cell]
        clusters[int(match.group(1))].append((name, match.group(3), cell, x + width / 2, y + height / 2))
        if match.group(3).startswith("tie"):
            ties += 1
            if cell != TIE:
                faults.append(f"{name}: a tie of cell {cell}")
        else:
            spares += 1
    if not clusters:
        raise CheckError("the DEF has no spare cells")
    share = 100.0 * spares / reference
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        faults.append(f"spares are {share:.2f}% of the standard cells, outside {SHARE_RANGE[0]}% to {SHARE_RANGE[1]}%")

    # Kinds, ties and outputs
    for number, members in sorted(clusters.items()):
        kinds = {re.sub(r"^inv\d+$", "inv", kind) for _, kind, _, _, _ in members}
        for kind, prefix in KINDS.items():
            if kind not in kinds:
                faults.append(f"cluster c{number} has no {kind}")
        for name, kind, cell, _, _ in members:
            if kind.startswith("tie"):
                continue
            kind_base = re.sub(r"^inv\d+$", "inv", kind)
            if kind_base not in KINDS or not cell.startswith(KINDS[kind_base]):
                faults.append(f"{name}: cell {cell} is not a {kind_base}")
            for pin, direction in cells[cell][3].items():
                net = terminals.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None:
                        faults.append(f"{name}/{pin} drives net {net}")
                    continue
                if net is None:
                    faults.append(f"{name}/{pin} is not tied")
                    continue
                drivers = [instance for instance, driver_pin in nets[net]
                           if instance in components and components[instance][0] == TIE and driver_pin == "L_LO"]
                if len(drivers) != 1:
                    faults.append(f"{name}/{pin} is on net {net}, which no tie cell drives")
    for net, pins in nets.items():
        if any(instance in components and components[instance][0] == TIE for instance, _ in pins):
            loads = len(pins) - 1
            if loads > FANOUT_LIMIT:
                faults.append(f"tie net {net} has {loads} loads, above {FANOUT_LIMIT}")

    # Reach from every flop
    centres = []
    for number, members in sorted(clusters.items()):
        centres.append((number, sum(m[3] for m in members) / len(members), sum(m[4] for m in members) / len(members)))
    worst = (0.0, None, None)
    flops = 0
    for name, (cell, x, y) in components.items():
        if SPARE.match(name) or not FLOP.fullmatch(cell):
            continue
        flops += 1
        _, width, height, _ = cells[cell]
        cx, cy = x + width / 2, y + height / 2
        distance, number = min((abs(cx - px) + abs(cy - py), number) for number, px, py in centres)
        if distance > worst[0]:
            worst = (distance, name, number)
        if distance > REACH_UM:
            faults.append(f"flop {name} is {distance:.1f} um from the nearest cluster c{number}")
    if flops == 0:
        raise CheckError("the DEF has no flops")

    lines = [
        f"standard cells of the reference {reference}" if reference_def
        else f"standard cells other than spares {reference}",
        f"spare cells {spares} ({share:.2f}%), tie cells {ties}, clusters {len(clusters)}",
        f"flops {flops}, farthest from a cluster {worst[0]:.1f} um ({worst[1]}, cluster c{worst[2]}), limit {REACH_UM:.0f} um",
    ]
    if lists:
        line, list_faults = check_lists(lists, components)
        lines.append(line)
        faults += list_faults
    lines += faults[:40]
    if len(faults) > 40:
        lines.append(f"... {len(faults) - 40} faults more")
    lines.append("FAIL" if faults else "PASS")
    if report:
        with open(report, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not faults


def selftest(def_file, reference_def, cell_lef, work, lists=None):
    """Bad copies of the DEF, each of which must fail: one cluster left alone, an output tied to a net,
    and with the lists, one spare moved by a site from its listed place."""
    import os
    os.makedirs(work, exist_ok=True)
    text = open(def_file).read()
    passed = True
    print("selftest: good DEF")
    if not check(def_file, reference_def, cell_lef, None):
        print("FAIL selftest: the good DEF fails")
        passed = False

    lone = re.sub(r"^\s*- spare_c(?!0_)\d+_\S+ [^;]*;\n", "", text, flags=re.M)
    lone = re.sub(r"\( spare_c(?!0_)\d+_\S+ \S+ \)", "", lone)
    cases = {"one cluster": lone}
    start = re.search(r"^NETS \d+ ;", text, re.M)
    match = re.compile(r"^(\s*- (\S+) \( PIN \S+ \))", re.M).search(text, start.end()) if start else None
    spare = re.search(r"^\s*- (spare_c\d+_k\d+_nand2) ", text, re.M)
    if not match or not spare:
        raise CheckError("selftest: no net or nand2 spare to rewire")
    cases["output on a net"] = (text[:match.end()] + f" ( {spare.group(1)} Y )" + text[match.end():])
    for label, bad in cases.items():
        path = os.path.join(work, label.replace(" ", "_") + ".def")
        with open(path, "w") as out:
            out.write(bad)
        print(f"selftest: {label}")
        if check(path, reference_def, cell_lef, None):
            print(f"FAIL selftest {label}: the bad DEF passes")
            passed = False
        else:
            print(f"PASS selftest {label}: failed as it must")
    if lists:
        passed = list_selftest(def_file, reference_def, cell_lef, work, lists, spare.group(1), text) and passed
    return passed


def list_selftest(def_file, reference_def, cell_lef, work, lists, spare, text):
    """Lists rewritten at the good DEF's places must pass, and fail once one spare moves by a site."""
    import os
    components = read_def(def_file)[0]
    good = [os.path.join(work, "spares.txt"), os.path.join(work, "diodes.txt")]
    for source, target, columns in ((lists[0], good[0], (3, 4)), (lists[1], good[1], (2, 3))):
        lines = open(source).read().splitlines()
        with open(target, "w") as out:
            out.write(lines[0] + "\n")
            for line in lines[1:]:
                fields = line.split()
                if fields and fields[1] in components:
                    fields[columns[0]], fields[columns[1]] = (f"{value:.2f}" for value in components[fields[1]][1:])
                out.write(" ".join(fields) + "\n")
    print("selftest: lists at the good DEF's places")
    passed = check(def_file, reference_def, cell_lef, None, good)
    print(f"{'PASS' if passed else 'FAIL'} selftest lists at the good DEF's places")
    placed = re.search(rf"^(\s*- {re.escape(spare)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)", text, re.M)
    if not placed:
        raise CheckError(f"selftest: {spare} is not placed")
    path = os.path.join(work, "spare_moved.def")
    with open(path, "w") as out:
        out.write(text[:placed.start(2)] + str(int(placed.group(2)) + 480) + text[placed.end(2):])
    print("selftest: spare moved off its listed place")
    if check(path, reference_def, cell_lef, None, good):
        print("FAIL selftest spare moved off its listed place: the bad DEF passes")
        return False
    print("PASS selftest spare moved off its listed place: failed as it must")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference-def", help="layout before the ECO, whose standard cells the share counts "
                        "(default: the layout's own cells other than the spares)")
    parser.add_argument("--cell-lef", required=True, nargs="+", help="the cell LEF, then the macros' LEFs")
    parser.add_argument("--lists", nargs=2, metavar=("SPARES", "DIODES"),
                        help="hand-off lists of the spares and the pin diodes, held to the DEF")
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="WORK")
    args = parser.parse_args()
    try:
        if args.selftest:
            return 0 if selftest(args.def_file, args.reference_def, args.cell_lef, args.selftest, args.lists) else 1
        return 0 if check(args.def_file, args.reference_def, args.cell_lef, args.report, args.lists) else 1
    except (OSError, CheckError) as error:
        print(f"FAIL spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
