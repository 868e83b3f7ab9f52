#!/usr/bin/env python3
"""Clock gates of a gate netlist: gates, widths and the gated share of flops by unit.

A flop counts behind a gate when its clock pin is on the gate's GCLK net, so the report is for a
synthesized netlist: after the clock tree stage, buffers stand between gates and flops. Gates named in the
RTL (an instance path ending in u_cell, behind dre_clk_gate) are unit gates; the others were
inferred by synthesis. Flops carry their unit in their name (after the level's prefix).
Synthesis gates a set of registers that share an enable when it has at least the minimum width,
and splits a set over gates of a few flops each by the gate's drive, so one gate of a set may
hold fewer flops than the minimum width.
Usage: gating_report.py NETLIST [--prefix u_dre.]
Exits 1 when the netlist holds no flop or when a cell can't be read.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def cells(text):
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    body = body.split("endmodule")[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        match = CELL.match(statement + ";")
        if not match:
            raise ValueError(f"cell not read: {statement[:120]}")
        master, name, pins = match.groups()
        yield master, name.lstrip("\\").strip(), {p: n.strip() for p, n in PIN.findall(pins)}


def unit_of(name, prefix):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="")
    args = parser.parse_args()
    text = open(args.netlist).read()
    gates = {}
    sources = {}
    flops = []
    try:
        for master, name, pins in cells(text):
            if master == GATE:
                gates[pins["GCLK"]] = (name, name.endswith("u_cell"))
                sources[name] = pins["CLK"]
            elif FLOP.match(master):
                flops.append((name, pins.get("CLK", "")))
    except (ValueError, KeyError) as error:
        print(f"GATING REPORT FAIL: {error}")
        return 1
    if not flops:
        print("GATING REPORT FAIL: no flop in the netlist")
        return 1
    width = Counter()
    per_unit = defaultdict(Counter)
    for name, clock in flops:
        unit = unit_of(name, args.prefix)
        per_unit[unit]["flops"] += 1
        if clock in gates:
            gate, instantiated = gates[clock]
            per_unit[unit]["unit gate" if instantiated else "inferred"] += 1
            if not instantiated:
                width[gate] += 1
    inferred = [name for name, instantiated in gates.values() if not instantiated]
    widths = [width[name] for name in inferred]
    print(f"clock gates: {len(gates)}, of them {len(inferred)} inferred and {len(gates) - len(inferred)} unit gates")
    print(f"{'unit':16s} {'flops':>7s} {'inferred':>9s} {'share':>7s} {'unit gate only':>15s}")
    total = Counter()
    for unit in sorted(per_unit):
        row = per_unit[unit]
        total.update(row)
        print(f"{unit:16s} {row['flops']:7d} {row['inferred']:9d} {100.0 * row['inferred'] / row['flops']:6.1f}% {row['unit gate']:15d}")
    print(f"{'total':16s} {total['flops']:7d} {total['inferred']:9d} {100.0 * total['inferred'] / total['flops']:6.1f}% {total['unit gate']:15d}")
    if widths:
        spread = Counter(widths)
        print(f"inferred gate width: smallest {min(widths)}, mean {sum(widths) / len(widths):.2f}, largest {max(widths)}")
        print("width histogram: " + ", ".join(f"{w}: {spread[w]}" for w in sorted(spread)))
    below = sum(1 for name in inferred if sources[name] in gates)
    print(f"inferred gates below a unit gate: {below}; on the clock net itself: {len(inferred) - below}")
    print("GATING REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
