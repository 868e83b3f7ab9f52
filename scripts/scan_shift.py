#!/usr/bin/env python3
"""Holds the scan chain list to the routed netlist and shifts a pattern through every chain in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 10
SIM_TIMEOUT = 1800
BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf\w+$")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
FLOP_CHECKS = 16
BENCH_PINS = ("scan_en", "test_mode", "rst_core_n", "rst_pix_n", "rst_cfg_n")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_\w*lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


# Netlist

class Netlist:
    def __init__(self, path, design):
        self.path = path
        self.design = design
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.loads = {}
        self.driver = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.parse()

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token.split()[0]
        return re.sub(r"\s+", "", token)

    @staticmethod
    def reference(net):
        return net + " " if net.startswith("\\") else net

    def parse(self):
        body = re.search(rf"\bmodule\s+{re.escape(self.design)}\b(.*?)\bendmodule\b", self.text, re.S)
        if not body:
            raise CheckError(f"{self.path}: no module {self.design}")
        offset = body.start(1)
        start = 0
        text = body.group(1)
        for end in [match.start() for match in re.finditer(";", text)]:
            statement = text[start:end].strip()
            span = (offset + start, offset + end)
            start = end + 1
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_ports(keyword, statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed assign: {statement[:80]}")
                self.assigns[self.net_name(match.group(1))] = self.net_name(match.group(2))
            elif statement.startswith("("):
                continue
            else:
                self.add_instance(statement, span)
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append(("assign", target))
        if not self.cells:
            raise CheckError(f"{self.path}: no instance read")

    def declare_ports(self, direction, statement):
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if not match:
            raise CheckError(f"unparsed port declaration: {statement[:80]}")
        name = match.group(4)
        names = [name]
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (self.inputs if direction == "input" else self.outputs).update(names)

    def add_instance(self, statement, span):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = self.net_name(net)
        self.cells[name] = (cell, pins)
        self.spans[name] = span
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not cell.startswith("RM_"):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    # Loads reached from a net through buffers, inverters and assigns, with the inversion count
    def reach(self, net, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("net", net, parity)]
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                found += self.reach(pin, parity, seen)
                continue
            cell, pins = self.cells[name]
            if BUFFER_CELL.match(cell) and pin == "A":
                found += self.reach(pins.get("X", ""), parity, seen)
            elif INVERTER_CELL.match(cell) and pin == "A":
                found += self.reach(pins.get("Y", ""), parity ^ 1, seen)
            else:
                found.append(("pin", (name, pin), parity))
        return found

    # Port or cell output behind a net, back through buffers and inverters
    def source(self, net):
        parity = 0
        for _ in range(10000):
            if net in self.inputs:
                return ("port", net, parity)
            if net in self.assigns.keys() and net not in self.driver:
                net = self.assigns[net]
                continue
            if net not in self.driver:
                return ("none", net, parity)
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if BUFFER_CELL.match(cell):
                net = pins.get("A", "")
            elif INVERTER_CELL.match(cell):
                net = pins.get("A", "")
                parity ^= 1
            elif CLOCK_GATE_CELL.match(cell) and pin == "GCLK":
                net = pins.get("CLK", "")
            else:
                return ("cell", name, parity)
        raise CheckError(f"loop behind net {net}")


# Chain list

def read_scan_list(path, design):
    periods = {}
    holds = {}
    chains = {}
    names = set()
    header = {}
    end = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}, line {number}"
        if end is not None:
            raise CheckError(f"{where}: text after the end line")
        key = fields[0]
        try:
            if key in ("format", "design") and len(fields) >= 2:
                header[key] = fields[1:]
            elif key == "shift_clock" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif key == "hold" and len(fields) == 4 and set(fields[2:]) <= {"0", "1"}:
                holds[fields[1]] = (int(fields[2]), int(fields[3]))
            elif key == "chain" and len(fields) == 9:
                index = int(fields[1])
                if index in chains:
                    raise CheckError(f"{where}: chain {index} twice")
                chains[index] = {"index": index, "in": fields[2], "out": fields[3], "clock": fields[4],
                                 "edge": fields[5], "length": int(fields[6]), "lockups": int(fields[7]),
                                 "inverted": int(fields[8]), "cells": []}
            elif key == "cell" and len(fields) == 7 and fields[3] in ("flop", "lockup"):
                index, position = int(fields[1]), int(fields[2])
                if index not in chains:
                    raise CheckError(f"{where}: cell of chain {index}, which has no chain line")
                cells = chains[index]["cells"]
                if position != len(cells) + 1:
                    raise CheckError(f"{where}: position {position} after {len(cells)}")
                if fields[6] in names:
                    raise CheckError(f"{where}: {fields[6]} is listed twice")
                names.add(fields[6])
                cells.append({"kind": fields[3], "inverted": int(fields[4]), "cell": fields[5], "name": fields[6]})
            elif key == "end" and len(fields) == 5 and fields[2] == "flops" and fields[4] == "lockups":
                end = (int(fields[1]), int(fields[3]))
            else:
                raise CheckError(f"{where}: unparsed line: {line}")
        except ValueError:
            raise CheckError(f"{where}: unparsed line: {line}")
    if header.get("format") != ["dre_scan_chains", "1"] or header.get("design") != [design]:
        raise CheckError(f"{path}: no format 1 header for design {design}")
    if end is None:
        raise CheckError(f"{path}: no end line, the list is cut short")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in chains.values():
        chain["flops"] = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        if len(chain["flops"]) != chain["length"] or len(chain["cells"]) != chain["length"] + chain["lockups"]:
            raise CheckError(f"{path}: chain {chain['index']} has {len(chain['cells'])} cell lines for "
                             f"length {chain['length']} and {chain['lockups']} lockups")
    totals = (sum(chain["length"] for chain in chains.values()), sum(chain["lockups"] for chain in chains.values()))
    if totals != end:
        raise CheckError(f"{path}: end line counts {end}, chains hold {totals}")
    missing = [pin for pin in BENCH_PINS if pin not in holds]
    unknown = [pin for pin in holds if pin not in BENCH_PINS]
    if missing or unknown:
        raise CheckError(f"{path}: held pins differ from the bench's: missing {missing}, unknown {unknown}")
    clocks = {chain["clock"] for chain in chains.values()}
    if set(periods) != clocks or len(set(periods.values())) != 1:
        raise CheckError(f"{path}: shift clocks {periods} do not match the chains' clocks {sorted(clocks)} "
                         f"at one period")
    return {"path": path, "periods": periods, "holds": holds, "chains": chains}


# Chains of the netlist

def trace_chain(netlist, index):
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    items = []
    problems = []
    net = port_in
    parity = 0
    visited = set()
    while True:
        reached = netlist.reach(net, parity)
        scan_pins = []
        for kind, item, link in reached:
            if kind != "pin":
                continue
            cell = netlist.cells[item[0]][0]
            if item[1] == "SCD" and SCAN_FLOP_CELL.match(cell):
                scan_pins.append((item[0], "flop", link))
            elif item[1] == "D" and LATCH_CELL.match(cell):
                scan_pins.append((item[0], "lockup", link))
        ports = [(item, link) for kind, item, link in reached if kind == "net" and item in netlist.outputs]
        scan_ports = [(item, link) for item, link in ports if item.startswith("scan_out[")]
        if len(scan_pins) + len(scan_ports) > 1:
            targets = [name for name, _, _ in scan_pins] + [item for item, _ in scan_ports]
            problems.append(f"forks after {len(items)} cells into {', '.join(targets[:4])}")
            break
        if scan_ports:
            item, link = scan_ports[0]
            if item != port_out:
                problems.append(f"ends on {item}")
            return items, link, problems
        if not scan_pins:
            problems.append(f"breaks after {len(items)} cells at net {net}")
            break
        name, kind, link = scan_pins[0]
        if name in visited:
            problems.append(f"loops back to {name}")
            break
        visited.add(name)
        items.append({"name": name, "kind": kind, "inverted": link})
        net = netlist.cells[name][1].get("Q", "")
        parity = link
    return items, None, problems


def check_structure(netlist, scan_list):
    problems = []
    on_chain = set()
    results = {}
    for index in range(CHAIN_COUNT):
        listed = scan_list["chains"][index]
        items, out_parity, chain_problems = trace_chain(netlist, index)
        if (listed["in"], listed["out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            chain_problems.append(f"listed on ports {listed['in']} and {listed['out']}")
        for position, (traced, cell) in enumerate(zip(items, listed["cells"]), 1):
            if (traced["name"], traced["kind"]) != (cell["name"], cell["kind"]):
                chain_problems.append(f"position {position} is {traced['kind']} {traced['name']} in the netlist, "
                                      f"{cell['kind']} {cell['name']} in the list")
                break
            if traced["inverted"] != cell["inverted"]:
                chain_problems.append(f"position {position} ({cell['name']}) inverted {traced['inverted']}, "
                                      f"listed {cell['inverted']}")
                break
        if len(items) != len(listed["cells"]):
            chain_problems.append(f"{len(items)} cells traced, {len(listed['cells'])} listed")
        if out_parity is not None and out_parity != listed["inverted"]:
            chain_problems.append(f"scan_out inverted {out_parity}, listed {listed['inverted']}")
        expected_clock = (listed["clock"], {"rising": 0, "falling": 1}.get(listed["edge"]))
        clocks = {}
        for item in items:
            if item["kind"] != "flop":
                continue
            name = item["name"]
            kind, source, parity = netlist.source(netlist.cells[name][1].get("CLK", ""))
            key = (source, parity) if kind == "port" else (f"{kind} {source}", None)
            clocks[key] = clocks.get(key, 0) + 1
            enable = netlist.source(netlist.cells[name][1].get("SCE", ""))
            if enable[:2] != ("port", "scan_en") or enable[2] != 0:
                chain_problems.append(f"{name} takes its shift enable from {enable[1]}")
        if set(clocks) - {expected_clock}:
            chain_problems.append(f"clocks {clocks}, listed on {listed['clock']} {listed['edge']}")
        on_chain.update(item["name"] for item in items)
        results[index] = {"traced": sum(item["kind"] == "flop" for item in items), "problems": chain_problems}
        problems += [f"chain {index}: {text}" for text in chain_problems]
    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP_CELL.match(cell)]

    # Every clock gate, instantiated or inferred, takes its test enable from scan_en as the flops do,
    # or the flops behind it stop in shift.
    gates = sorted(name for name, (cell, _) in netlist.cells.items() if CLOCK_GATE_CELL.match(cell))
    for name in gates:
        enable = netlist.source(netlist.cells[name][1].get("SCE", ""))
        if enable[:2] != ("port", "scan_en") or enable[2] != 0:
            problems.append(f"clock gate {name} takes its test enable from {enable[1]}")
    print(f"scan shift: {len(gates)} clock gates checked for their test enable")

    # A spare flop, whose clock and shift enable a tie cell holds low, takes no part in shift
    def tied_low(name, pin):
        kind, source, _ = netlist.source(netlist.cells[name][1].get(pin, ""))
        return kind == "cell" and netlist.cells[source][0] == "sg13g2_tielo"

    off_chain = [name for name in scan_flops if name not in on_chain]
    spares = [name for name in off_chain if tied_low(name, "CLK") and tied_low(name, "SCE")]
    off_chain = [name for name in off_chain if name not in spares]
    if spares:
        print(f"scan shift: {len(spares)} spare scan flops, clock and shift enable tied low, on no chain")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    return results, problems, len(scan_flops) - len(spares)


# Simulation

def write_map(path, netlist, scan_list):
    chains = [scan_list["chains"][index] for index in range(CHAIN_COUNT)]
    lengths = [chain["length"] for chain in chains]
    longest = max(lengths + [1])
    period = next(iter(scan_list["periods"].values()))

    def bits(values):
        return f"{longest}'b" + "".join(str(value) for value in reversed(values + [0] * (longest - len(values))))

    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the scan chain list and the routed netlist\n\n")
        out.write(f"`define SCAN_SHIFT_TOP {netlist.design}\n\n")
        out.write("package scan_shift_map;\n")
        out.write(f"  localparam int CHAINS = {CHAIN_COUNT};\n")
        out.write(f"  localparam int MAX_LENGTH = {longest};\n")
        out.write(f"  localparam int FLOP_CHECKS = {FLOP_CHECKS};\n")
        out.write(f"  localparam real HALF_PERIOD = {period / 2};\n")
        for pin in BENCH_PINS:
            out.write(f"  localparam bit SHIFT_{pin.upper()} = 1'b{scan_list['holds'][pin][0]};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"  localparam bit OUT_INVERT [CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};\n")
        out.write("  localparam bit [MAX_LENGTH-1:0] FLOP_INVERT [CHAINS] = '{\n    ")
        flop_inversions = [[cell["inverted"] for cell in chain["cells"] if cell["kind"] == "flop"] for chain in chains]
        out.write(",\n    ".join(bits(values) for values in flop_inversions))
        out.write("\n  };\nendpackage\n\n")
        out.write("module scan_shift_probe (\n")
        out.write("  output logic [scan_shift_map::MAX_LENGTH-1:0] flop_bits [scan_shift_map::CHAINS]\n);\n")
        for chain in chains:
            index = chain["index"]
            out.write(f"\n  // chain {index}\n")
            for position, name in enumerate(chain["flops"]):
                # A listed name that the netlist lacks reads as X, so that its checks fail.
                q_net = netlist.cells.get(name, (None, {}))[1].get("Q")
                value = f"scan_shift_tb.dut.{Netlist.reference(q_net)}" if q_net else "1'bx"
                out.write(f"  assign flop_bits[{index}][{position}] = {value};\n")
            for position in range(len(chain["flops"]), longest):
                out.write(f"  assign flop_bits[{index}][{position}] = 1'b0;\n")
        out.write("endmodule\n")


def simulate(args, netlist, scan_list, work, label):
    os.makedirs(work, exist_ok=True)
    map_path = os.path.join(work, "scan_shift_map.sv")
    write_map(map_path, netlist, scan_list)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        for path in args.models + [netlist.path, map_path,
                                   os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")
    plusargs = f"+shifts={args.shifts}" if args.shifts else ""
    command = shlex.split(args.simulator.format(files=shlex.quote(file_list), top="scan_shift_tb",
                                                seed=args.seed, plusargs=plusargs))
    log_path = os.path.join(work, "sim.log")
    print(f"{label}: simulating in {work}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        code = result.returncode
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {SIM_TIMEOUT} s"], {}
    except OSError as error:
        return [f"simulator did not start: {error}"], {}
    text = open(log_path).read()
    problems = []
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) outputs (\d+) output_errors (\d+) "
                             r"flop_checks (\d+) flop_errors (\d+)$", text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    mismatches = re.findall(r"^MISMATCH .*$", text, re.M)
    for line in mismatches[:10]:
        print(f"  {line}")
    if code != 0:
        problems.append(f"simulator exit {code}, see {log_path}")
    if "SCAN SHIFT DONE" not in text:
        problems.append("the bench did not finish clean")
    for index in range(CHAIN_COUNT):
        chain = scan_list["chains"][index]
        if index not in results:
            problems.append(f"chain {index}: no result line in {log_path}")
            continue
        length, outputs, output_errors, flop_checks, flop_errors = results[index]
        if output_errors or flop_errors:
            problems.append(f"chain {index}: {output_errors} of {outputs} output bits and "
                            f"{flop_errors} of {flop_checks} flop bits wrong")
        elif length != chain["length"] or outputs < length or flop_checks != FLOP_CHECKS * length or length == 0:
            problems.append(f"chain {index}: only {outputs} output bits and {flop_checks} flop bits checked")
    return problems, results


def run_check(args, netlist_path, list_path, work, label):
    netlist = Netlist(netlist_path, args.design)
    scan_list = read_scan_list(list_path, args.design)
    structure, structure_problems, flop_count = check_structure(netlist, scan_list)
    sim_problems, results = simulate(args, netlist, scan_list, work, label)

    print(f"{label}: {netlist_path} against {list_path}, {flop_count} scan flops")
    print(f"{'chain':>5} {'clock':<9} {'listed':>6} {'traced':>6} {'out bits':>8} {'flop bits':>9} {'errors':>6}  result")
    for index in range(CHAIN_COUNT):
        listed = scan_list["chains"][index]
        outputs, errors, flop_checks = "-", "-", "-"
        if index in results:
            _, outputs, output_errors, flop_checks, flop_errors = results[index]
            errors = output_errors + flop_errors
        failed = structure[index]["problems"] or any(text.startswith(f"chain {index}:") for text in sim_problems)
        print(f"{index:>5} {listed['clock']:<9} {listed['length']:>6} {structure[index]['traced']:>6} "
              f"{outputs:>8} {flop_checks:>9} {errors:>6}  {'FAIL' if failed else 'pass'}")
    for text in structure_problems:
        print(f"  structure: {text}")
    for text in sim_problems:
        print(f"  simulation: {text}")
    return structure_problems, sim_problems


# Bad inputs for the self-test: two scan connections swapped
def swap_scan_inputs(netlist, first, second, path):
    text = netlist.text
    edits = []
    for name, other in ((first, second), (second, first)):
        start, end = netlist.spans[name]
        statement = text[start:end]
        net = netlist.cells[other][1]["SCD"]
        new, count = re.subn(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({Netlist.reference(net)})", statement)
        if count != 1:
            raise CheckError(f"self-test: no single SCD connection on {name}")
        edits.append((start, end, new))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(path, "w") as out:
        out.write(text)


# A bad netlist for the self-test: the test enable of the first inferred gate in front of a flop of
# the chain, or of the RTL's own gate where the level has no other, moved to a tie-low net
def tie_gate_enable(netlist, scan_list, chain, path):
    ties = [pins["L_LO"] for cell, pins in netlist.cells.values() if cell == "sg13g2_tielo" and "L_LO" in pins]
    if not ties:
        raise CheckError("self-test: no tie-low cell with a net")
    gates = []
    for name in scan_list["chains"][chain]["flops"]:
        net = netlist.cells[name][1].get("CLK", "")
        for _ in range(100):
            driver = netlist.driver.get(net)
            if driver is None:
                break
            cell, pins = netlist.cells[driver[0]]
            if CLOCK_GATE_CELL.match(cell):
                gates.append(driver[0])
                break
            if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                break
            net = pins.get("A", "")
    inferred = [name for name in gates if not name.endswith(".u_cell")]
    if not gates:
        raise CheckError(f"self-test: no flop of chain {chain} behind a clock gate")
    gate = (inferred or gates)[0]
    start, end = netlist.spans[gate]
    statement, count = re.subn(r"\.SCE\s*\([^()]*\)", lambda _: f".SCE({Netlist.reference(ties[0])})",
                               netlist.text[start:end])
    if count != 1:
        raise CheckError(f"self-test: no single SCE connection on {gate}")
    with open(path, "w") as out:
        out.write(netlist.text[:start] + statement + netlist.text[end:])
    return gate


# Bad lists for the self-test, written from the good one
def write_list_with(path, source, edit):
    with open(source) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as out:
        out.write("\n".join(edit(lines)) + "\n")


def swap_listed(lines, chain, position):
    cells = [number for number, line in enumerate(lines)
             if line.split()[:3] == ["cell", str(chain), str(position)]
             or line.split()[:3] == ["cell", str(chain), str(position + 1)]]
    if len(cells) != 2:
        raise CheckError(f"self-test: no positions {position} and {position + 1} on chain {chain}")
    first, second = (lines[number].split() for number in cells)
    first[4:], second[4:] = second[4:], first[4:]
    lines[cells[0]], lines[cells[1]] = " ".join(first), " ".join(second)
    return lines


def drop_last_listed(lines, chain):
    cells = [number for number, line in enumerate(lines) if line.split()[:2] == ["cell", str(chain)]]
    chain_line = [number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain)]]
    end_line = [number for number, line in enumerate(lines) if line.split()[:1] == ["end"]]
    if not cells or len(chain_line) != 1 or len(end_line) != 1:
        raise CheckError(f"self-test: chain {chain} not found in the list")
    fields = lines[chain_line[0]].split()
    fields[6] = str(int(fields[6]) - 1)
    lines[chain_line[0]] = " ".join(fields)
    fields = lines[end_line[0]].split()
    fields[1] = str(int(fields[1]) - 1)
    lines[end_line[0]] = " ".join(fields)
    del lines[cells[-1]]
    return lines


# A good pair for the self-test: a lockup latch after one flop of a chain, in the netlist and the list
def insert_lockup(netlist, scan_list, chain, position, netlist_path, list_path):
    flops = scan_list["chains"][chain]["flops"]
    before, after = flops[position - 1], flops[position]
    pins = netlist.cells[before][1]
    text = netlist.text
    start, end = netlist.spans[after]
    statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(scan_lockup_test_q)", text[start:end])
    wire = re.search(r"^\s*wire\b", text, re.M)
    if count != 1 or not wire or wire.start() > start:
        raise CheckError(f"self-test: cannot put a latch before {after}")
    close = text.index("endmodule", end)
    latch = (f" sg13g2_dllrq_1 scan_lockup_test (.D({Netlist.reference(pins['Q'])}), "
             f".GATE_N({Netlist.reference(pins['CLK'])}), .RESET_B({Netlist.reference(pins['RESET_B'])}), "
             f".Q(scan_lockup_test_q));\n")
    with open(netlist_path, "w") as out:
        out.write(text[:wire.start()] + "\n wire scan_lockup_test_q;" + text[wire.start():start] + statement
                  + text[end:close] + latch + text[close:])

    with open(scan_list["path"]) as handle:
        lines = handle.read().splitlines()
    edited = []
    for line in lines:
        fields = line.split()
        if fields[:2] == ["chain", str(chain)]:
            fields[7] = str(int(fields[7]) + 1)
        elif fields[:1] == ["end"]:
            fields[3] = str(int(fields[3]) + 1)
        elif fields[:2] == ["cell", str(chain)] and int(fields[2]) > position:
            fields[2] = str(int(fields[2]) + 1)
        else:
            edited.append(line)
            if fields[:3] == ["cell", str(chain), str(position)]:
                edited.append(f"cell {chain} {position + 1} lockup 0 sg13g2_dllrq_1 scan_lockup_test")
            continue
        edited.append(" ".join(fields))
    with open(list_path, "w") as out:
        out.write("\n".join(edited) + "\n")


def selftest(args):
    netlist = Netlist(args.netlist, args.design)
    scan_list = read_scan_list(args.chains, args.design)
    _, problems, _ = check_structure(netlist, scan_list)
    if problems:
        raise CheckError("self-test needs a netlist and list that agree: " + "; ".join(problems[:3]))
    flops = {index: scan_list["chains"][index]["flops"] for index in range(CHAIN_COUNT)}
    same_length = [index for index in range(8) if len(flops[index]) == len(flops[0])]
    if len(same_length) < 2:
        raise CheckError("self-test: no two chains of one length")

    # Netlists with two scan inputs swapped, against the good list
    cases = [
        ("within chain 3", flops[3][len(flops[3]) // 3], flops[3][2 * len(flops[3]) // 3]),
        (f"across chains 0 and {same_length[1]}", flops[0][len(flops[0]) // 2],
         flops[same_length[1]][len(flops[0]) // 2]),
    ]
    runs = []
    for number, (label, first, second) in enumerate(cases, 1):
        work = os.path.join(args.work, f"selftest_{number}")
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, f"{args.design}_swapped.v")
        swap_scan_inputs(netlist, first, second, path)
        runs.append((label, f"scan inputs of {first} and {second} swapped in the netlist", path, args.chains, work))

    # A clock gate whose test enable is tied low, against the good list
    work = os.path.join(args.work, f"selftest_{len(runs) + 1}")
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{args.design}_gate_tied.v")
    gate = tie_gate_enable(netlist, scan_list, 3, path)
    runs.append(("gate test enable", f"test enable of clock gate {gate} on a tie-low net in the netlist", path,
                 args.chains, work))

    # Bad lists against the good netlist
    lists = [
        ("list order", "positions 300 and 301 of chain 6 swapped in the list",
         lambda lines: swap_listed(lines, 6, 300)),
        ("list length", "the last flop of chain 8 left out of the list", lambda lines: drop_last_listed(lines, 8)),
    ]
    for number, (label, text, edit) in enumerate(lists, len(runs) + 1):
        work = os.path.join(args.work, f"selftest_{number}")
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, f"{args.design}_scan_chains.txt")
        write_list_with(path, args.chains, edit)
        runs.append((label, text, args.netlist, path, work))

    # A latch that the list marks, which must pass
    lockup_work = os.path.join(args.work, f"selftest_{len(runs) + 1}")
    os.makedirs(lockup_work, exist_ok=True)
    lockup_netlist = os.path.join(lockup_work, f"{args.design}_lockup.v")
    lockup_list = os.path.join(lockup_work, f"{args.design}_scan_chains.txt")
    insert_lockup(netlist, scan_list, 8, 100, lockup_netlist, lockup_list)

    survivors = []
    for number, (label, text, netlist_path, list_path, work) in enumerate(runs, 1):
        print(f"\nself-test {number}: {text} ({label})")
        structure_problems, sim_problems = run_check(args, netlist_path, list_path, work, f"self-test {number}")
        if not structure_problems:
            survivors.append(f"{label}: the chain trace passed")
        if not sim_problems:
            survivors.append(f"{label}: the simulation passed")
    number = len(runs) + 1
    print(f"\nself-test {number}: a lockup latch after position 100 of chain 8, in the netlist and the list")
    structure_problems, sim_problems = run_check(args, lockup_netlist, lockup_list, lockup_work,
                                                 f"self-test {number}")
    if structure_problems or sim_problems:
        survivors.append("lockup latch: the good netlist and list failed")
    print()
    if survivors:
        for text in survivors:
            print(f"SELF-TEST FAIL: {text}")
        return 1
    print(f"SELF-TEST PASS: all {len(runs)} bad inputs failed the trace and the simulation, "
          f"and the netlist with a lockup latch passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="dre", help="top module of the netlist")
    parser.add_argument("--chains", required=True, help="scan chain list of the final database")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {seed} and {plusargs} to fill in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", type=int, default=0, help="shift cycles (default twice the longest chain)")
    parser.add_argument("--selftest", action="store_true",
                        help="run on two netlists with swapped scan inputs, one with a gate's test enable tied low, "
                        "two bad lists and a lockup latch")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: no file {path}")
            return 1
    try:
        if args.selftest:
            return selftest(args)
        structure_problems, sim_problems = run_check(args, args.netlist, args.chains, args.work, "scan shift")
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    if structure_problems or sim_problems:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
