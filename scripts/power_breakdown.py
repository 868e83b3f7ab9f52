#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, as reStructuredText tables.

Registers and macros keep their unit's name through synthesis, but logic cells do not. A logic
cell is charged to the units whose registers and macros it feeds, through other logic, and its
power is shared equally among them. Clock tree cells stay in a group of their own.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ("clock tree", "registers", "logic", "macros")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock)")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if re.search(r"dfr|sdf|dff|dll", cell):
        return "registers"
    if "lgcp" in cell or CLOCK_NAMES.match(instance):
        return "clock tree"
    return "logic"


def unit_of(instance, prefix):
    if prefix:
        if not instance.startswith(prefix):
            return None
        instance = instance[len(prefix):]
    head = instance.split(".", 1)
    if len(head) < 2 or not head[0].startswith("u_"):
        return None
    return head[0]


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) in ("output", "inout"):
                outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


def read_netlist(path):
    """Instances of a flat structural netlist as {name: (cell, {pin: [nets]})}."""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            found = re.findall(r"\\\S+|[\w\[\]:']+", nets.strip("{} \n"))
            pins[pin] = found
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances


def logic_shares(instances, outputs, groups, units):
    """For each logic cell, the units whose registers or macros its output reaches."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"cell {cell} of {name} is in no Liberty file given")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    drivers[net] = name
    reached = {}
    for unit in set(units.values()):
        seen = set()
        stack = []
        for name, owner in units.items():
            if owner != unit or groups[name] not in ("registers", "macros"):
                continue
            cell, pins = instances[name]
            stack += [net for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver in seen or groups[driver] != "logic":
                continue
            seen.add(driver)
            reached.setdefault(driver, set()).add(unit)
            cell, pins = instances[driver]
            stack += [net for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]
    return reached


def read_run(folder, prefix, netlist, outputs):
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    if "power" not in checks or checks["power"]["status"] != "pass":
        sys.exit(f"{folder}: the power check did not pass in this run")
    figures = {name: entry["value"] for name, entry in checks["power"]["figures"].items()}
    table = folder / "power" / "instances.tsv"
    power = {}
    groups = {}
    units = {}
    with table.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            sys.exit(f"{table}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            name = row["instance"]
            power[name] = float(row["total_w"]) * 1000.0
            groups[name] = group_of(name, row["cell"])
            unit = unit_of(name, prefix)
            if unit:
                units[name] = unit
    if not power:
        sys.exit(f"{table}: no instances")

    instances = read_netlist(netlist)
    missing = [name for name in power if name not in instances and power[name] > 0]
    if missing:
        sys.exit(f"{netlist}: {len(missing)} powered instances not in the netlist, {missing[0]} first")
    reached = logic_shares(instances, outputs, groups, units)

    totals = {}
    for name, watts in power.items():
        group = groups[name]
        if group == "logic" and name in reached:
            owners = sorted(reached[name])
        elif group == "clock tree":
            owners = ["clock tree"]
        else:
            owners = [units.get(name, "outside the units")]
        for owner in owners:
            totals.setdefault(owner, dict.fromkeys(GROUPS, 0.0))[group] += watts / len(owners)
    return figures, totals


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", nargs=4,
                        metavar=("LABEL", "FOLDER", "PREFIX", "NETLIST"), required=True,
                        help="a sign-off output folder and its final netlist; PREFIX is the "
                        "engine's instance prefix ('' at the top)")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    runs = []
    for label, folder, prefix, netlist in args.run:
        runs.append((label, *read_run(Path(folder), prefix, netlist, outputs)))

    # By group: the sign-off command's own groups, and the same split from the instance table
    header = ["Group"] + [label + " (mW)" for label, _, _ in runs]
    rows = []
    names = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("logic", "combinational_power_mw"), ("macros", "macro_power_mw")]
    for group, figure in names:
        rows.append([group] + [f"{figures[figure]:.2f}" for _, figures, _ in runs])
    rows.append(["total"] + [f"{figures['power_mw']:.2f}" for _, figures, _ in runs])
    print(rst_table(header, rows))
    print()

    header = ["Group"] + [label + " (mW)" for label, _, _ in runs]
    rows = []
    for group in GROUPS:
        rows.append([group] + [f"{sum(unit[group] for unit in totals.values()):.2f}"
                               for _, _, totals in runs])
    print(rst_table(header, rows))
    print()

    # By unit, largest first at the last run
    units = sorted({unit for _, _, totals in runs for unit in totals},
                   key=lambda unit: -sum(runs[-1][2].get(unit, {}).values()))
    header = ["Unit"]
    for label, _, _ in runs:
        header += [f"{label} total", f"{label} regs", f"{label} logic", f"{label} macros"]
    rows = []
    for unit in units:
        row = [unit]
        for _, _, totals in runs:
            split = totals.get(unit)
            if split is None:
                row += ["-"] * 4
                continue
            row.append(f"{sum(split.values()):.2f}")
            row += [f"{split[group]:.2f}" if unit != "clock tree" else "-" for group in GROUPS[1:]]
        rows.append(row)
    print(rst_table(header, rows))


if __name__ == "__main__":
    main()
