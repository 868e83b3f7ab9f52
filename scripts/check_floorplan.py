#!/usr/bin/env python3
"""Holds a placed DEF of dre, dre32 or dre32_150 and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 52.0
# From release 1.3 dre32 is held to a ceiling instead of the band. Its outline is frozen and the
# inferred clock gates took out the enable multiplexers, so its core sits near 50% with nothing
# wrong, and nothing is added to fill it (specification, Power recovery of dre32).
# The speed grade dre32_150 keeps dre32's outline and gets four more points for the sizing and
# buffering of the faster clock (specification, Speed grade dre32_150).
UTILIZATION_CEILING = {"dre32": 54.0, "dre32_150": 56.0}
# The joint holds the tracker and the frame sequencer, which grow with the window count. Placement
# aims at 60%, and the outline scaled evenly put 94% there at 32 windows.
JOINT_DENSITY_LIMIT = 70.0
HALO = 10.0
NOTCH_KEEPOUT = 5.0
CORNER_REACH = 20.0
# Metal3 spacing: the pins on the notch edge stand this far inside it
NOTCH_SETBACK = 0.21
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_pix", "clk_cfg"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


# LEF views

def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        pin_ys = []
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not use or use.group(1) == "SIGNAL":
                for rect in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    pin_ys.append((float(rect[1]) + float(rect[3])) / 2)
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
            "pin_y": sum(pin_ys) / len(pin_ys) if pin_ys else None,
        }


# DEF

def statements(section):
    return [part.strip() for part in section.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("DEF has no UNITS")
    scale = float(units.group(1))
    design["scale"] = scale
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not name:
        raise CheckError("DEF has no DESIGN")
    design["name"] = name.group(1)

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise CheckError(f"DEF has no {name} section")
        return found.group(1)

    components = {}
    for item in statements(section("COMPONENTS")):
        words = item.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        shape = None
        if placed and layers:
            x, y = int(placed.group(2)), int(placed.group(3))
            layer, x1, y1, x2, y2 = layers[0]
            shape = (layer, (x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in item,
            "shape": shape,
            "layers": sorted({layer[0] for layer in layers}),
        }
    design["pins"] = pins

    nets = {}
    for item in statements(section("NETS")):
        name = item.split()[1]
        head = item.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
        nets[name] = {"terms": terms, "layers": routed_layers}
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1))) if special else set()

    # Rows as (x, y, sites, step), and hard placement blockages
    design["rows"] = [(int(x) / scale, int(y) / scale, int(sites), int(step) / scale) for x, y, sites, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    for item in statements(blockages.group(1)) if blockages else []:
        if item.startswith("- PLACEMENT") and "PARTIAL" not in item and "SOFT" not in item:
            for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                design["blockages"].append(tuple(int(value) / scale for value in (x1, y1, x2, y2)))
    return design


# Geometry

def snap_down(value, step):
    return round(int(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    steps = value / step - 1e-6
    return round((int(steps) + (1 if steps > int(steps) else 0)) * step, 3)


def clipped(rect, bounds):
    x1, y1 = max(rect[0], bounds[0]), max(rect[1], bounds[1])
    x2, y2 = min(rect[2], bounds[2]), min(rect[3], bounds[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    total = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(r[0] <= x1 and x2 <= r[2] and r[1] <= y1 and y2 <= r[3] for r in rects):
                total += (x2 - x1) * (y2 - y1)
    return total


def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def read_settings(flow_dir):
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl", "pdn.tcl", "scan_stitch.tcl"):
        path = os.path.join(flow_dir, name)
        if not os.path.exists(path):
            raise CheckError(f"no flow script {path}")
        settings[name] = open(path).read()

    def value(script, variable):
        found = re.search(rf"^set {variable} (\S+)", settings[script], re.M)
        if not found:
            raise CheckError(f"{script} sets no {variable}")
        return found.group(1)

    result = {
        "edge_margin": float(value("floorplan.tcl", "edge_margin")),
        "notch_margin": float(value("floorplan.tcl", "notch_margin")),
        "site_width": float(value("floorplan.tcl", "site_width")),
        "row_height": float(value("floorplan.tcl", "row_height")),
        "halo": float(value("floorplan.tcl", "halo")),
        "routing_layers": value("setup.tcl", "routing_layers"),
    }
    supply_pins = re.search(r"define_pdn_grid -name core .*?-pins (\S+)", settings["pdn.tcl"])
    result["supply_pin_layers"] = supply_pins.group(1) if supply_pins else None
    chains = re.search(r"set chain_clocks \{(.*?)\n\}", settings["scan_stitch.tcl"], re.S)
    if not chains:
        raise CheckError("scan_stitch.tcl sets no chain_clocks")
    order = {}
    for clock, indexes in re.findall(r"(\w+) \{([\d ]+)\}", chains.group(1)):
        for index in indexes.split():
            order[int(index)] = clock
    result["chain_clocks"] = [order.get(index) for index in range(len(order))]
    return result


def joint_areas(design, masters, row_height, joint, box):
    """Standard-cell area and free row area inside the joint rectangle."""
    blockers = [clipped(rect, joint) for rect in design["blockages"]]
    for component in design["components"].values():
        if masters[component["master"]]["class"] == "BLOCK" and component["status"] != "UNPLACED":
            x1, y1, x2, y2 = box(component)
            blockers.append(clipped((x1 - HALO, y1 - HALO, x2 + HALO, y2 + HALO), joint))
    blockers = [rect for rect in blockers if rect]
    free = 0.0
    for x, y, sites, step in design["rows"]:
        piece = clipped((x, y, x + sites * step, y + row_height), joint)
        if piece:
            blocked = [rect for rect in (clipped(blocker, piece) for blocker in blockers) if rect]
            free += (piece[2] - piece[0]) * (piece[3] - piece[1]) - union_area(blocked)
    cells = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["status"] == "UNPLACED" \
                or re.match(r"sg13g2_(fill|decap)_", component["master"]):
            continue
        inside = clipped(box(component), joint)
        if inside:
            cells += (inside[2] - inside[0]) * (inside[3] - inside[1])
    return cells, free


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--report")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0,
                        help="points either side of the target")
    parser.add_argument("--selftest", action="store_true",
                        help="run on bad copies of the DEF, each of which must fail its item")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)

    report = Report()
    try:
        check(args, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.item("run", False, f"the check could not run: {error!r}")
    verdict = "FAIL" if report.failed else "PASS"
    report.lines.append(f"{verdict} floorplan and scan: {report.failed} item(s) failed")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text)
    return 1 if report.failed else 0


def run_check(args, def_file):
    report = Report()
    local = argparse.Namespace(**vars(args))
    local.def_file = def_file
    try:
        check(local, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.item("run", False, f"the check could not run: {error!r}")
    return report


def selftest(args):
    """Each bad copy must fail the named item; the good DEF must pass."""
    import tempfile
    text = open(args.def_file).read()

    def flip_macro(source):
        found = re.search(r"(- \S*u_lb_sobel\S* RM_\S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\w+)", source)
        orient = "N" if found.group(2) != "N" else "FS"
        return source[:found.start(2)] + orient + source[found.end(2):]

    def move_pin(source):
        # A result pin moved from the notch edge to the west edge
        found = re.search(r"(- res_valid \+ NET.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", source, re.S)
        return source[:found.start(2)] + "0" + source[found.end(2):]

    def break_chain(source):
        # The scan input of the first flop found taken off its net
        found = re.search(r"\( (\S+) SCD \)", source)
        return source[:found.start()] + source[found.end():]

    def crowd_joint(source):
        # Cells from outside the joint stacked onto its rows until they cover the 94% of the plan's
        # failing case
        masters = read_masters()
        design = read_def(args.def_file)
        row = read_settings(args.flow_dir)["row_height"]
        die = design["die"]
        joint_x = sorted({x for x, _ in die})[1]
        patch_bottom = min(component["y"] for component in design["components"].values()
                           if "_1P_" in component["master"])
        joint = (0.0, 0.0, joint_x, patch_bottom - HALO)

        def box(component):
            return component_box(component, masters)

        cells, free = joint_areas(design, masters, row, joint, box)
        slots = [(x + offset, y) for x, y, sites, step in design["rows"] if y >= joint[1] and y + row <= joint[3]
                 for offset in range(0, int(min(sites * step, joint[2] - x)) - 20, 20)]
        if not slots:
            raise CheckError("selftest: no whole row in the joint")
        moves = {}
        for name, component in design["components"].items():
            if cells >= 0.94 * free:
                break
            master = masters[component["master"]]
            if master["class"] == "BLOCK" or component["status"] != "PLACED" \
                    or re.match(r"sg13g2_(fill|decap)_", component["master"]) or clipped(box(component), joint):
                continue
            moves[name] = slots[len(moves) % len(slots)]
            cells += master["width"] * master["height"]
        scale = design["scale"]

        def place(found):
            if found.group(2) not in moves:
                return found.group(0)
            x, y = moves[found.group(2)]
            return f"{found.group(1)}{round(x * scale)} {round(y * scale)}{found.group(5)}"

        return re.sub(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )", place, source, flags=re.M)

    def resize_cells(pattern, target):
        # Masters of the matching cells swapped one by one for the given master until the
        # utilization reaches the target, taken from the good DEF's figures
        masters = read_masters()
        found = re.search(r"([\d.]+)% of the L's core \(([\d.]+) mm2\)", good.lines[1])
        if not good.lines[1].startswith("PASS utilization:") or not found:
            raise CheckError("selftest: no utilization figure of the good DEF")
        change = (target(float(found.group(1))) - float(found.group(1))) / 100 * float(found.group(2)) * 1e6

        def area(name):
            return masters[name]["width"] * masters[name]["height"]

        def swap(match):
            nonlocal change
            old = match.group(2)
            new = pattern(old)
            step = area(new) - area(old) if new else 0.0
            if not step or abs(change) < 1e-6 or step * change < 0:
                return match.group(0)
            change -= step
            if change * step < 0:
                change = 0.0
            return match.group(1) + new + match.group(3)

        result = re.sub(r"^(\s*- \S+ )(sg13g2_\w+)( \+ )", swap, source_text(), flags=re.M)
        if change:
            raise CheckError(f"selftest: {change:.0f} um2 of cell area left to change")
        return result

    def largest_size(master):
        family = re.fullmatch(r"(sg13g2_(?:buf|inv))_\d+", master)
        return family and f"{family.group(1)}_16"

    def grow_cells(_source):
        # Buffers and inverters at their largest size until the core is one point above the ceiling
        return resize_cells(largest_size, lambda _utilization: UTILIZATION_CEILING[design_name] + 1)

    # The diode stands in for a smaller cell because the chain trace follows no pin of it, so the
    # copy keeps its chains as they were.
    def logic_gate(master):
        return "sg13g2_antennanp" if re.fullmatch(r"sg13g2_(a|o|nand|nor|xor|xnor|and|or|mux)\w*_\d+", master) else None

    def shrink_cells(_source):
        # Logic gates swapped for diode cells until the core is at 48%, below the band of dre
        return resize_cells(logic_gate, lambda _utilization: 48.0)

    def source_text():
        return text

    design_name = read_def(args.def_file)["name"]
    cases = [("macro orientation", flip_macro, "line buffer orientation"),
             ("result pin on the west edge", move_pin, "result pins"),
             ("chain cut", break_chain, "chains"),
             ("crowded joint", crowd_joint, "joint density")]
    # The ceiling must catch a fuller core, and a core below the old band must pass
    passing = []
    if design_name in UTILIZATION_CEILING:
        cases.append(("cells above the utilization ceiling", grow_cells, "utilization"))
        passing.append(("core below the band of dre", shrink_cells, "utilization"))
    faults = []
    good = run_check(args, args.def_file)
    print(f"{'PASS' if not good.failed else 'FAIL'} selftest good DEF: {good.failed} item(s) failed")
    if good.failed:
        faults.append("the good DEF fails")
    with tempfile.TemporaryDirectory() as folder:
        for label, mutate, item in cases:
            bad = os.path.join(folder, "bad.def")
            try:
                with open(bad, "w") as output:
                    output.write(mutate(text))
            except (CheckError, AttributeError, ValueError) as error:
                print(f"FAIL selftest {label}: no bad copy written: {error!r}")
                faults.append(label)
                continue
            report = run_check(args, bad)
            failed_items = [line for line in report.lines if line.startswith(f"FAIL {item}:")]
            caught = bool(failed_items)
            print(f"{'PASS' if caught else 'FAIL'} selftest {label}: "
                  + (failed_items[0] if caught else f"item '{item}' did not fail"))
            if not caught:
                faults.append(label)
        for label, mutate, item in passing:
            copy = os.path.join(folder, "copy.def")
            try:
                with open(copy, "w") as output:
                    output.write(mutate(text))
            except (CheckError, AttributeError, ValueError) as error:
                print(f"FAIL selftest {label}: no copy written: {error!r}")
                faults.append(label)
                continue
            report = run_check(args, copy)
            lines = [line for line in report.lines if line.startswith(("PASS", "FAIL")) and f" {item}:" in line]
            held = bool(lines) and lines[0].startswith(f"PASS {item}:")
            print(f"{'PASS' if held else 'FAIL'} selftest {label}: " + (lines[0] if lines else f"no item '{item}'"))
            if not held:
                faults.append(label)
    print(f"{'FAIL' if faults else 'PASS'} floorplan selftest: {len(faults)} case(s) wrong")
    return 1 if faults else 0


def read_masters():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = {}
    for path in (os.path.join(platform, "sg13g2_stdcell.lef"),
                 os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
                 os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")):
        read_lef(path, masters)
    return masters


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check(args, report):
    masters = read_masters()
    design = read_def(args.def_file)
    settings = read_settings(args.flow_dir)
    components = design["components"]
    pins = design["pins"]

    # L outline and its core
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError(f"die is not an L: {die}")
    die_width, die_height = xs[2], ys[2]
    joint_x, joint_y = xs[1], ys[1]
    if (die_width, joint_y) not in die or (joint_x, die_height) not in die or (joint_x, joint_y) not in die:
        raise CheckError(f"die's notch is not in the northeast: {die}")
    site, row = settings["site_width"], settings["row_height"]
    edge, notch = settings["edge_margin"], settings["notch_margin"]
    left, bottom = snap_up(edge, site), snap_up(edge, row)
    right, top = snap_down(die_width - edge, site), snap_down(die_height - edge, row)
    core_joint_x, core_joint_y = snap_down(joint_x - notch, site), snap_down(joint_y - notch, row)
    core = [(left, bottom), (right, bottom), (right, core_joint_y), (core_joint_x, core_joint_y),
            (core_joint_x, top), (left, top)]
    core_area = polygon_area(core)

    # Utilization in the L
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF view of {component['master']}")
        if component["status"] == "UNPLACED":
            unplaced.append(name)
        if re.match(r"sg13g2_(fill|decap)_", component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    bounding_area = (right - left) * (top - bottom)
    report.item("placement", not unplaced, f"{len(unplaced)} unplaced instance(s)" + (f", such as {unplaced[0]}" if unplaced else ""))
    ceiling = UTILIZATION_CEILING.get(design["name"])
    figures = f"{utilization:.1f}% of the L's core ({core_area / 1e6:.3f} mm2): cells {cell_area / 1e6:.3f} mm2, " \
              f"macros {macro_area / 1e6:.3f} mm2, "
    bounding = f"({100 * (cell_area + macro_area) / bounding_area:.1f}% over the core's bounding box)"
    if ceiling is None:
        report.item("utilization", abs(utilization - UTILIZATION_TARGET) <= args.utilization_tolerance,
                    figures + f"target {UTILIZATION_TARGET:.0f}% +/- {args.utilization_tolerance:g} " + bounding)
    else:
        report.item("utilization", utilization <= ceiling, figures + f"ceiling {ceiling:g}% " + bounding)

    # Macros
    def box(component):
        return component_box(component, masters)

    macros = {name: component for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"}
    two_port = sorted((name for name in macros if "_2P_" in macros[name]["master"]), key=lambda name: box(macros[name])[1])
    one_port = [name for name in macros if "_1P_" in macros[name]["master"]]
    report.item("macro count", len(two_port) == 4 and len(one_port) == 4,
                f"{len(two_port)} two-port and {len(one_port)} single-port macros")
    grid_faults = [name for name, component in macros.items()
                   if round(component["x"] * design["scale"]) % 5 or round(component["y"] * design["scale"]) % 5]
    report.item("macro grid", not grid_faults, f"{len(grid_faults)} macro(s) off the 0.005 um grid")
    overlaps = []
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box(macros[first]), box(macros[second])
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append((first, second))
    report.item("macro overlap", not overlaps, f"{len(overlaps)} overlapping pair(s)")

    def inside_core(rect):
        x1, y1, x2, y2 = rect
        if x1 < left or y1 < bottom or x2 > right or y2 > top:
            return False
        return not (x2 > core_joint_x and y2 > core_joint_y)

    outside = [name for name in macros if not inside_core(box(macros[name]))]
    report.item("macro in core", not outside, f"{len(outside)} macro(s) outside the L's core" + (f": {outside}" if outside else ""))

    # Pin edges: a macro's pins are on its south edge in R0 (N), and the orientation moves them
    def pin_edge(component):
        master = masters[component["master"]]
        south_in_r0 = master["pin_y"] < master["height"] / 2
        flipped = component["orient"] in ("FS", "S")
        return "south" if south_in_r0 != flipped else "north"

    if len(two_port) == 4:
        lower, upper = two_port[:2], two_port[2:]
        faults = [name for name in lower if pin_edge(macros[name]) != "north"]
        faults += [name for name in upper if pin_edge(macros[name]) != "south"]
        channel = min(box(macros[name])[1] for name in upper) - max(box(macros[name])[3] for name in lower)
        report.item("line buffer orientation", not faults,
                    f"lower pair pins up, upper pair pins down, channel {channel:.0f} um" + (f"; wrong: {faults}" if faults else ""))
        lower_boxes = sorted(box(macros[name]) for name in lower)
        gap = (lower_boxes[0][2], lower_boxes[1][0])
        report.item("line buffer rows", all(abs(box(macros[name])[1] - bottom) < 1 for name in lower)
                    and all(box(macros[name])[3] <= core_joint_y for name in upper) and gap[1] > gap[0],
                    f"lower pair on the south edge, upper pair under the notch, pixel gap {gap[1] - gap[0]:.0f} um")
    else:
        gap = None

    if len(one_port) == 4:
        faults = []
        for bank in ("0", "1"):
            pair = sorted((name for name in one_port if re.search(rf"_b{bank}m[01]", name)), key=lambda name: box(macros[name])[1])
            if len(pair) != 2 or not re.search(r"m0", pair[0]) \
                    or pin_edge(macros[pair[0]]) != "north" or pin_edge(macros[pair[1]]) != "south":
                faults.append(f"bank {bank}")
        west = all(abs(box(macros[name])[0] - left) < 1 for name in one_port)
        report.item("patch store orientation", not faults and west,
                    "each bank a facing pair against the west edge" + (f"; wrong: {faults}" if faults else "")
                    + ("" if west else "; not against the west edge"))
        patch_bottom = min(box(macros[name])[1] for name in one_port)
    else:
        patch_bottom = None

    # Joint density
    # The joint is the west leg under the patch store: x below the inner corner of the die (joint_x)
    # and y below the lowest patch macro less the macro halo. Its free row area is the area of the
    # placement rows inside it, less the macros with their halos and the hard placement blockages.
    # The density is the area of every standard cell but fill and decap cells, each clipped to the
    # joint, over that free row area.
    if patch_bottom is None:
        report.item("joint density", False, "no patch store to bound the joint")
    else:
        joint = (0.0, 0.0, joint_x, patch_bottom - HALO)
        joint_cells, free = joint_areas(design, masters, row, joint, box)
        density = 100 * joint_cells / free if free else float("inf")
        report.item("joint density", density <= JOINT_DENSITY_LIMIT,
                    f"{density:.1f}% of the free row area under the patch store (x < {joint_x:g} um, "
                    f"y < {joint[3]:.2f} um): standard cells {joint_cells:.0f} um2 over {free:.0f} um2 of rows "
                    f"less macro halos and placement blockages, {'limit' if ceiling is None else 'ceiling'} "
                    f"{JOINT_DENSITY_LIMIT:.0f}%")

    # Keep-outs
    halo = settings["halo"]
    macro_boxes = [box(macros[name]) for name in macros]
    in_halo = []
    near_notch = []
    for name, component in components.items():
        if name in macros or component["status"] == "UNPLACED":
            continue
        x1, y1, x2, y2 = box(component)
        for mx1, my1, mx2, my2 in macro_boxes:
            if x1 < mx2 + HALO - 1e-3 and mx1 - HALO + 1e-3 < x2 and y1 < my2 + HALO - 1e-3 and my1 - HALO + 1e-3 < y2:
                in_halo.append(name)
                break
        if (x2 > joint_x - NOTCH_KEEPOUT + 1e-3 and y2 > joint_y - NOTCH_KEEPOUT + 1e-3):
            near_notch.append(name)
    report.item("macro halo", halo >= HALO and not in_halo,
                f"flow halo {halo:g} um, {len(in_halo)} cell(s) within {HALO:g} um of a macro" + (f", such as {in_halo[0]}" if in_halo else ""))
    report.item("notch keep-out", not near_notch,
                f"{len(near_notch)} instance(s) within {NOTCH_KEEPOUT:g} um of the notch edges" + (f", such as {near_notch[0]}" if near_notch else ""))

    # Pin sides
    def side(name):
        shape = pins[name]["shape"]
        if shape is None:
            return None, None
        layer, x1, y1, x2, y2 = shape
        if abs(y1) < 1e-3:
            return "south", (x1 + x2) / 2
        if abs(x1) < 1e-3:
            return "west", (y1 + y2) / 2
        # Notch pins stand up to one Metal3 spacing inside the edge, clear of the corner's rule
        if -NOTCH_SETBACK - 1e-3 <= x2 - joint_x < 1e-3 and y1 >= joint_y:
            return "notch", (y1 + y2) / 2
        return "other", None

    def group(patterns):
        return sorted(name for name in pins if not pins[name]["special"]
                      and any(re.fullmatch(pattern, name) for pattern in patterns))

    pixel = group([r"pix_.*", r"clk_pix", r"rst_pix_n"])
    result = group([r"res_.*", r"clk_core", r"rst_core_n"])
    register = group([r"reg_.*", r"clk_cfg", r"rst_cfg_n"])
    test = group([r"scan_en", r"test_mode", r"scan_in.*", r"scan_out.*"])
    covered = set(pixel + result + register + test)
    stray = [name for name in pins if not pins[name]["special"] and name not in covered]
    report.item("port table", not stray and all((pixel, result, register, test)),
                f"{len(covered)} signal ports in four interfaces" + (f"; not in the table: {stray}" if stray else ""))

    faults = [name for name in pixel if side(name)[0] != "south" or gap is None or not gap[0] < side(name)[1] < gap[1]]
    report.item("pixel pins", not faults, "south edge, in the gap of the lower line buffer pair" + (f"; wrong: {faults[:4]}" if faults else ""))
    faults = [name for name in result if side(name)[0] != "notch"]
    faults += [name for name in ("clk_core", "rst_core_n") if name in pins and side(name)[0] == "notch"
               and side(name)[1] - joint_y > CORNER_REACH]
    report.item("result pins", not faults, f"notch edge, clk_core and rst_core_n within {CORNER_REACH:g} um of the inner corner"
                + (f"; wrong: {faults[:4]}" if faults else ""))
    faults = [name for name in register if side(name)[0] != "west" or (patch_bottom is not None and side(name)[1] >= patch_bottom)]
    report.item("register pins", not faults, "west edge, below the patch store" + (f"; wrong: {faults[:4]}" if faults else ""))
    register_low = min((side(name)[1] for name in register if side(name)[0] == "west"), default=0)
    faults = [name for name in test if side(name)[0] != "west" or side(name)[1] >= register_low]
    report.item("test pins", not faults, "west edge, below the register pins" + (f"; wrong: {faults[:4]}" if faults else ""))

    # Layers
    low, high = settings["routing_layers"].split("-")
    layers_ok = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
    routed = set()
    for net in design["nets"].values():
        routed |= net["layers"]
    pin_layers = {layer for name in pins if not pins[name]["special"] for layer in pins[name]["layers"]}
    high_wires = sorted((routed | pin_layers) - set(SIGNAL_LAYERS))
    report.item("signal layers", layers_ok and not high_wires,
                f"flow routes on {settings['routing_layers']}, wires and pins on {sorted(routed | pin_layers)}")
    supply_pins = {layer for name in pins if pins[name]["special"] for layer in pins[name]["layers"]}
    report.item("supply layers", settings["supply_pin_layers"] == TOP_SUPPLY_LAYER and supply_pins == {TOP_SUPPLY_LAYER}
                and CHIP_LAYER not in design["special_layers"] and TOP_SUPPLY_LAYER in design["special_layers"],
                f"grid pins on {sorted(supply_pins)}, grid layers {sorted(design['special_layers'])}")

    check_chains(design, masters, settings, report)


def check_chains(design, masters, settings, report):
    components = design["components"]
    pins = design["pins"]
    connections = {}
    loads = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["terms"]:
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads.setdefault(net_name, []).append(("PIN", pin))
                continue
            connections.setdefault(instance, {})[pin] = net_name
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                loads.setdefault(net_name, []).append((instance, pin))

    def master_of(instance):
        return components[instance]["master"]

    def clock_of(instance):
        net = connections[instance].get("CLK")
        inversions = 0
        for _ in range(200):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin if inversions % 2 == 0 else f"~{pin}"
            master = master_of(source)
            if re.match(r"sg13g2_(buf|inv)_", master):
                inversions += master.startswith("sg13g2_inv")
                net = connections[source].get("A")
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = connections[source].get("CLK")
            else:
                return None
        return None

    def data_source(instance):
        net = connections[instance].get("D")
        for _ in range(200):
            if net is None or net not in drivers:
                return None
            source, _pin = drivers[net]
            if source == "PIN" or not re.match(r"sg13g2_(buf|inv)_", master_of(source)):
                return source
            net = connections[source].get("A")
        return None

    scan_flops = [name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")]
    plain_flops = [name for name, component in components.items() if re.match(r"sg13g2_df", component["master"])]
    clocks = {name: clock_of(name) for name in scan_flops}

    def first_stage(instance):
        source = data_source(instance)
        if source is None or source == "PIN":
            return False
        if source in clocks:
            if clocks[source] == clocks[instance]:
                return False
        elif not master_of(source).startswith("sg13g2_tie"):
            return False
        q_loads = [load for load in loads.get(connections[instance].get("Q"), []) if load[0] != instance]
        return len(q_loads) == 1 and q_loads[0][1] == "D" and clocks.get(q_loads[0][0]) == clocks[instance]

    expected = settings["chain_clocks"]
    report.item("chain settings", expected == CHAIN_CLOCKS, f"flow chains by clock: {expected}")

    # Scan inputs and outputs behind a net, through repair buffers and inverters
    # A loop of buffers and inverters is walked once, where it would otherwise hold the check forever.
    def reach(net):
        scan_inputs, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SCD":
                    scan_inputs.append(instance)
                elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master_of(instance)):
                    pending.append(connections[instance].get("Y") or connections[instance].get("X"))
        return scan_inputs, ports

    on_chain = set()
    lengths = {}
    faults = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        members = []
        while True:
            scan_inputs, ports = reach(net)
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            if flop in on_chain or flop in members:
                faults.append(f"chain {index} loops at {flop}")
                break
            members.append(flop)
            net = connections[flop].get("Q")
        chain_clocks = {clocks.get(flop) for flop in members}
        if not members:
            faults.append(f"chain {index} is empty")
        elif scan_inputs or ports != [f"scan_out[{index}]"]:
            faults.append(f"chain {index} does not end at scan_out[{index}] alone")
        if members and chain_clocks != {clock}:
            faults.append(f"chain {index} runs on {sorted(map(str, chain_clocks))}, not {clock}")
        if members and first_stage(members[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {members[-1]}")
        on_chain.update(members)
        lengths[index] = len(members)

    report.item("chains", not faults, f"{len(CHAIN_CLOCKS)} chains, lengths {[lengths[index] for index in sorted(lengths)]}"
                + (f"; {'; '.join(faults[:5])}" if faults else ""))
    # Spare flops, whose clock and shift enable a tie cell holds low, take no part in shift
    def tied_low(instance, pin):
        net = connections[instance].get(pin)
        return net in drivers and drivers[net][0] != "PIN" and master_of(drivers[net][0]) == "sg13g2_tielo"

    off_chain = [name for name in scan_flops if name not in on_chain]
    spares = [name for name in off_chain if tied_low(name, "CLK") and tied_low(name, "SCE")]
    off_chain = [name for name in off_chain if name not in spares]
    report.item("full scan", not plain_flops and not off_chain,
                f"{len(scan_flops) - len(spares)} scan flops, {len(off_chain)} off every chain, {len(plain_flops)} plain flops"
                + (f", and {len(spares)} spare flops tied off" if spares else ""))
    spread = []
    for clock in sorted(set(CHAIN_CLOCKS)):
        sizes = [lengths[index] for index, name in enumerate(CHAIN_CLOCKS) if name == clock]
        if max(sizes) - min(sizes) > 2:
            spread.append(f"{clock} {min(sizes)} to {max(sizes)}")
    report.item("chain balance", not spread, "chains of one clock within two flops of each other"
                + (f"; {', '.join(spread)}" if spread else ""))


if __name__ == "__main__":
    sys.exit(main())
