#!/usr/bin/env python3
"""Holds the routed clock trees to the insertion, skew, schedule and hold-buffer targets at the slow and fast corners."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["slow", "fast"]
SCHEDULED_CLOCK = "clk_core"
STA_TIMEOUT = 1800
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")


class CheckError(Exception):
    pass


# Planned offsets from the schedule's own table

def section_lines(path, title):
    """The lines under the heading title, up to the next heading of the same or a higher level."""
    lines = open(path).read().splitlines()
    underline = re.compile(r"^([=\-~^\"'`#*+:.])\1+\s*$")
    headings = [(number, lines[number + 1][0]) for number in range(len(lines) - 1)
                if lines[number].strip() and not underline.match(lines[number])
                and underline.match(lines[number + 1]) and len(lines[number + 1].rstrip()) >= len(lines[number].rstrip())]
    levels = []
    for _, mark in headings:
        if mark not in levels:
            levels.append(mark)
    found = [(number, mark) for number, mark in headings if lines[number].strip() == title]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} sections titled '{title}', expected one")
    start, mark = found[0]
    end = next((number for number, other in headings
                if number > start and levels.index(other) <= levels.index(mark)), len(lines))
    return lines[start + 2:end]


def read_schedule(path, section=None):
    lines = section_lines(path, section) if section else open(path).read().splitlines()
    border = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        ends = [number for number in range(index + 1, len(lines)) if border.match(lines[number])][:2]
        if len(ends) < 2:
            break

        def cells(line):
            padded = line.ljust(spans[-1][1])
            values = [padded[start:end].strip() for start, end in spans[:-1]]
            return values + [padded[spans[-1][0]:].strip()]

        header = [" ".join(parts).strip() for parts in zip(*[cells(line) for line in lines[index + 1:ends[0]]])]
        rows = []
        for line in lines[ends[0] + 1:ends[1]]:
            values = cells(line)
            if values[0] or not rows:
                rows.append(values)
            else:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], values)]
        columns = {name: position for position, name in enumerate(header)}
        if all(f"Offset at {corner}" in columns for corner in CORNERS) and "Group" in columns:
            groups = {}
            for row in rows:
                offsets = {}
                for corner in CORNERS:
                    match = re.match(r"^([-+]?\d+(?:\.\d+)?) ns$", row[columns[f"Offset at {corner}"]].replace("\u2212", "-"))
                    if not match:
                        raise CheckError(f"{path}: unparsed offset '{row[columns[f'Offset at {corner}']]}'")
                    offsets[corner] = float(match.group(1))
                groups[row[columns["Group"]]] = offsets
            return groups
        index = ends[1] + 1
    where = f"{path}, section '{section}'" if section else path
    raise CheckError(f"{where}: no table with the columns Group, Offset at slow and Offset at fast")


# Parasitics: the sign-off run's per-corner extraction when it is newer than the netlist, else the flow's

def pick_parasitics(directory, fallback, netlist):
    if directory and os.path.isdir(directory):
        found = {}
        for corner in CORNERS:
            matches = [path for path in glob.glob(os.path.join(directory, "*.spef")) if corner in os.path.basename(path)]
            if len(matches) == 1:
                found[corner] = matches[0]
        if len(found) == len(CORNERS) and all(os.path.getmtime(path) >= os.path.getmtime(netlist)
                                              for path in found.values()):
            return found, f"sign-off extraction ({directory})"
    if not os.path.isfile(fallback):
        raise CheckError(f"no parasitics: {fallback} is missing")
    if os.path.getmtime(fallback) < os.path.getmtime(netlist):
        raise CheckError(f"{fallback} is older than {netlist}")
    return {corner: fallback for corner in CORNERS}, f"the final stage's extraction ({fallback}) at both corners"


def run_timer(args, parasitics, dump):
    environment = dict(os.environ, TMPDIR="/tmp", CLOCK_TOP=args.design, CLOCK_NETLIST=os.path.abspath(args.netlist),
                       CLOCK_SPEF_SLOW=os.path.abspath(parasitics["slow"]),
                       CLOCK_SPEF_FAST=os.path.abspath(parasitics["fast"]),
                       CLOCK_SDC=os.path.abspath(args.sdc), CLOCK_DUMP=os.path.abspath(dump))
    command = shlex.split(args.sta) + [TCL]
    log_path = os.path.join(args.work, "clock_report.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=STA_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"timing run timed out after {STA_TIMEOUT} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"timing run did not start: {error}")
    text = open(log_path).read()
    if code != 0 or "arrivals and areas written" not in text:
        raise CheckError(f"timing run failed (exit {code}), see {log_path}")


def read_dump(path):
    sinks = []
    cells = []
    gates = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "sink" and len(fields) == 8 and fields[7] in ("none", "unit", "inferred"):
            corner, clock, kind, pin = fields[1:5]
            sinks.append({"corner": corner, "clock": clock, "kind": kind, "pin": pin,
                          "early": float(fields[5]), "late": float(fields[6]), "gate": fields[7]})
        elif fields and fields[0] == "gate" and len(fields) == 3 and fields[1] in ("unit", "inferred"):
            gates.append({"kind": fields[1], "name": fields[2]})
        elif fields and fields[0] == "cells" and len(fields) == 5:
            cells.append({"master": fields[1], "hold": fields[2] == "1", "count": int(fields[3]),
                          "area": float(fields[4])})
        else:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not sinks or not cells:
        raise CheckError(f"{path}: no arrivals or no cells")
    gate_cells = sum(cell["count"] for cell in cells if re.match(r"sg13g2_\w*lgcp_\d+$", cell["master"]))
    if gate_cells != len(gates):
        raise CheckError(f"{path}: {len(gates)} clock gates listed, {gate_cells} in the cell count")
    return sinks, cells, gates


# Clock gates, and the flops of each clock behind them, from the first corner's sinks
def gating_rows(sinks, gates):
    rows = [f"clock gates: {len(gates)} ({sum(gate['kind'] == 'unit' for gate in gates)} instantiated, "
            f"{sum(gate['kind'] == 'inferred' for gate in gates)} inferred), none of them counted as a sink"]
    flops = [sink for sink in sinks if sink["corner"] == CORNERS[0] and sink["kind"] == "flop"]
    rows.append(f"{'clock':<10} {'flops':>6} {'ungated':>8} {'unit gate':>10} {'inferred gate':>14}")
    for clock in sorted({sink["clock"] for sink in flops}):
        here = [sink for sink in flops if sink["clock"] == clock]
        counts = [sum(sink["gate"] == kind for sink in here) for kind in ("none", "unit", "inferred")]
        rows.append(f"{clock:<10} {len(here):>6} {counts[0]:>8} {counts[1]:>10} {counts[2]:>14}")
    return rows


# Targets

def middle(sink):
    return (sink["early"] + sink["late"]) / 2


def evaluate(sinks, cells, offsets, limits):
    rows = []
    pin_rows = []

    def add(corner, item, figure, limit, passed, where=""):
        rows.append((corner, item, figure, limit, passed, where))

    for corner in CORNERS:
        here = [sink for sink in sinks if sink["corner"] == corner]
        clocks = sorted({sink["clock"] for sink in here})
        if SCHEDULED_CLOCK not in clocks:
            raise CheckError(f"no {SCHEDULED_CLOCK} sink at {corner}")

        core = [sink for sink in here if sink["clock"] == SCHEDULED_CLOCK]
        latest = max(core, key=lambda sink: sink["late"])
        add(corner, f"{SCHEDULED_CLOCK} insertion, every sink (late)", f"{latest['late']:.3f} ns",
            f"<= {limits.insertion:.3f} ns", latest["late"] <= limits.insertion, latest["pin"])

        for clock in clocks:
            flops = [sink for sink in here if sink["clock"] == clock and sink["kind"] == "flop"]
            if not flops:
                raise CheckError(f"no {clock} flop at {corner}")
            earliest = min(flops, key=middle)
            last = max(flops, key=middle)
            skew = middle(last) - middle(earliest)
            add(corner, f"{clock} skew among {len(flops)} flops", f"{skew:.3f} ns", f"<= {limits.skew:.3f} ns",
                skew <= limits.skew, f"{earliest['pin']} to {last['pin']}")

        flops = [sink for sink in core if sink["kind"] == "flop"]
        macros = [sink for sink in core if sink["kind"] == "macro"]
        if not macros:
            raise CheckError(f"no macro clock pin on {SCHEDULED_CLOCK} at {corner}")
        flop_mean = sum(map(middle, flops)) / len(flops)
        for group, offset in offsets.items():
            if group != "sram_clk":
                continue
            planned = flop_mean + offset[corner]
            mean = sum(map(middle, macros)) / len(macros)
            worst = max(macros, key=lambda sink: abs(middle(sink) - planned))
            miss = middle(worst) - planned
            add(corner, f"sram_clk offset from the flops' mean ({flop_mean:.3f} ns)", f"{mean - flop_mean:+.3f} ns",
                f"plan {offset[corner]:+.3f} ns", None, f"sram_clk planned at {planned:.3f} ns")
            add(corner, f"sram_clk, {len(macros)} pins, miss against the plan", f"{miss:+.3f} ns",
                f"+-{limits.tolerance:.3f} ns", abs(miss) <= limits.tolerance, worst["pin"])
            for sink in sorted(macros, key=lambda sink: sink["pin"]):
                pin_rows.append((corner, sink["pin"], middle(sink), sink["late"], planned,
                                 middle(sink) - planned, abs(middle(sink) - planned) <= limits.tolerance))

    # Standard cells as the sign-off cell area counts them, without macros, decap and filler cells
    standard = [cell for cell in cells if not cell["master"].startswith(("RM_", "sg13g2_decap_", "sg13g2_fill_"))]
    cell_area = sum(cell["count"] * cell["area"] for cell in standard)
    hold = [cell for cell in standard if cell["hold"]]
    hold_area = sum(cell["count"] * cell["area"] for cell in hold)
    hold_count = sum(cell["count"] for cell in hold)
    share = 100.0 * hold_area / cell_area
    add("-", f"hold buffers, {hold_count} cells, {hold_area:.0f} of {cell_area:.0f} um2", f"{share:.2f}%",
        f"< {limits.hold_share:.2f}%", share < limits.hold_share, "")
    return rows, pin_rows


def print_report(rows, pin_rows, source, gate_rows):
    print(f"parasitics: {source}")
    print("insertion is the late arrival; skew and latencies are midway between early and late\n")
    print(f"{'corner':<6} {'item':<48} {'figure':>15} {'limit':>17}  result  where")
    for corner, item, figure, limit, passed, where in rows:
        result = "-" if passed is None else "pass" if passed else "FAIL"
        print(f"{corner:<6} {item:<48} {figure:>15} {limit:>17}  {result:<6}  {where}")
    print(f"\n{'corner':<6} {'sram_clk pin':<44} {'latency':>8} {'late':>8} {'planned':>8} {'miss':>8}")
    for corner, pin, latency, late, planned, miss, passed in pin_rows:
        print(f"{corner:<6} {pin:<44} {latency:>8.3f} {late:>8.3f} {planned:>8.3f} {miss:>+8.3f}"
              f"{'' if passed else '  FAIL'}")
    print("\nflops by the nearest clock gate in front of their clock pin")
    for line in gate_rows:
        print(line)
    return all(row[4] is not False for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="dre", help="top module of the netlist")
    parser.add_argument("--spef", required=True, help="the final stage's extraction")
    parser.add_argument("--parasitics", help="folder of the sign-off run's per-corner extraction")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--schedule", required=True, help="document with the planned offsets")
    parser.add_argument("--section", help="title of the schedule's section for this design (default: the first table)")
    parser.add_argument("--sta", required=True, help="timer command that runs a Tcl file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dump", help="arrivals of an earlier run, instead of timing again")
    parser.add_argument("--max-insertion", dest="insertion", type=float, default=2.7)
    parser.add_argument("--max-skew", dest="skew", type=float, default=0.6)
    parser.add_argument("--tolerance", type=float, default=0.1, help="schedule tolerance, ns")
    parser.add_argument("--max-hold-share", dest="hold_share", type=float, default=10.0, help="percent")
    parser.add_argument("--offset", action="append", default=[], metavar="CORNER=NS",
                        help="planned sram_clk offset in place of the schedule's")
    parser.add_argument("--selftest", action="store_true",
                        help="judge the same arrivals against a plan 0.2 ns off and tightened limits")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        for path in [args.netlist, args.sdc, args.schedule, TCL]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        offsets = read_schedule(args.schedule, args.section)
        if "sram_clk" not in offsets:
            raise CheckError(f"{args.schedule}: no sram_clk row")
        for text in args.offset:
            corner, value = text.split("=")
            offsets["sram_clk"][corner] = float(value)

        if args.dump:
            dump, source = args.dump, f"arrivals read from {args.dump}"
        else:
            parasitics, source = pick_parasitics(args.parasitics, args.spef, args.netlist)
            dump = os.path.join(args.work, "arrivals.txt")
            run_timer(args, parasitics, dump)
        sinks, cells, gates = read_dump(dump)

        if args.selftest:
            return selftest(args, sinks, cells, offsets, source, dump)
        rows, pin_rows = evaluate(sinks, cells, offsets, args)
    except CheckError as error:
        print(f"CLOCK REPORT FAIL: {error}")
        return 1
    if not print_report(rows, pin_rows, source, gating_rows(sinks, gates)):
        print("\nCLOCK REPORT FAIL")
        return 1
    print("\nCLOCK REPORT PASS")
    return 0


# Each target judged once against a bad input: the plan 0.2 ns off, or a limit just under the figure
def selftest(args, sinks, cells, offsets, source, dump):
    rows, _ = evaluate(sinks, cells, offsets, args)
    if any(row[4] is False for row in rows):
        raise CheckError("self-test needs a design that passes")
    late = max(sink["late"] for sink in sinks if sink["clock"] == SCHEDULED_CLOCK)
    cases = []
    for corner in CORNERS:
        shifted = {group: dict(values) for group, values in offsets.items()}
        shifted["sram_clk"][corner] += 0.2
        cases.append((f"sram_clk planned 0.2 ns later at {corner}", shifted, {}, "sram_clk"))
    cases.append(("insertion limit 0.05 ns under the latest sink", offsets, {"insertion": late - 0.05}, "insertion"))
    skews = [float(row[2].split()[0]) for row in rows if " skew " in row[1]]
    cases.append(("skew limit 0.01 ns under the largest skew", offsets, {"skew": max(skews) - 0.01}, "skew"))
    share = float([row[2] for row in rows if row[1].startswith("hold buffers")][0].rstrip("%"))
    cases.append(("hold-buffer limit at half the share", offsets, {"hold_share": share / 2}, "hold buffers"))

    survivors = []
    for label, plan, changes, item in cases:
        limits = argparse.Namespace(**dict(vars(args), **changes))
        rows, pin_rows = evaluate(sinks, cells, plan, limits)
        failed = [row for row in rows if row[4] is False]
        print(f"\nself-test: {label}")
        for corner, text, figure, limit, _, where in failed:
            print(f"  FAIL {corner:<5} {text:<48} {figure:>12} {limit:>17}  {where}")
        if not any(item in row[1] for row in failed):
            survivors.append(label)
    # Arrivals with one clock gate left out of the gate list, which no longer match the cell count
    lines = open(dump).read().splitlines(True)
    gate_lines = [number for number, line in enumerate(lines) if line.startswith("gate ")]
    short = os.path.join(args.work, "arrivals_short.txt")
    with open(short, "w") as out:
        out.writelines(line for number, line in enumerate(lines) if number not in gate_lines[:1])
    print("\nself-test: one clock gate left out of the gate list")
    try:
        read_dump(short)
        survivors.append("a gate left out of the list")
    except CheckError as error:
        print(f"  FAIL {error}")
    print()
    if survivors:
        print(f"SELF-TEST FAIL: passed with {', '.join(survivors)}")
        return 1
    print(f"SELF-TEST PASS: every bad input failed ({source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
