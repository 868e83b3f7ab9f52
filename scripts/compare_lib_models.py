#!/usr/bin/env python3
"""Compares every port arc of the block's timing models with those of a reference set of models."""

import argparse
import bisect
import os
import re
import shutil
import sys

MODELS = ["dre_slow.lib", "dre_fast.lib", "dre_shift_slow.lib", "dre_shift_fast.lib"]
CELL = "dre"
ARC_TOLERANCE_NS = 0.010

# A pin's capacitance moves the delay of the chip's driver. The specification's driver,
# sg13g2_buf_4, gains about 1.3 ps per fF at the slow corner, so 2 fF is a quarter of the arc
# tolerance. An antenna diode at an input (sg13g2_antennanp, 1.1 fF) stays within it.
CAPACITANCE_TOLERANCE_PF = 0.002

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")

# What the compare reads. Anything else in a cell fails, so that no arc or table goes unread.
CELL_ATTRIBUTES = {"area", "is_macro_cell", "timing_model_type", "dont_touch", "dont_use", "interface_timing"}
PIN_ATTRIBUTES = {"direction", "clock", "max_transition", "max_capacitance", "min_capacitance", "bus_type",
                  "rise_capacitance_range", "fall_capacitance_range"} | set(CAPACITANCES)
LIBRARY_GROUPS = {"lu_table_template", "type", "cell", "operating_conditions"}


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(path):
    text = open(path).read()
    tokens = []
    offsets = []
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        tokens.append(word)
        offsets.append(match.start())
    position = 0

    def fail(message):
        line = text.count("\n", 0, offsets[min(position, len(offsets) - 1)]) + 1 if offsets else 1
        raise CheckError(f"{path} line {line}: {message}")

    def expect(word):
        nonlocal position
        if position >= len(tokens) or tokens[position] != word:
            fail(f"expected '{word}', found '{tokens[position] if position < len(tokens) else 'end of file'}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        expect("{")
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if name in group.attributes:
                    fail(f"attribute {name} given twice in {group.kind}({', '.join(group.arguments)})")
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                fail(f"unparsed statement at '{name}'")
        expect("}")

    if not tokens or tokens[0] != "library":
        raise CheckError(f"{path}: no library group")
    position = 1
    library = Group("library", arguments())
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


# Arcs of the model

def numbers(values, path, where):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckError(f"{path}: {where}: table entry that is not a number")


def table(group, templates, path, where):
    if set(group.attributes) or set(group.complex) - {"index_1", "index_2", "values"} or group.groups:
        raise CheckError(f"{path}: {where}: unparsed statement in {group.kind}")
    name = group.arguments[0] if group.arguments else ""
    if name == "scalar":
        variables, indices = (), []
    elif name in templates:
        variables, indices = templates[name]
        indices = list(indices)
    else:
        raise CheckError(f"{path}: {where}: unknown table template {name}")
    for number, key in enumerate(("index_1", "index_2")):
        if key in group.complex:
            if number >= len(indices):
                raise CheckError(f"{path}: {where}: {key} beyond the template's axes")
            indices[number] = numbers(group.complex[key][0], path, where)
    rows = group.complex.get("values", [])
    if len(rows) != 1:
        raise CheckError(f"{path}: {where}: no single values statement")
    values = numbers(rows[0], path, where)
    size = 1
    for index in indices:
        size *= len(index)
    if len(values) != size or any(index != sorted(index) for index in indices):
        raise CheckError(f"{path}: {where}: {len(values)} values for axes of {[len(index) for index in indices]}")
    return variables, indices, values


def read_model(path):
    """({pin: {attribute: value}}, {arc key: {table: (variables, indices, values)}}) of the cell."""
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    library = parse(path)
    if library.attributes.get("time_unit") != "1ns" or library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise CheckError(f"{path}: units are not 1ns and 1pF")
    templates = {}
    cells = []
    for group in library.groups:
        if group.kind not in LIBRARY_GROUPS:
            raise CheckError(f"{path}: unparsed group {group.kind}({', '.join(group.arguments)}) in the library")
        if group.kind == "lu_table_template":
            variables = tuple(group.attributes.get(f"variable_{number}") for number in (1, 2, 3)
                              if f"variable_{number}" in group.attributes)
            indices = [numbers(group.complex[f"index_{number + 1}"][0], path, group.arguments[0])
                       for number in range(len(variables))]
            templates[group.arguments[0]] = (variables, indices)
        elif group.kind == "cell":
            cells.append(group)
    if [cell.arguments for cell in cells] != [[CELL]]:
        raise CheckError(f"{path}: no single cell {CELL}")
    cell = cells[0]
    if set(cell.attributes) - CELL_ATTRIBUTES or cell.complex:
        raise CheckError(f"{path}: unparsed cell statement {sorted(set(cell.attributes) - CELL_ATTRIBUTES) or sorted(cell.complex)}")
    pin_groups = []
    for group in cell.groups:
        if group.kind == "pg_pin":
            continue
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise CheckError(f"{path}: unparsed group {member.kind} in bus {group.arguments[0]}")
                pin_groups.append(member)
            if set(group.attributes) - PIN_ATTRIBUTES or group.complex:
                raise CheckError(f"{path}: unparsed statement in bus {group.arguments[0]}")
        else:
            raise CheckError(f"{path}: unparsed group {group.kind}({', '.join(group.arguments)}) in cell {CELL}")
    pins = {}
    arcs = {}
    for group in pin_groups:
        pin = group.arguments[0]
        if pin in pins:
            raise CheckError(f"{path}: pin {pin} given twice")
        unread = (set(group.attributes) | set(group.complex)) - PIN_ATTRIBUTES
        if unread:
            raise CheckError(f"{path}: unparsed statement {sorted(unread)} in pin {pin}")
        pins[pin] = dict(group.attributes)
        for timing in group.groups:
            if timing.kind != "timing":
                raise CheckError(f"{path}: unparsed group {timing.kind} in pin {pin}")
            if set(timing.attributes) - set(ARC_KEYS) or timing.complex:
                raise CheckError(f"{path}: unparsed statement in a timing group of pin {pin}")
            key = (pin,) + tuple(timing.attributes.get(name, "") for name in ARC_KEYS)
            if key in arcs:
                raise CheckError(f"{path}: two timing groups for {describe(key)}")
            tables = {}
            for member in timing.groups:
                if member.kind not in TABLES or member.kind in tables:
                    raise CheckError(f"{path}: unparsed group {member.kind} in {describe(key)}")
                tables[member.kind] = table(member, templates, path, describe(key))
            if not tables:
                raise CheckError(f"{path}: {describe(key)} has no table")
            arcs[key] = tables
    return pins, arcs


def describe(key):
    pin, related, kind, sense, condition, when = key
    text = f"{pin} {kind}"
    if related:
        text += f" from {related}"
    if sense and kind not in ("rising_edge", "falling_edge"):
        text += f" {sense}"
    if condition:
        text += " (early)" if condition == "1'b1" else f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    return text


# Tables on a common grid

def interpolate(index, values, point):
    """Linear in one axis, extrapolated past the ends as the timer does."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    weight = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + weight * (values[upper] - values[lower])


def evaluate(indices, values, point):
    if not indices:
        return values[0]
    if len(indices) == 1:
        return interpolate(indices[0], values, point[0])
    width = len(indices[1])
    column = [interpolate(indices[1], values[row * width:(row + 1) * width], point[1])
              for row in range(len(indices[0]))]
    return interpolate(indices[0], column, point[0])


def table_difference(ours, theirs):
    """Largest difference (ours minus theirs) over the points of both grids, and the point."""
    (our_variables, our_indices, our_values), (their_variables, their_indices, their_values) = ours, theirs
    if our_variables != their_variables:
        raise CheckError(f"table axes {our_variables} against {their_variables}")
    if not our_indices:
        return our_values[0] - their_values[0], ()
    axes = [sorted(set(mine) | set(reference)) for mine, reference in zip(our_indices, their_indices)]
    points = [(first,) for first in axes[0]] if len(axes) == 1 else \
        [(first, second) for first in axes[0] for second in axes[1]]
    worst = (0.0, points[0])
    for point in points:
        difference = evaluate(our_indices, our_values, point) - evaluate(their_indices, their_values, point)
        if abs(difference) > abs(worst[0]):
            worst = (difference, point)
    return worst


def compare_model(path, reference):
    """Rows (arc, table, difference, point, reference value) and faults of one model."""
    our_pins, our_arcs = read_model(path)
    their_pins, their_arcs = read_model(reference)
    faults = []
    rows = []
    capacitances = []
    name = os.path.basename(path)
    for pin in sorted(set(our_pins) ^ set(their_pins)):
        faults.append(f"{name}: pin {pin} only in {'the layout' if pin in our_pins else 'the reference'}")
    for pin in sorted(set(our_pins) & set(their_pins)):
        for attribute in ("direction", "clock"):
            if our_pins[pin].get(attribute) != their_pins[pin].get(attribute):
                faults.append(f"{name}: {pin} {attribute} {our_pins[pin].get(attribute)}, "
                              f"reference {their_pins[pin].get(attribute)}")
        for attribute in CAPACITANCES:
            if (attribute in our_pins[pin]) != (attribute in their_pins[pin]):
                faults.append(f"{name}: {pin} {attribute} in one model only")
            elif attribute in our_pins[pin]:
                difference = float(our_pins[pin][attribute]) - float(their_pins[pin][attribute])
                capacitances.append((name, pin, attribute, difference, float(their_pins[pin][attribute])))
    for key in sorted(set(our_arcs) ^ set(their_arcs)):
        faults.append(f"{name}: arc {describe(key)} only in {'the layout' if key in our_arcs else 'the reference'}")
    for key in sorted(set(our_arcs) & set(their_arcs)):
        for kind in sorted(set(our_arcs[key]) | set(their_arcs[key])):
            if kind not in our_arcs[key] or kind not in their_arcs[key]:
                faults.append(f"{name}: {describe(key)} {kind} in one model only")
                continue
            try:
                difference, point = table_difference(our_arcs[key][kind], their_arcs[key][kind])
            except CheckError as error:
                faults.append(f"{name}: {describe(key)} {kind}: {error}")
                continue
            reference_value = evaluate(their_arcs[key][kind][1], their_arcs[key][kind][2], point)
            rows.append((name, key, kind, difference, point, reference_value))
    return rows, capacitances, faults, len(our_arcs)


def compare_all(folder, reference):
    rows, capacitances, faults, counts = [], [], [], {}
    for model in MODELS:
        more_rows, more_capacitances, more_faults, count = compare_model(os.path.join(folder, model),
                                                                         os.path.join(reference, model))
        rows += more_rows
        capacitances += more_capacitances
        faults += more_faults
        counts[model] = count
    return rows, capacitances, faults, counts


# Report

def arc_worst(rows):
    """Per model and arc: the largest difference over its tables."""
    found = {}
    for name, key, kind, difference, point, reference_value in rows:
        entry = found.get((name, key))
        if entry is None or abs(difference) > abs(entry[1]):
            found[(name, key)] = (kind, difference, point, reference_value)
    return found


def report(folder, reference, worst_count, work):
    rows, capacitances, faults, counts = compare_all(folder, reference)
    arcs = arc_worst(rows)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "arcs.tsv"), "w") as file:
        file.write("model\tarc\ttable\tdifference_ps\tat\treference_ns\n")
        for (name, key), (kind, difference, point, reference_value) in sorted(arcs.items()):
            file.write(f"{name}\t{describe(key)}\t{kind}\t{1000 * difference:+.2f}\t"
                       f"{','.join(f'{value:g}' for value in point)}\t{reference_value:.5f}\n")
    over = [(name, key, entry) for (name, key), entry in arcs.items() if abs(entry[1]) > ARC_TOLERANCE_NS + 1e-9]
    wide = [entry for entry in capacitances if abs(entry[3]) > CAPACITANCE_TOLERANCE_PF + 1e-9]

    print(f"{'model':20} {'arcs':>5} {'tables':>6} {'worst arc':>10}")
    for model in MODELS:
        tables = [row for row in rows if row[0] == model]
        worst = max((abs(row[3]) for row in tables), default=0.0)
        print(f"{model:20} {counts[model]:5d} {len(tables):6d} {1000 * worst:8.2f} ps")

    print(f"\nWorst arcs (largest difference over the arc's tables, layout minus reference):")
    print(f"{'model':20} {'arc':52} {'table':16} {'diff ps':>8} {'reference':>10}  at (table point)")
    ranked = sorted(arcs.items(), key=lambda item: -abs(item[1][1]))[:worst_count]
    for (name, key), (kind, difference, point, reference_value) in ranked:
        at = ", ".join(f"{value:g}" for value in point) or "scalar"
        print(f"{name:20} {describe(key)[:52]:52} {kind:16} {1000 * difference:+8.2f} {reference_value:10.5f}  {at}")

    worst_capacitance = max(capacitances, key=lambda entry: abs(entry[3]))
    print(f"\nPin capacitance: {len(capacitances)} values, largest difference {1000 * worst_capacitance[3]:+.3f} fF "
          f"({worst_capacitance[0]} {worst_capacitance[1]} {worst_capacitance[2]}), "
          f"tolerance {1000 * CAPACITANCE_TOLERANCE_PF:.0f} fF")
    for name, pin, attribute, difference, value in sorted(wide, key=lambda entry: -abs(entry[3])):
        faults.append(f"{name}: {pin} {attribute} {1000 * (value + difference):.3f} fF, reference "
                      f"{1000 * value:.3f} fF ({1000 * difference:+.3f} fF)")
    for name, key, (kind, difference, point, reference_value) in sorted(over, key=lambda item: -abs(item[2][1])):
        faults.append(f"{name}: {describe(key)} {kind} moves {1000 * difference:+.2f} ps")
    print(f"\n{sum(counts.values())} arcs in {len(MODELS)} models, tolerance {1000 * ARC_TOLERANCE_NS:.0f} ps; "
          f"every arc in {os.path.join(work, 'arcs.tsv')}")
    return faults


# Bad copies of the models, each of which must fail but the one below the tolerance

def arc_span(text, pin, timing_type):
    """Start and end of the first timing group of the pin with that type."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"no pin {pin} in the model")
    kind = text.find(f"timing_type : {timing_type};", start)
    begin = text.rfind("timing()", start, kind)
    if kind < 0 or begin < 0:
        raise CheckError(f"no {timing_type} arc on {pin}")
    depth = 0
    for position in range(text.index("{", begin), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return begin, position + 1
    raise CheckError(f"timing group of {pin} not closed")


def shifted(text, pin, timing_type, offset):
    begin, end = arc_span(text, pin, timing_type)

    def add(match):
        return ",".join(f"{float(value) + offset:.5f}" for value in match.group(1).split(","))

    group = re.sub(r'(?<=")([-0-9.,]+)(?=")', add, text[begin:end])
    return text[:begin] + group + text[end:]


def without_arc(text, pin, timing_type):
    begin, end = arc_span(text, pin, timing_type)
    return text[:text.rfind("\n", 0, begin) + 1] + text[end + 1:]


def with_foreign_group(text, pin, timing_type):
    begin, end = arc_span(text, pin, timing_type)
    return text[:end - 1] + "  ocv_sigma_cell_rise(scalar) {\n values(\"0.001\");\n }\n" + text[end - 1:]


def with_capacitance(text, pin, offset):
    start = text.find(f'pin("{pin}")')
    match = re.compile(r"(\n\s*capacitance : )([0-9.]+);").search(text, start)
    return text[:match.start(2)] + f"{float(match.group(2)) + offset:.4f}" + text[match.end(2):]


def selftest(folder, reference, work, pin, timing_type):
    model = MODELS[0]
    text = open(os.path.join(folder, model)).read()
    arc = f"{pin} {timing_type}"
    cases = [
        (f"{model} {arc} shifted by 11 ps", {model: shifted(text, pin, timing_type, 0.011)}, arc, True),
        (f"{model} {arc} shifted by 9 ps", {model: shifted(text, pin, timing_type, 0.009)}, arc, False),
        (f"{model} {arc} left out", {model: without_arc(text, pin, timing_type)}, "only in the reference", True),
        (f"{model} {arc} with a table group the compare does not read",
         {model: with_foreign_group(text, pin, timing_type)}, "unparsed group", True),
        (f"{model} {pin} capacitance raised by 3 fF", {model: with_capacitance(text, pin, 0.003)}, pin, True),
        (f"{MODELS[-1]} missing", {MODELS[-1]: None}, "no file", True),
    ]
    failures = []
    for index, (name, changes, wanted, must_fail) in enumerate(cases):
        copy = os.path.join(work, f"case_{index}")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for other in MODELS:
            if other in changes:
                if changes[other] is not None:
                    if changes[other] == text:
                        raise CheckError(f"case '{name}' changed nothing")
                    with open(os.path.join(copy, other), "w") as file:
                        file.write(changes[other])
            else:
                shutil.copy(os.path.join(folder, other), copy)
        try:
            rows, capacitances, faults, _ = compare_all(copy, reference)
            arcs = arc_worst(rows)
            faults += [f"{describe(key)} {entry[0]} moves {1000 * entry[1]:+.2f} ps"
                       for (_, key), entry in arcs.items() if abs(entry[1]) > ARC_TOLERANCE_NS + 1e-9]
            faults += [f"{entry[1]} {entry[2]} {1000 * entry[3]:+.3f} fF"
                       for entry in capacitances if abs(entry[3]) > CAPACITANCE_TOLERANCE_PF + 1e-9]
            moved = [f"{describe(key)} {entry[0]} {1000 * entry[1]:+.2f} ps"
                     for (_, key), entry in arcs.items() if abs(entry[1]) > 1e-9]
        except CheckError as error:
            faults, moved = [str(error)], []
        named = [fault for fault in faults if wanted in fault]
        if must_fail:
            print(f"{name}: {'fails' if named else 'PASSES'}")
            shown = named or faults
        else:
            print(f"{name}: {'FAILS' if faults else 'passes'}")
            shown = faults or moved
        for line in shown[:2]:
            print(f"  {line}")
        if bool(named) != must_fail or (not must_fail and faults):
            failures.append(name)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the layout's timing models")
    parser.add_argument("--reference", required=True, help="folder of the reference models")
    parser.add_argument("--worst", type=int, default=15, help="rows of the table of worst arcs")
    parser.add_argument("--work", required=True, help="folder for the table of every arc and the self-test's copies")
    parser.add_argument("--pin", default="pix_data[7]", help="pin whose arc the self-test changes")
    parser.add_argument("--timing-type", default="setup_rising", help="type of the arc that the self-test changes")
    parser.add_argument("--selftest", action="store_true", help="compare bad copies of the models, which must fail")
    args = parser.parse_args()

    try:
        if args.selftest:
            failures = selftest(args.models, args.reference, args.work, args.pin, args.timing_type)
            if failures:
                print(f"\nMODELS SELF-TEST FAIL: {', '.join(failures)}")
                return 1
            print("\nMODELS SELF-TEST PASS: every bad copy fails and the shift below the tolerance passes")
            return 0
        faults = report(args.models, args.reference, args.worst, args.work)
    except (CheckError, OSError, ValueError) as error:
        print(f"MODELS FAIL: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    print(f"\nMODELS {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
