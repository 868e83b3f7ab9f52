#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, as reStructuredText tables.

Registers and macros keep their unit's name through synthesis, but logic cells do not. A logic
cell is charged to the units whose registers and macros it feeds, through other logic, and its
power is shared equally among them. Clock tree cells stay in a group of their own.

With --gates, the clock gate cells form a group of their own too, and a last table gives by unit
the share of flops whose clock pin a gate's output reaches through buffers and inverters, the
inferred gates apart from the cells that the RTL instantiates. An inferred gate's enable logic is
then charged to the unit of most of its flops.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ("clock tree", "registers", "logic", "macros")
GATE_GROUPS = ("clock tree", "clock gates", "registers", "logic", "macros")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
# The cell inside dre_clk_gate, which the RTL instantiates; every other gate was inferred
INSTANTIATED_GATE = re.compile(r"(^|\.)u_\w+\.u_cell$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(instance, cell, gates=False):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if re.search(r"dfr|sdf|dff|dll", cell):
        return "registers"
    if gates and CLOCK_GATE.match(cell):
        return "clock gates"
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
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    instances = {}
    pattern = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "wire", "inout", "assign", "supply0", "supply1"):
            continue
        found = pattern.fullmatch(statement)
        if not found:
            sys.exit(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        cell, name, body = found.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            found = re.findall(r"\\\S+|[\w\[\]:']+", nets.strip("{} \n"))
            pins[pin] = found
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances


def net_drivers(instances, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"cell {cell} of {name} is in no Liberty file given")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    drivers[net] = name
    return drivers


def logic_shares(instances, outputs, groups, units, seeds=("registers", "macros")):
    """For each logic cell, the units whose registers or macros its output reaches."""
    drivers = net_drivers(instances, outputs)
    reached = {}
    for unit in set(units.values()):
        seen = set()
        stack = []
        for name, owner in units.items():
            if owner != unit or groups[name] not in seeds:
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


def clock_gates_of(instances, outputs, registers):
    """For each flop, the clock gates above its clock pin through buffers and inverters, nearest first."""
    drivers = net_drivers(instances, outputs)
    chains = {}
    for name in registers:
        cell, pins = instances[name]
        if "CLK" not in pins:
            continue
        chain = []
        nets = pins["CLK"]
        seen = set()
        while len(nets) == 1 and nets[0] in drivers and nets[0] not in seen:
            seen.add(nets[0])
            driver = drivers[nets[0]]
            driver_cell, driver_pins = instances[driver]
            if CLOCK_GATE.match(driver_cell):
                chain.append(driver)
                nets = driver_pins.get("CLK", [])
            elif CLOCK_PASS.match(driver_cell):
                inputs = [pin for pin in driver_pins if pin not in outputs[driver_cell]]
                if len(inputs) != 1:
                    sys.exit(f"clock buffer {driver} ({driver_cell}) has inputs {inputs}")
                nets = driver_pins[inputs[0]]
            else:
                break
        chains[name] = chain
    return chains


def read_run(folder, prefix, netlist, outputs, gates=False):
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
        reader = csv.DictReader(stream, delimiter="\t", restkey="extra")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{table}: columns {reader.fieldnames}, expected {COLUMNS}")
        for row in reader:
            if None in row.values() or "extra" in row or not re.fullmatch(r"\S+", row["instance"]):
                sys.exit(f"{table}:{reader.line_num}: unparsed line")
            try:
                watts = [float(row[column]) for column in COLUMNS[2:]]
            except ValueError:
                sys.exit(f"{table}:{reader.line_num}: unparsed line, a power is not a number")
            name = row["instance"]
            if name in power:
                sys.exit(f"{table}:{reader.line_num}: {name} is listed twice")
            power[name] = watts[-1] * 1000.0
            groups[name] = group_of(name, row["cell"], gates)
            unit = unit_of(name, prefix)
            if unit:
                units[name] = unit
    if not power:
        sys.exit(f"{table}: no instances")

    instances = read_netlist(netlist)
    missing = [name for name in power if name not in instances and power[name] > 0]
    if missing:
        sys.exit(f"{netlist}: {len(missing)} powered instances not in the netlist, {missing[0]} first")
    gating = None
    if gates:
        registers = [name for name, group in groups.items() if group == "registers" and name in instances]
        chains = clock_gates_of(instances, outputs, registers)
        gating = {}
        owners_of_gate = {}
        for name, chain in chains.items():
            unit = units.get(name, "outside the units")
            entry = gating.setdefault(unit, {"flops": 0, "inferred": 0, "instantiated": 0})
            entry["flops"] += 1
            if any(not INSTANTIATED_GATE.search(gate) for gate in chain):
                entry["inferred"] += 1
            if any(INSTANTIATED_GATE.search(gate) for gate in chain):
                entry["instantiated"] += 1
            if chain and name in units:
                owners_of_gate.setdefault(chain[0], []).append(units[name])
        # An inferred gate has no unit in its name, so it takes the unit of most of its flops
        for gate, owners in owners_of_gate.items():
            if gate not in units and groups.get(gate) == "clock gates":
                units[gate] = max(sorted(set(owners)), key=owners.count)
        reached = logic_shares(instances, outputs, groups, units, ("registers", "macros", "clock gates"))
    else:
        reached = logic_shares(instances, outputs, groups, units)

    names = GATE_GROUPS if gates else GROUPS
    totals = {}
    for name, watts in power.items():
        group = groups[name]
        if group == "logic" and name in reached:
            owners = sorted(reached[name])
        elif group == "clock tree":
            owners = ["clock tree"]
        elif group == "clock gates":
            owners = ["clock gates"]
        else:
            owners = [units.get(name, "outside the units")]
        for owner in owners:
            totals.setdefault(owner, dict.fromkeys(names, 0.0))[group] += watts / len(owners)
    return figures, totals, gating


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def print_tables(runs, gates):
    groups = GATE_GROUPS if gates else GROUPS

    # By group: the sign-off command's own groups, and the same split from the instance table
    header = ["Group"] + [label + " (mW)" for label, _, _, _ in runs]
    rows = []
    names = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("logic", "combinational_power_mw"), ("macros", "macro_power_mw")]
    for group, figure in names:
        rows.append([group] + [f"{figures[figure]:.2f}" for _, figures, _, _ in runs])
    rows.append(["total"] + [f"{figures['power_mw']:.2f}" for _, figures, _, _ in runs])
    print(rst_table(header, rows))
    print()

    rows = []
    for group in groups:
        rows.append([group] + [f"{sum(unit[group] for unit in totals.values()):.2f}"
                               for _, _, totals, _ in runs])
    print(rst_table(header, rows))
    print()

    # By unit, largest first at the last run
    units = sorted({unit for _, _, totals, _ in runs for unit in totals},
                   key=lambda unit: -sum(runs[-1][2].get(unit, {}).values()))
    header = ["Unit"]
    for label, _, _, _ in runs:
        header += [f"{label} total", f"{label} regs", f"{label} logic", f"{label} macros"]
    rows = []
    for unit in units:
        row = [unit]
        for _, _, totals, _ in runs:
            split = totals.get(unit)
            if split is None:
                row += ["-"] * 4
                continue
            row.append(f"{sum(split.values()):.2f}")
            row += [f"{split[group]:.2f}" if unit not in ("clock tree", "clock gates") else "-"
                    for group in ("registers", "logic", "macros")]
        rows.append(row)
    print(rst_table(header, rows))
    if not gates:
        return
    print()

    # Flops behind a gate, by unit
    units = sorted({unit for _, _, _, gating in runs for unit in gating},
                   key=lambda unit: -max(gating.get(unit, {"flops": 0})["flops"] for _, _, _, gating in runs))
    header = ["Unit"]
    for label, _, _, _ in runs:
        header += [f"{label} flops", f"{label} inferred (%)", f"{label} unit gate (%)"]
    rows = []
    for unit in units + ["total"]:
        row = [unit]
        for _, _, _, gating in runs:
            if unit == "total":
                entry = {key: sum(item[key] for item in gating.values()) for key in ("flops", "inferred", "instantiated")}
            else:
                entry = gating.get(unit)
            if not entry or not entry["flops"]:
                row += ["-"] * 3
                continue
            row += [f"{entry['flops']:,}", f"{100.0 * entry['inferred'] / entry['flops']:.1f}",
                    f"{100.0 * entry['instantiated'] / entry['flops']:.1f}"]
        rows.append(row)
    print(rst_table(header, rows))


# Self-test on a small design of its own
SELFTEST_LIBERTY = """library (selftest) {
  cell (sg13g2_buf_1) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
    }
  }
  cell (sg13g2_nand2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (sg13g2_slgcp_1) {
    pin (CLK) {
      direction : input;
    }
    pin (GATE) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (GCLK) {
      direction : output;
    }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
    }
  }
}
"""
SELFTEST_NETLIST = """module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output [1:0] q;
  wire g0;
  wire g1;
  wire e;
  sg13g2_nand2_1 \\u_dre.u_one.enable  (.A(a), .B(b), .Y(e));
  sg13g2_slgcp_1 clockgate$_1 (.CLK(clk), .GATE(e), .SCE(1'b0), .GCLK(g0));
  sg13g2_buf_1 clkbuf_1_0 (.A(g0), .X(g1));
  sg13g2_dfrbpq_1 \\u_dre.u_one.q[0]  (.CLK(g1), .D(a), .RESET_B(b), .Q(q[0]));
  sg13g2_dfrbpq_1 \\u_dre.u_one.q[1]  (.CLK(clk), .D(b), .RESET_B(b), .Q(q[1]));
endmodule
"""
SELFTEST_TABLE = [
    ["u_dre.u_one.enable", "sg13g2_nand2_1", "1e-6", "1e-6", "0", "2e-6"],
    ["clockgate$_1", "sg13g2_slgcp_1", "3e-6", "0", "0", "3e-6"],
    ["clkbuf_1_0", "sg13g2_buf_1", "1e-6", "0", "0", "1e-6"],
    ["u_dre.u_one.q[0]", "sg13g2_dfrbpq_1", "4e-6", "0", "0", "4e-6"],
    ["u_dre.u_one.q[1]", "sg13g2_dfrbpq_1", "5e-6", "0", "0", "5e-6"],
]


def selftest(work):
    import contextlib
    import io
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    liberty = work / "cells.lib"
    liberty.write_text(SELFTEST_LIBERTY)
    netlist = work / "top.v"
    netlist.write_text(SELFTEST_NETLIST)
    figures = {name: {"value": 0.0} for name in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                 "combinational_power_mw", "macro_power_mw")}
    report = {"checks": {"power": {"status": "pass", "figures": figures}}}
    outputs = output_pins([liberty])

    def run(rows, text=SELFTEST_NETLIST):
        folder = work / "run"
        (folder / "power").mkdir(parents=True, exist_ok=True)
        (folder / "report.json").write_text(json.dumps(report))
        lines = ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
        (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
        netlist.write_text(text)
        with contextlib.redirect_stdout(io.StringIO()):
            return read_run(folder, "u_dre.", netlist, outputs, gates=True)

    failures = []
    _, totals, gating = run(SELFTEST_TABLE)
    expected = {"flops": 2, "inferred": 1, "instantiated": 0}
    if gating.get("u_one") != expected:
        failures.append(f"good input: gating {gating}, expected u_one {expected}")
    if abs(totals.get("clock gates", {}).get("clock gates", 0.0) - 0.003) > 1e-9:
        failures.append(f"good input: clock gates {totals.get('clock gates')}, expected 0.003 mW")
    if abs(totals.get("u_one", {}).get("logic", 0.0) - 0.002) > 1e-9:
        failures.append("good input: the enable's power is not charged to u_one")

    bad_inputs = {
        "a line with a field missing": (SELFTEST_TABLE[:2] + [SELFTEST_TABLE[2][:5]] + SELFTEST_TABLE[3:],
                                        SELFTEST_NETLIST),
        "a power that is not a number": (SELFTEST_TABLE[:1] + [SELFTEST_TABLE[1][:5] + ["3e-6W"]]
                                         + SELFTEST_TABLE[2:], SELFTEST_NETLIST),
        "an instance listed twice": (SELFTEST_TABLE + SELFTEST_TABLE[-1:], SELFTEST_NETLIST),
        "an unparsed netlist statement": (SELFTEST_TABLE,
                                          SELFTEST_NETLIST.replace("  wire e;", "  wire e;\n  garbage here;")),
    }
    for what, (rows, text) in bad_inputs.items():
        try:
            run(rows, text)
        except SystemExit as stop:
            print(f"{what}: failed as it must ({stop.code})")
            continue
        failures.append(f"{what}: passed")
    for failure in failures:
        print(f"self-test: {failure}")
    if failures:
        sys.exit(1)
    print("power breakdown self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", nargs=4,
                        metavar=("LABEL", "FOLDER", "PREFIX", "NETLIST"),
                        help="a sign-off output folder and its final netlist; PREFIX is the "
                        "engine's instance prefix ('' at the top)")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--gates", action="store_true",
                        help="clock gate cells as a group of their own, and the flops behind them by unit")
    parser.add_argument("--selftest", metavar="WORK", help="run the self-test in this folder")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.selftest)
        return
    if not args.run or not args.liberty:
        parser.error("--run and --liberty are required")

    outputs = output_pins(args.liberty)
    runs = []
    for label, folder, prefix, netlist in args.run:
        runs.append((label, *read_run(Path(folder), prefix, netlist, outputs, args.gates)))
    print_tables(runs, args.gates)


if __name__ == "__main__":
    main()
