#!/usr/bin/env python3
"""Every wire and via of the start layout is still in the ECO's, and only the input nets gain metal, each its
diode's branch."""

import argparse
import os
import re
import sys
from collections import defaultdict

import def_wires


class CheckError(Exception):
    pass


def load(path, layers, vias):
    text = open(path).read()
    scale = def_wires.def_scale(text)
    vias = def_wires.def_vias(text, scale, dict(layers), dict(vias))
    shapes = defaultdict(set)
    nets = set()
    for statement in def_wires.section(text, "NETS"):
        nets.add(re.match(r"-\s+(\S+)", statement).group(1))
    for net, layer, rect, _ in def_wires.wires(def_wires.section(text, "NETS"), scale, layers, vias, False):
        shapes[net].add((layer, tuple(round(value * scale) for value in rect)))
    if not nets:
        raise CheckError(f"{path}: no nets")
    return nets, shapes


def covered(rect, pieces):
    """The rectangle lies inside the union of the pieces."""
    inside = [piece for piece in pieces
              if piece[0] < rect[2] and rect[0] < piece[2] and piece[1] < rect[3] and rect[1] < piece[3]]
    xs = sorted({rect[0], rect[2], *(min(max(p[0], rect[0]), rect[2]) for p in inside),
                 *(min(max(p[2], rect[0]), rect[2]) for p in inside)})
    ys = sorted({rect[1], rect[3], *(min(max(p[1], rect[1]), rect[3]) for p in inside),
                 *(min(max(p[3], rect[1]), rect[3]) for p in inside)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in inside):
                return False
    return True


def input_nets(path):
    text = open(path).read()
    nets = set()
    for statement in def_wires.section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match and "DIRECTION INPUT" in statement and re.search(r"USE (SIGNAL|CLOCK)", statement):
            nets.add(match.group(2))
    if not nets:
        raise CheckError(f"{path}: no signal input pins")
    return nets


def compare(start, eco, allowed):
    start_nets, start_shapes = start
    eco_nets, eco_shapes = eco
    lost = {}
    gained = {}
    for net in sorted(start_nets):
        if net not in eco_nets:
            lost[net] = len(start_shapes.get(net, ()))
            continue
        mine = start_shapes.get(net, set())
        theirs = eco_shapes.get(net, set())
        by_layer = defaultdict(list)
        for layer, rect in theirs:
            by_layer[layer].append(rect)
        missing = [shape for shape in mine - theirs if not covered(shape[1], by_layer[shape[0]])]
        if missing:
            lost[net] = len(missing)
        extra = theirs - mine
        if extra:
            gained[net] = extra
    unlisted = sorted(net for net in gained if net not in allowed)
    return lost, gained, unlisted


def check(start_def, eco_def, layers, vias, report_path):
    allowed = input_nets(start_def)
    start = load(start_def, layers, vias)
    eco = load(eco_def, layers, vias)
    lost, gained, unlisted = compare(start, eco, allowed)
    bare = sorted(allowed - set(gained))
    with open(report_path, "w") as report:
        report.write(f"start nets {len(start[0])}, nets that lost metal {len(lost)}, "
                     f"input nets with a branch {len(allowed) - len(bare)} of {len(allowed)}, "
                     f"other nets that gained metal {len(unlisted)}\n")
        for net, count in sorted(lost.items()):
            report.write(f"lost {net} {count} shapes\n")
        for net in unlisted:
            report.write(f"gained {net} {len(gained[net])} shapes\n")
        for net in bare:
            report.write(f"no branch {net}\n")
        for net in sorted(set(gained) - set(unlisted)):
            layers_used = sorted({layer for layer, _ in gained[net]})
            report.write(f"branch {net} {len(gained[net])} shapes on {' '.join(layers_used)}\n")
    faults = [f"{net} lost {count} of its start shapes" for net, count in sorted(lost.items())]
    faults += [f"{net} gained metal and is no input" for net in unlisted]
    faults += [f"{net} has no diode branch" for net in bare]
    return faults


# Bad copies of the ECO's DEF, each of which must fail

def statement_span(text, net):
    start = text.find(f"\n    - {net} ", text.find("\nNETS "))
    if start < 0:
        raise CheckError(f"no net {net} in the DEF")
    end = text.find(";", start)
    return start, end


def without_segment(text, net):
    start, end = statement_span(text, net)
    statement = text[start:end]
    match = re.search(r"\n\s+NEW [^\n]*", statement)
    if not match:
        raise CheckError(f"{net} has one piece of wire only")
    return text[:start] + statement[:match.start()] + statement[match.end():] + text[end:]


def with_segment(text, net, piece):
    start, end = statement_span(text, net)
    return text[:end] + f"\n      NEW {piece}" + text[end:]


def selftest(start_def, eco_def, layers, vias, work):
    text = open(eco_def).read()
    inputs = sorted(input_nets(start_def))
    nets = text[text.index("\nNETS "):]
    other = re.search(r"\n    - (_\d+_) [^;]*?\+ ROUTED (Metal2 \( (\d+) (\d+) \))", nets)
    if not other:
        raise CheckError("no routed net _N_ on Metal2 for the self-test")
    x, y = int(other.group(3)), int(other.group(4))
    cases = [
        ("an input net without one of its start wires", without_segment(text, inputs[0]), "lost"),
        (f"a wire added to {other.group(1)}", with_segment(text, other.group(1), f"Metal2 ( {x} {y} ) ( * {y + 2000} )"),
         "no input"),
        ("the start layout itself, with no branch", open(start_def).read(), "no diode branch"),
    ]
    failures = []
    os.makedirs(work, exist_ok=True)
    for index, (name, copy, wanted) in enumerate(cases):
        path = os.path.join(work, f"case_{index}.def")
        with open(path, "w") as file:
            file.write(copy)
        try:
            faults = check(start_def, path, layers, vias, os.path.join(work, f"case_{index}.rpt"))
        except (CheckError, def_wires.ParseError) as error:
            faults = [str(error)]
        named = [fault for fault in faults if wanted in fault]
        print(f"{name}: {'fails' if named else 'PASSES'}")
        for line in (named or faults)[:2]:
            print(f"  {line}")
        if not named:
            failures.append(name)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list-inputs", metavar="DEF", help="write the DEF's input nets to --out, and nothing else")
    parser.add_argument("--out")
    parser.add_argument("--start", help="routed DEF of the start layout")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the ECO")
    parser.add_argument("--tech-lef")
    parser.add_argument("--report")
    parser.add_argument("--selftest", help="folder for bad copies of the ECO's DEF, each of which must fail")
    args = parser.parse_args()
    if args.list_inputs:
        with open(args.out, "w") as file:
            file.write("".join(f"{net}\n" for net in sorted(input_nets(args.list_inputs))))
        return 0
    if not (args.start and args.def_file and args.tech_lef and args.report):
        parser.error("--start, --def, --tech-lef and --report are needed")

    try:
        layers, vias = def_wires.read_tech(args.tech_lef)
        if args.selftest:
            failures = selftest(args.start, args.def_file, layers, vias, args.selftest)
            if failures:
                print(f"ECO WIRES SELF-TEST FAIL: {', '.join(failures)}")
                return 1
            print("ECO WIRES SELF-TEST PASS: every bad copy fails")
            return 0
        faults = check(args.start, args.def_file, layers, vias, args.report)
    except (OSError, CheckError, def_wires.ParseError) as error:
        print(f"ECO WIRES FAIL: {error}")
        return 1
    print(open(args.report).readline().strip())
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"ECO WIRES FAIL: {len(faults)} faults (every net in {args.report})")
        return 1
    print("ECO WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
