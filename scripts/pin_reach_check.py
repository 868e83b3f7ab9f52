#!/usr/bin/env python3
"""Check the pin-reach route of the block's abstract, or make a bad input for it.

  pin_reach_check.py check --tech-lef TECH.lef --cell-lef CELLS.lef --lef dre.lef --def TOP.def
      --drc drc.rpt --report OUT [--no-antenna-repair --log LOG --log-lines LINES
      --antenna-count COUNT --antenna-report ANTENNA.rpt]
  pin_reach_check.py cover --lef dre.lef --pin NAME --out BAD.lef
  pin_reach_check.py strip --def TOP.def --net NAME --out BAD.def
  pin_reach_check.py detach --def TOP.def --net NAME --out BAD.def
  pin_reach_check.py bare --lef dre.lef --out BAD.lef

check passes only when the router's report has no violation and every signal pin of the abstract
is joined by metal to a top port of its own name. With --no-antenna-repair it also passes only
when the router found no antenna violation and added no diode and no jumper, and the antenna check
of the routed top is clean. cover adds an obstruction over one pin, and
strip takes the wires off one net, and detach moves one top port off its wire, so that each can be
seen to fail. bare takes the diode area off every input pin, as on an abstract without pin diodes.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402


def fail(message):
    sys.exit(f"pin_reach_check: {message}")


# Abstract: signal pins and the L outline

def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        if use and use.group(1) != "SIGNAL":
            continue
        shapes = []
        layer = None
        for line in body.split("\n"):
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
            elif re.match(r"\s*(POLYGON|VIA)\b", line):
                fail(f"pin {name} has a shape that the check does not read: {line.strip()}")
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = shapes
    outline = re.search(r"LAYER OVERLAP ;\s*POLYGON ([-\d. ]+);", text)
    if not outline:
        fail(f"no L outline on OVERLAP in {path}")
    values = [float(value) for value in outline.group(1).split()]
    polygon = list(zip(values[0::2], values[1::2]))
    return macro.group(1), pins, polygon


def side_of(shape, polygon):
    x1, y1, x2, y2 = shape
    width = max(x for x, _ in polygon)
    height = max(y for _, y in polygon)
    corners = [(x, y) for x, y in polygon if 0 < x < width and 0 < y < height]
    if y1 == 0:
        return "south"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    if y2 == height:
        return "north"
    if len(corners) == 1 and abs(x2 - corners[0][0]) < 1.0 and y1 > corners[0][1]:
        return "notch"
    fail(f"pin shape {shape} is on no edge of the outline {polygon}")


# Top DEF: the block's place, the top ports and the routed wires

def read_top(path, layers, vias):
    text = open(path).read()
    scale = def_wires.def_scale(text)
    components = {}
    for statement in def_wires.section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if not match:
            fail(f"unparsed component: {statement[:120]}")
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)

    ports = {}
    for statement in def_wires.section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not layer or not place:
            fail(f"top port {name} has no placed shape")
        if place.group(3) != "N" or len(re.findall(r"\+\s+LAYER", statement)) != 1:
            fail(f"top port {name}: only one shape in N orientation is read")
        x, y = int(place.group(1)), int(place.group(2))
        dx1, dy1, dx2, dy2 = (int(value) for value in layer.groups()[1:])
        ports[name] = (layer.group(1), ((x + dx1) / scale, (y + dy1) / scale, (x + dx2) / scale, (y + dy2) / scale))

    nets = {}
    statements = def_wires.section(text, "NETS")
    for statement in statements:
        head = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", statement)
        nets[head.group(1)] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)), [])
    try:
        for net, layer, rect, via in def_wires.wires(statements, scale, layers, def_wires.def_vias(text, scale, layers, vias),
                                                      False):
            nets[net][1].append((layer, rect, via) if via else (layer, rect))
    except def_wires.ParseError as error:
        fail(str(error))
    return components, ports, nets


def antenna_cells(path):
    text = open(path).read()
    return {match.group(1) for match in
            re.finditer(r"^MACRO\s+(\S+)\n(?:(?!^END\s).)*?CLASS\s+CORE\s+ANTENNACELL", text, re.S | re.M)}


# Metal connectivity of one net

def touches(a, b):
    return a[0] <= b[2] + 1e-6 and b[0] <= a[2] + 1e-6 and a[1] <= b[3] + 1e-6 and b[1] <= a[3] + 1e-6


def joined(shapes, start, goal):
    """Whether metal joins start to goal: shapes touch on one layer, or are the layers of one via."""
    everything = shapes + [start, goal]
    reached = {len(everything) - 2}
    frontier = [len(everything) - 2]
    while frontier:
        current = everything[frontier.pop()]
        for other, shape in enumerate(everything):
            if other in reached:
                continue
            same_via = len(shape) > 2 and len(current) > 2 and shape[2] == current[2]
            if same_via or (shape[0] == current[0] and touches(shape[1], current[1])):
                reached.add(other)
                frontier.append(other)
    return len(everything) - 1 in reached


def read_violations(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"no router report: {error}")
    violations = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            violations.append({"type": line.split(":", 1)[1].strip()})
        elif line.strip().startswith("srcs:") and violations:
            violations[-1]["sources"] = line.split(":", 1)[1].split()
        elif line.strip().startswith("bbox") and violations:
            violations[-1]["where"] = line.split("=", 1)[1].strip()
        else:
            fail(f"unparsed line in the router report: {line}")
    return violations


# Antenna repair in the router's log, and the antenna check of the routed top

def read_log_lines(path):
    """Named expressions for the router's antenna lines, with the count that each group gives."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"no list of the router's antenna lines: {error}")
    patterns = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(" ", 2)
        if len(parts) != 3:
            fail(f"unparsed line in {path}: {line}")
        name, fields, expression = parts
        fields = [] if fields == "-" else fields.split(",")
        pattern = re.compile(expression)
        if pattern.groups != len(fields):
            fail(f"{path}: {name} names {len(fields)} counts for {pattern.groups} groups")
        patterns.append((name, fields, pattern))
    if not patterns:
        fail(f"no antenna lines in {path}")
    return patterns


def read_router_log(path, patterns):
    """Every antenna line of the log, by name, as dicts of counts in the order they came."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"no router log: {error}")
    found = {name: [] for name, _, _ in patterns}
    for line in lines:
        if not re.search(r"\b(antennas?|jumpers?|diodes?)\b|\bANT-\d", line, re.I):
            continue
        for name, fields, pattern in patterns:
            match = pattern.match(line.strip())
            if match:
                found[name].append(dict(zip(fields, (int(value) for value in match.groups()))))
                break
        else:
            fail(f"unparsed antenna line in the router log: {line.strip()}")
    return found


def read_antenna_report(path):
    """Ratios of the verbose antenna report as (net, pin, layer, kind, ratio, limit)."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"no antenna report: {error}")
    entries = []
    nets = set()
    net = pin = layer = None
    ratio = None
    kinds = ("Gate area", "Cumulative area", "Side area", "Cumulative side area")
    for line in lines:
        text = line.strip()
        if not text:
            continue
        net_match = re.fullmatch(r"Net: (\S+)", text)
        pin_match = re.fullmatch(r"Pin: +(\S+) \((\S+)\)", text)
        layer_match = re.fullmatch(r"Layer: (\S+)", text)
        ratio_match = re.fullmatch(r"(Partial|Cumulative) area ratio: +([\d.]+)", text)
        limit_match = re.fullmatch(r"Required ratio: +([\d.]+) \((.+)\)", text)
        if net_match:
            net, pin, layer, ratio = net_match.group(1), None, None, None
            nets.add(net)
        elif pin_match and net:
            pin, layer, ratio = pin_match.group(1), None, None
        elif layer_match and pin:
            layer, ratio = layer_match.group(1), None
        elif ratio_match and layer:
            ratio = float(ratio_match.group(2))
        elif limit_match and ratio is not None and limit_match.group(2) in kinds:
            entries.append((net, pin, layer, limit_match.group(2), ratio, float(limit_match.group(1))))
            ratio = None
        else:
            fail(f"unparsed line in the antenna report: {text}")
    if not nets:
        fail(f"the antenna report {path} lists no net")
    return nets, entries


def read_antenna_count(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no antenna count: {error}")
    match = re.fullmatch(r"antenna violations (\d+)\n?", text)
    if not match:
        fail(f"unparsed antenna count in {path}: {text.strip()[:80]}")
    return int(match.group(1))


def antenna_lines(args, macro_pins, instance, diode_count):
    """Report lines and faults of the router's antenna repair and of the top's antenna check."""
    lines = []
    faults = []
    log = read_router_log(args.log, read_log_lines(args.log_lines))
    if not log.get("found"):
        fail("the router log holds no antenna finding, so the repair's count is unknown")
    findings = [entry["violations"] for entry in log["found"]]
    jumpers = sum(entry["jumpers"] for name in ("layer_changes", "bridges") for entry in log.get(name, []))
    jumper_nets = sum(entry["nets"] for name in ("layer_changes", "bridges") for entry in log.get(name, []))
    diodes = sum(entry["diodes"] for name in ("diodes", "bridges") for entry in log.get(name, []))
    after = ", ".join(str(count) for count in findings[1:]) or "no second check"
    lines.append(f"router antenna violations found {findings[0]}, after repair {after}")
    lines.append(f"router antenna repair: {jumpers} jumpers (layer changes) for {jumper_nets} nets, {diodes} diodes")
    if len(findings) > 1 and findings[-1] != 0:
        faults.append(f"router: {findings[-1]} antenna violations left after its repair")

    count = read_antenna_count(args.antenna_count)
    nets, entries = read_antenna_report(args.antenna_report)
    over = [entry for entry in entries if entry[5] > 0 and entry[4] > entry[5]]
    over_nets = {entry[0] for entry in over}
    checks = log.get("check_nets", [])
    if len(checks) != 1 or checks[0]["violations"] != count or len(over_nets) != count:
        fail(f"the antenna counts disagree: check {count}, log "
             f"{[entry['violations'] for entry in checks]}, report {len(over_nets)} nets over a limit")
    cumulative = [entry for entry in entries if entry[3] == "Cumulative area" and entry[5] > 0]
    gated = {entry[1].split("/", 1)[1] for entry in cumulative if entry[1].startswith(instance + "/")}
    unseen = sorted(name for name, direction in macro_pins.items() if direction == "INPUT" and name not in gated)
    if unseen:
        fail(f"the antenna report gives no cumulative limit for input pins {' '.join(unseen[:5])}")
    worst = max(cumulative, key=lambda entry: entry[4] / entry[5])
    limits = sorted({entry[5] for entry in cumulative})
    lines.append(f"antenna check violations {count}, worst cumulative area ratio {worst[4]:.2f} of {worst[5]:.2f} "
                 f"on {worst[1]} {worst[2]}, limits {', '.join(f'{limit:g}' for limit in limits)}")
    if args.no_antenna_repair:
        if findings[0]:
            faults.append(f"router: found {findings[0]} antenna violations on the top's wires")
        if jumpers:
            faults.append(f"router: {jumpers} jumpers for antennas, on {jumper_nets} nets")
        if diodes or diode_count:
            faults.append(f"router: {diodes} diodes for antennas, {diode_count} on the top's nets")
        if count:
            faults.append(f"antenna check: {count} violations, on {' '.join(sorted(over_nets)[:5])}")
    return lines, faults


def check(args):
    try:
        layers, vias = def_wires.read_tech(args.tech_lef)
    except def_wires.ParseError as error:
        fail(str(error))
    diodes = antenna_cells(args.cell_lef)
    if not diodes:
        fail(f"no antenna cell in {args.cell_lef}")
    macro, pins, polygon = read_abstract(args.lef)
    directions = dict(re.findall(r"^  PIN\s+(\S+)\n\s*DIRECTION\s+(\S+)\s*;", open(args.lef).read(), re.M))
    components, ports, nets = read_top(args.def_file, layers, vias)
    blocks = [name for name, (master, *_) in components.items() if master == macro]
    if len(blocks) != 1:
        fail(f"expected one instance of {macro}, found {len(blocks)}")
    instance = blocks[0]
    others = [name for name, (master, *_) in components.items() if name != instance and master not in diodes]
    if others:
        fail(f"the top holds cells other than the block and antenna diodes: {' '.join(others[:5])}")
    _, offset_x, offset_y, orientation = components[instance]
    if orientation != "N":
        fail(f"{instance} is placed {orientation}; the check reads N only")

    faults = []
    lines = []
    diode_count = 0
    sides = {}
    pin_layers = {}
    wire_layers = {}
    for name in sorted(pins):
        if len(pins[name]) != 1:
            fail(f"pin {name} has {len(pins[name])} shapes; the check reads one")
        layer, (x1, y1, x2, y2) = pins[name][0]
        side = side_of((x1, y1, x2, y2), polygon)
        sides[side] = sides.get(side, 0) + 1
        pin_layers.setdefault(side, set()).add(layer)
        block_pin = (layer, (x1 + offset_x, y1 + offset_y, x2 + offset_x, y2 + offset_y))
        owners = [net for net, (terminals, _) in nets.items() if (instance, name) in terminals]
        if len(owners) != 1:
            faults.append(f"{name}: on {len(owners)} nets")
            continue
        terminals, shapes = nets[owners[0]]
        diode_terminals = [terminal for terminal in terminals if terminal[0] in components
                           and components[terminal[0]][0] in diodes]
        diode_count += len(diode_terminals)
        if ("PIN", name) not in terminals or len(terminals) != 2 + len(diode_terminals) or name not in ports:
            faults.append(f"{name}: net {owners[0]} does not join the top port {name} alone")
            continue
        if not shapes:
            faults.append(f"{name}: not routed")
            continue
        if not any(shape[0] == ports[name][0] and touches(shape[1], ports[name][1]) for shape in shapes) \
                or not joined(shapes, ports[name], block_pin):
            faults.append(f"{name}: open between the top port and the block's pin")
            continue
        wire_layers.setdefault(side, set()).update(shape[0] for shape in shapes)
    unreached = len(faults)

    violations = read_violations(args.drc)
    side_of_pin = {name: side_of(pins[name][0][1], polygon) for name in pins}
    hit = {}
    for violation in violations:
        for source in violation.get("sources", []):
            if source.startswith("net:") and source[4:] in side_of_pin:
                hit.setdefault(side_of_pin[source[4:]], set()).add(source[4:])
    for violation in violations:
        faults.append(f"router: {violation['type']} {' '.join(violation.get('sources', []))} "
                      f"at {violation.get('where', '?')}")

    lines.append(f"abstract {args.lef}, top {args.def_file}")
    lines.append(f"block {instance} at ({offset_x:.2f} {offset_y:.2f})")
    for side in sorted(sides):
        lines.append(f"{side:6} {sides[side]:4} pins on {', '.join(sorted(pin_layers[side]))}, "
                     f"wires on {', '.join(sorted(wire_layers.get(side, []))) or 'none'}")
    lines.append(f"signal pins {len(pins)}, joined by metal to their top port {len(pins) - unreached}")
    lines.append(f"antenna diodes put on the top's nets by the router {diode_count}")
    lines.append(f"router violations {len(violations)}, on the nets of "
                 + (", ".join(f"{len(hit[side])} {side}" for side in sorted(hit)) or "no")
                 + " pins")
    if args.log:
        extra_lines, extra_faults = antenna_lines(args, {name: directions.get(name) for name in pins}, instance,
                                                  diode_count)
        lines += extra_lines
        faults += extra_faults
    lines += faults[:200]
    if len(faults) > 200:
        lines.append(f"and {len(faults) - 200} more faults")
    lines.append("PASS" if not faults else f"FAIL: {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 0 if not faults else 1


def cover(args):
    text = open(args.lef).read()
    match = re.search(rf"^  PIN\s+{re.escape(args.pin)}\n(.*?)^  END\s+{re.escape(args.pin)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no pin {args.pin} in {args.lef}")
    layer = re.search(r"LAYER\s+(\S+)\s*;", match.group(1)).group(1)
    x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(1)).groups())
    margin = 1.0
    obstruction = f"  OBS\n    LAYER {layer} ;\n     RECT {x1 - margin:.3f} {y1 - margin:.3f} {x2 + margin:.3f} {y2 + margin:.3f} ;"
    if "\n  OBS" not in text:
        fail(f"no OBS section in {args.lef}")
    with open(args.out, "w") as output:
        output.write(text.replace("  OBS", obstruction, 1))
    print(f"pin_reach_check: {args.pin} covered on {layer} in {args.out}")
    return 0


def strip(args):
    text = open(args.def_file).read()
    nets = text.index("\nNETS ")
    pattern = re.compile(rf"(^\s*-\s+{re.escape(args.net)}\s[^;]*?)\s\+\s+ROUTED\s[^;]*;", re.M)
    match = pattern.search(text, nets)
    if not match:
        fail(f"net {args.net} has no routed wires in {args.def_file}")
    with open(args.out, "w") as output:
        output.write(text[:match.start()] + match.group(1) + " ;" + text[match.end():])
    print(f"pin_reach_check: wires of {args.net} taken off in {args.out}")
    return 0


def detach(args):
    text = open(args.def_file).read()
    pins = text.index("\nPINS ")
    pattern = re.compile(rf"(^\s*-\s+{re.escape(args.net)}\s[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)", re.M)
    match = pattern.search(text, pins)
    if not match:
        fail(f"no placed top port {args.net} in {args.def_file}")
    scale = def_wires.def_scale(text)
    moved = int(match.group(2)) + round(5.0 * scale)
    with open(args.out, "w") as output:
        output.write(text[:match.start(2)] + str(moved) + text[match.end(2):])
    print(f"pin_reach_check: top port {args.net} moved 5 um east, off its wire, in {args.out}")
    return 0


def bare(args):
    text = open(args.lef).read()
    count = 0

    def without_diodes(match):
        nonlocal count
        if not re.search(r"DIRECTION\s+INPUT", match.group(0)):
            return match.group(0)
        body, removed = re.subn(r"^\s*ANTENNADIFFAREA\b[^;]*;\n", "", match.group(0), flags=re.M)
        count += removed > 0
        return body

    text = re.sub(r"^  PIN\s+(\S+)\n.*?^  END\s+\1\s*$", without_diodes, text, flags=re.S | re.M)
    if count == 0:
        fail(f"no input pin with a diode area in {args.lef}")
    with open(args.out, "w") as output:
        output.write(text)
    print(f"pin_reach_check: diode area taken off {count} input pins in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--tech-lef", required=True)
    check_parser.add_argument("--cell-lef", required=True)
    check_parser.add_argument("--lef", required=True)
    check_parser.add_argument("--def", dest="def_file", required=True)
    check_parser.add_argument("--drc", required=True)
    check_parser.add_argument("--report", required=True)
    check_parser.add_argument("--no-antenna-repair", action="store_true",
                              help="fail on any antenna violation, diode or jumper of the router")
    check_parser.add_argument("--log", help="the router's log")
    check_parser.add_argument("--log-lines", help="names and expressions of the router's antenna lines")
    check_parser.add_argument("--antenna-count", help="the antenna check's count of the routed top")
    check_parser.add_argument("--antenna-report", help="the antenna check's verbose report")
    cover_parser = commands.add_parser("cover")
    cover_parser.add_argument("--lef", required=True)
    cover_parser.add_argument("--pin", required=True)
    cover_parser.add_argument("--out", required=True)
    strip_parser = commands.add_parser("strip")
    strip_parser.add_argument("--def", dest="def_file", required=True)
    strip_parser.add_argument("--net", required=True)
    strip_parser.add_argument("--out", required=True)
    detach_parser = commands.add_parser("detach")
    detach_parser.add_argument("--def", dest="def_file", required=True)
    detach_parser.add_argument("--net", required=True)
    detach_parser.add_argument("--out", required=True)
    bare_parser = commands.add_parser("bare")
    bare_parser.add_argument("--lef", required=True)
    bare_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        antenna = (args.log, args.log_lines, args.antenna_count, args.antenna_report)
        if (args.no_antenna_repair or any(antenna)) and not all(antenna):
            parser.error("the antenna check needs --log, --log-lines, --antenna-count and --antenna-report")
    return {"check": check, "cover": cover, "strip": strip, "detach": detach, "bare": bare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
