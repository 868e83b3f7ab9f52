#!/usr/bin/env python3
"""Cause of each model arc that an ECO moves: the nets on its path whose delay or load moved, and why."""

import argparse
import os
import re
import sys
from collections import defaultdict

import def_wires

TOLERANCE_PS = 10.0
MODELS = {
    "dre_slow.lib": ("slow", "func"),
    "dre_fast.lib": ("fast", "func"),
    "dre_shift_slow.lib": ("slow", "shift"),
    "dre_shift_fast.lib": ("fast", "shift"),
}


class DiagnosisError(Exception):
    pass


# Extracted wires: each net's total capacitance and its coupling to every other net

def read_spef(path):
    names = {}
    total = {}
    ground = defaultdict(float)
    coupling = defaultdict(lambda: defaultdict(float))
    pin_net = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                total[net] = float(fields[2])
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None if line.startswith("*END") else "res"
            elif section == "conn" and line.startswith("*I"):
                pin_net[line.split()[1]] = net
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground[net] += float(fields[2])
                elif len(fields) == 4:
                    coupling[net][(fields[1], fields[2])] += float(fields[3])
                elif fields:
                    raise DiagnosisError(f"{path}: capacitance line not read: {line.strip()}")
    if not total:
        raise DiagnosisError(f"{path}: no *D_NET")

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        head = node.split(":")[0]
        return names.get(head, head)

    # A coupling line names this net's node and the other net's, in either order
    partners = {}
    for net, pairs in coupling.items():
        merged = defaultdict(float)
        for (first, second), value in pairs.items():
            other = owner(second) if owner(first) == net else owner(first)
            merged[other] += value
        partners[net] = merged
    return total, partners


# Timer reports: the pins of each arc's worst path, with their delay and the net they drive

PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)")
NET_LINE = re.compile(r"^\s+(\S+)\s+\(net\)\s*$")


def read_paths(path):
    arcs = {}
    current = None
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("ARC "):
                current = tuple(line.split()[1:4])
                lines = []
            elif line.startswith("END ARC"):
                arcs[current] = parse_path(lines)
                current = None
            elif current is not None:
                lines.append(line.rstrip("\n"))
    return arcs


def parse_path(lines):
    """Every pin of the launch clock, data and capture clock paths, as
    [section, pin, cell, delay, arrival, capacitance, net]: the net a cell output drives, or the
    one that reaches an input pin."""
    points = []
    slack = None
    section = "launch"
    last_net = None
    for line in lines:
        if "input external delay" in line:
            section = "data"
        if "data arrival time" in line:
            section = "capture"
        net = NET_LINE.match(line)
        if net:
            last_net = net.group(1)
            if points and points[-1][5] is not None:
                points[-1][6] = last_net
            continue
        pin = PIN_LINE.match(line)
        if pin:
            numbers = [float(value) for value in pin.group(1).split()]
            if len(numbers) < 2:
                continue
            capacitance = numbers[0] if len(numbers) == 4 else None
            points.append([section, pin.group(3), pin.group(4), numbers[-2], numbers[-1], capacitance,
                           None if capacitance is not None else last_net])
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if match:
            slack = float(match.group(1))
    return points, slack


# Layout: where a net's neighbour runs beside it

def shapes_of(def_file, tech_lef, wanted):
    layers, vias = def_wires.read_tech(tech_lef)
    text = open(def_file).read()
    scale = def_wires.def_scale(text)
    vias = def_wires.def_vias(text, scale, layers, vias)
    found = defaultdict(list)
    for net, layer, rect, _ in def_wires.wires(def_wires.section(text, "NETS"), scale, layers, vias, False):
        net = net.replace("\\", "")
        if net in wanted:
            found[net].append((layer, rect))
    return found


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def nearest(victim, neighbour):
    """How two nets' shapes meet: the longest parallel run on one layer within 1 um, with its
    spacing, and the count of crossings with the other on an adjacent layer."""
    runs = defaultdict(float)
    spacing = {}
    crossings = 0
    place = None
    for layer_a, a in victim:
        for layer_b, b in neighbour:
            if layer_a not in LAYER_ORDER or layer_b not in LAYER_ORDER:
                continue
            step = abs(LAYER_ORDER.index(layer_a) - LAYER_ORDER.index(layer_b))
            dx = max(b[0] - a[2], a[0] - b[2], 0.0)
            dy = max(b[1] - a[3], a[1] - b[3], 0.0)
            if step == 1 and dx == 0 and dy == 0:
                crossings += 1
                place = place or (0.5 * (max(a[0], b[0]) + min(a[2], b[2])), 0.5 * (max(a[1], b[1]) + min(a[3], b[3])))
            elif step == 0 and (dx == 0) != (dy == 0) and max(dx, dy) <= 1.0:
                run = min(a[3], b[3]) - max(a[1], b[1]) if dx > 0 else min(a[2], b[2]) - max(a[0], b[0])
                if run > 0:
                    runs[layer_a] += run
                    spacing[layer_a] = min(spacing.get(layer_a, 9.9), max(dx, dy))
                    place = (0.5 * (max(a[0], b[0]) + min(a[2], b[2])), 0.5 * (max(a[1], b[1]) + min(a[3], b[3])))
    if not runs and not crossings:
        return None
    if runs:
        layer = max(runs, key=runs.get)
        text = f"{layer} beside"
        return {"layers": text, "distance": spacing[layer], "run": runs[layer], "crossings": crossings, "place": place}
    return {"layers": "crossing only", "distance": 0.0, "run": 0.0, "crossings": crossings, "place": place}


def kind_of(net, inputs, rerouted):
    if re.match(r"spare_.*_low\d+$", net):
        return "tie net"
    if net in inputs:
        return "input net (diode branch)"
    if net in rerouted:
        return "1.0 net rerouted"
    return "1.0 net"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arcs", required=True, help="arcs.tsv of the model compare")
    parser.add_argument("--paths-reference", required=True, nargs=4, metavar="REPORT",
                        help="path reports of 1.0 for slow func, fast func, slow shift, fast shift")
    parser.add_argument("--paths", required=True, nargs=4, metavar="REPORT", help="the ECO's, in the same order")
    parser.add_argument("--paths-retrace", nargs=4, metavar="REPORT",
                        help="1.0's paths through the ECO's endpoints, where the worst path changed")
    parser.add_argument("--retrace-out", help="list of the arcs whose worst path changed, with the ECO's endpoint")
    parser.add_argument("--spef-reference", required=True, nargs=2, metavar="SPEF", help="1.0's slow and fast")
    parser.add_argument("--spef", required=True, nargs=2, metavar="SPEF", help="the ECO's slow and fast")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--inputs", required=True, help="file of the input nets, one a line")
    parser.add_argument("--rerouted", default=None, help="file of the other 1.0 nets whose wires changed")
    parser.add_argument("--threshold", type=float, default=TOLERANCE_PS, help="ps an arc must move to be traced")
    parser.add_argument("--out", required=True, help="table of causes")
    parser.add_argument("--nets-out", required=True, help="every 1.0 net whose extracted capacitance moved")
    args = parser.parse_args()

    try:
        over = []
        with open(args.arcs) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header[:4] != ["model", "arc", "table", "difference_ps"]:
                raise DiagnosisError(f"{args.arcs}: header not read: {header}")
            for line in file:
                model, arc, table, difference, *_ = line.rstrip("\n").split("\t")
                if abs(float(difference)) > args.threshold:
                    words = arc.split()
                    related = words[3] if len(words) > 3 and words[2] == "from" else "-"
                    over.append((model, words[0], words[1], related, table, float(difference)))
        order = ["dre_slow.lib", "dre_fast.lib", "dre_shift_slow.lib", "dre_shift_fast.lib"]
        reference_paths = {model: read_paths(report) for model, report in zip(order, args.paths_reference)}
        new_paths = {model: read_paths(report) for model, report in zip(order, args.paths)}
        retraced = {model: read_paths(report) for model, report in zip(order, args.paths_retrace)} \
            if args.paths_retrace else {}
        spefs = {}
        for corner, reference, new in zip(("slow", "fast"), args.spef_reference, args.spef):
            spefs[corner] = (read_spef(reference), read_spef(new))
        inputs = set(open(args.inputs).read().split())
        rerouted = set(open(args.rerouted).read().split()) if args.rerouted else set()
    except (OSError, DiagnosisError, ValueError) as error:
        print(f"diagnosis: {error}", file=sys.stderr)
        return 1

    # Nets whose load moved, at slow
    (total_ref, partners_ref), (total_new, partners_new) = spefs["slow"]
    with open(args.nets_out, "w") as file:
        file.write(f"# Generated by scripts/eco1_diagnose.py from {args.arcs} and the extracted wires\n")
        file.write("net\tkind\treference_ff\tnew_ff\tdelta_ff\tlargest partner changes\n")
        moved = []
        for net, value in total_ref.items():
            delta = total_new.get(net, 0.0) - value
            if abs(delta) >= 0.0005:
                moved.append((abs(delta), net, value, delta))
        for _, net, value, delta in sorted(moved, reverse=True):
            changes = partner_changes(net, partners_ref, partners_new)[:4]
            file.write(f"{net}\t{kind_of(net, inputs, rerouted)}\t{1000 * value:.2f}\t"
                       f"{1000 * (value + delta):.2f}\t{1000 * delta:+.2f}\t"
                       + ", ".join(f"{partner} {1000 * change:+.2f}" for partner, change in changes) + "\n")

    # Each arc: the stages whose delay moved, and the nets behind them
    rows = []
    retrace = []
    culprits = set()
    for model, pin, kind, related, table, difference in sorted(over, key=lambda item: -abs(item[5])):
        corner = MODELS[model][0]
        (t_ref, p_ref), (t_new, p_new) = spefs[corner]
        key = (pin, kind, related)
        if key not in reference_paths[model] or key not in new_paths[model]:
            rows.append((model, pin, kind, related, difference, None, [], "no path report"))
            continue
        points_ref, slack_ref = reference_paths[model][key]
        points_new, slack_new = new_paths[model][key]
        if [point[:2] for point in points_new] != [point[:2] for point in points_ref]:
            retrace.append((model, pin, kind, related, through_of(kind, points_new)))
            if model in retraced and key in retraced[model] and retraced[model][key][0]:
                points_ref, slack_ref = retraced[model][key]
        if not points_ref or not points_new:
            rows.append((model, pin, kind, related, difference, None, [], "path not parsed"))
            continue
        delay_ref = {(point[0], point[1]): point for point in points_ref}
        stages = []
        for point in points_new:
            before = delay_ref.get((point[0], point[1]))
            if before is None:
                continue
            stages.append((point[3] - before[3], point, before))
        same = [point[:2] for point in points_new] == [point[:2] for point in points_ref]
        stages.sort(key=lambda item: -abs(item[0]))
        nets = []
        for change, point, before in stages[:3]:
            if abs(change) < 0.001:
                continue
            net = point[6] or point[1]
            delta = t_new.get(net, 0.0) - t_ref.get(net, 0.0)
            changes = partner_changes(net, p_ref, p_new)[:3]
            nets.append((f"{point[0]} {point[1]}", point[2], change, net, delta, changes))
            culprits.add(net)
            for partner, _ in changes:
                culprits.add(partner)
        arrival = (slack_ref - slack_new) if slack_ref is not None and slack_new is not None else None
        note = "same path" if same else "path changed, 1.0 retraced" if model in retraced else "path changed"
        rows.append((model, pin, kind, related, difference, arrival, nets, note))

    try:
        shapes = shapes_of(args.def_file, args.tech_lef, culprits)
    except (OSError, def_wires.ParseError) as error:
        print(f"diagnosis: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/eco1_diagnose.py from {args.arcs}, the timer's paths and the extracted wires\n")
        file.write("model\tarc\tmoves_ps\tslack_loss_ps\tpath\tstage pin (cell)\tstage_ps\tnet\tnet_delta_ff\t"
                   "partner\tpartner kind\tpartner_delta_ff\tlayers\tspacing_um\trun_um\tcrossings\tat_um\n")
        for model, pin, kind, related, difference, arrival, nets, note in rows:
            arc = f"{pin} {kind}" + (f" from {related}" if related != "-" else "")
            head = f"{model}\t{arc}\t{difference:+.2f}\t" + (f"{1000 * arrival:+.2f}" if arrival is not None else "-")
            if not nets:
                file.write(f"{head}\t{note}\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\n")
            for stage_pin, cell, change, net, delta, changes in nets:
                for partner, partner_delta in (changes or [("-", 0.0)]):
                    where = nearest(shapes.get(net, []), shapes.get(partner, [])) if partner != "-" else None
                    file.write(f"{head}\t{note}\t{stage_pin} ({cell})\t{1000 * change:+.2f}\t{net}\t"
                               f"{1000 * delta:+.2f}\t{partner}\t{kind_of(partner, inputs, rerouted)}\t"
                               f"{1000 * partner_delta:+.3f}\t"
                               + (f"{where['layers']}\t{where['distance']:.3f}\t{where['run']:.2f}\t{where['crossings']}\t"
                                  f"{where['place'][0]:.1f},{where['place'][1]:.1f}" if where else "-\t-\t-\t-\t-")
                               + "\n")
    if args.retrace_out:
        for model, _, _, _, _ in retrace:
            pass
        with open(args.retrace_out, "w") as file:
            for model, pin, kind, related, through in sorted(set(retrace)):
                file.write(f"{model} {pin} {kind} {related} {through}\n")
    print(f"diagnosis: {len(over)} arcs beyond {args.threshold:g} ps, {len(moved)} nets with moved capacitance; "
          f"table in {args.out}")
    return 0


def through_of(kind, points):
    """The ECO path's endpoint, or for a clock-to-output arc its launching register's output."""
    if kind.endswith("_edge"):
        for index, point in enumerate(points):
            if point[1].endswith("/CLK") and index + 1 < len(points):
                return points[index + 1][1]
        return points[-1][1]
    data = [point for point in points if point[0] == "data"]
    return data[-1][1] if data else points[-1][1]


def partner_changes(net, before, after):
    old = before.get(net, {})
    new = after.get(net, {})
    changes = [(partner, new.get(partner, 0.0) - old.get(partner, 0.0)) for partner in set(old) | set(new)]
    changes = [item for item in changes if abs(item[1]) >= 0.00005]
    return sorted(changes, key=lambda item: -abs(item[1]))


if __name__ == "__main__":
    sys.exit(main())
