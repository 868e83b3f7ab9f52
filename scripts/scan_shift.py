#!/usr/bin/env python3
"""Traces the scan chains of the routed netlist and shifts a pattern through every chain in the simulator."""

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
CLOCK_GATE_CELL = re.compile(r"^sg13g2_\w*lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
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
        body = re.search(r"\bmodule\s+dre\b(.*?)\bendmodule\b", self.text, re.S)
        if not body:
            raise CheckError(f"{self.path}: no module dre")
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


# Chains

def read_stitch_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "flops"]:
        raise CheckError(f"{path}: no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit():
            raise CheckError(f"{path}: unparsed line: {line}")
        last = fields[-1].replace("\\", "")
        chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]), "last": last}
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def trace_chain(netlist, index):
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    flops = []
    parities = []
    problems = []
    net = port_in
    parity = 0
    visited = set()
    while True:
        reached = netlist.reach(net, parity)
        scan_pins = [(item[0], link) for kind, item, link in reached
                     if kind == "pin" and item[1] == "SCD" and SCAN_FLOP_CELL.match(netlist.cells[item[0]][0])]
        ports = [(item, link) for kind, item, link in reached if kind == "net" and item in netlist.outputs]
        scan_ports = [(item, link) for item, link in ports if item.startswith("scan_out[")]
        if len(scan_pins) + len(scan_ports) > 1:
            targets = [name for name, _ in scan_pins] + [item for item, _ in scan_ports]
            problems.append(f"forks after {len(flops)} flops into {', '.join(targets[:4])}")
            break
        if scan_ports:
            item, link = scan_ports[0]
            if item != port_out:
                problems.append(f"ends on {item}")
            return flops, parities, link, problems
        if not scan_pins:
            problems.append(f"breaks after {len(flops)} flops at net {net}")
            break
        name, link = scan_pins[0]
        if name in visited:
            problems.append(f"loops back to {name}")
            break
        visited.add(name)
        flops.append(name)
        parities.append(link)
        net = netlist.cells[name][1].get("Q", "")
        parity = link
    return flops, parities, None, problems


def check_structure(netlist, report):
    chains = []
    problems = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        flops, parities, out_parity, chain_problems = trace_chain(netlist, index)
        expected = report[index]
        if len(flops) != expected["flops"]:
            chain_problems.append(f"{len(flops)} flops traced, {expected['flops']} stitched")
        if flops and flops[-1] != expected["last"]:
            chain_problems.append(f"last flop {flops[-1]}, stitched {expected['last']}")
        clocks = {}
        for name in flops:
            clock_net = netlist.cells[name][1].get("CLK", "")
            kind, source, parity = netlist.source(clock_net)
            key = source if kind == "port" and parity == 0 else f"{kind} {source}"
            clocks[key] = clocks.get(key, 0) + 1
            enable = netlist.source(netlist.cells[name][1].get("SCE", ""))
            if enable[:1] + enable[1:2] != ("port", "scan_en") or enable[2] != 0:
                chain_problems.append(f"{name} takes its shift enable from {enable[1]}")
        if set(clocks) - {expected["clock"]}:
            chain_problems.append(f"clocks {clocks}, stitched on {expected['clock']}")
        on_chain.update(flops)
        chains.append({
            "index": index,
            "flops": flops,
            "parities": parities,
            "out_parity": out_parity if out_parity is not None else 0,
            "problems": chain_problems,
        })
        problems += [f"chain {index}: {text}" for text in chain_problems]
    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP_CELL.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    return chains, problems, len(scan_flops)


# Simulation

def write_map(path, netlist, chains, report):
    lengths = [report[index]["flops"] for index in range(CHAIN_COUNT)]
    traced = [len(chain["flops"]) for chain in chains]
    longest = max(lengths + traced + [1])

    def bits(values):
        return f"{longest}'b" + "".join(str(value) for value in reversed(values + [0] * (longest - len(values))))

    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the routed netlist and the stitch report\n\n")
        out.write("package scan_shift_map;\n")
        out.write(f"  localparam int CHAINS = {CHAIN_COUNT};\n")
        out.write(f"  localparam int MAX_LENGTH = {longest};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"  localparam int TRACED [CHAINS] = '{{{', '.join(map(str, traced))}}};\n")
        out.write(f"  localparam bit OUT_INVERT [CHAINS] = '{{{', '.join(str(chain['out_parity']) for chain in chains)}}};\n")
        out.write("  localparam bit [MAX_LENGTH-1:0] FLOP_INVERT [CHAINS] = '{\n    ")
        out.write(",\n    ".join(bits(chain["parities"]) for chain in chains))
        out.write("\n  };\nendpackage\n\n")
        out.write("module scan_shift_probe (\n")
        out.write("  output logic [scan_shift_map::MAX_LENGTH-1:0] flop_bits [scan_shift_map::CHAINS]\n);\n")
        for chain in chains:
            index = chain["index"]
            out.write(f"\n  // chain {index}\n")
            for position, name in enumerate(chain["flops"]):
                q_net = netlist.cells[name][1]["Q"]
                out.write(f"  assign flop_bits[{index}][{position}] = scan_shift_tb.dut.{Netlist.reference(q_net)};\n")
            for position in range(len(chain["flops"]), longest):
                out.write(f"  assign flop_bits[{index}][{position}] = 1'b0;\n")
        out.write("endmodule\n")


def simulate(args, netlist, chains, report, work, label):
    os.makedirs(work, exist_ok=True)
    map_path = os.path.join(work, "scan_shift_map.sv")
    write_map(map_path, netlist, chains, report)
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
                             r"flops (\d+) flop_errors (\d+)$", text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    mismatches = re.findall(r"^MISMATCH .*$", text, re.M)
    for line in mismatches[:10]:
        print(f"  {line}")
    if code != 0:
        problems.append(f"simulator exit {code}, see {log_path}")
    if "SCAN SHIFT DONE" not in text:
        problems.append("the bench did not finish clean")
    for chain in chains:
        index = chain["index"]
        if index not in results:
            problems.append(f"chain {index}: no result line in {log_path}")
            continue
        length, outputs, output_errors, flops, flop_errors = results[index]
        if output_errors or flop_errors:
            problems.append(f"chain {index}: {output_errors} of {outputs} output bits and "
                            f"{flop_errors} of {flops} flop bits wrong")
        elif outputs < length or flops != len(chain["flops"]) or flops == 0:
            problems.append(f"chain {index}: only {outputs} output bits and {flops} flops checked")
    return problems, results


def run_check(args, netlist_path, work, label):
    netlist = Netlist(netlist_path)
    report = read_stitch_report(args.chains)
    chains, structure_problems, flop_count = check_structure(netlist, report)
    sim_problems, results = simulate(args, netlist, chains, report, work, label)

    print(f"{label}: {netlist_path}, {flop_count} scan flops")
    print(f"{'chain':>5} {'clock':<9} {'stitched':>8} {'traced':>6} {'out bits':>8} {'flop bits':>9} {'errors':>6}  result")
    for chain in chains:
        index = chain["index"]
        outputs, errors, flops = "-", "-", "-"
        if index in results:
            _, outputs, output_errors, flops, flop_errors = results[index]
            errors = output_errors + flop_errors
        failed = chain["problems"] or any(text.startswith(f"chain {index}:") for text in sim_problems)
        print(f"{index:>5} {report[index]['clock']:<9} {report[index]['flops']:>8} {len(chain['flops']):>6} "
              f"{outputs:>8} {flops:>9} {errors:>6}  {'FAIL' if failed else 'pass'}")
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


def selftest(args):
    netlist = Netlist(args.netlist)
    report = read_stitch_report(args.chains)
    chains, problems, _ = check_structure(netlist, report)
    if problems:
        raise CheckError("self-test needs a netlist whose chains pass: " + "; ".join(problems[:3]))
    flops = {chain["index"]: chain["flops"] for chain in chains}
    same_length = [index for index in range(8) if len(flops[index]) == len(flops[0])]
    if len(same_length) < 2:
        raise CheckError("self-test: no two chains of one length")
    cases = [
        ("within chain 3", flops[3][len(flops[3]) // 3], flops[3][2 * len(flops[3]) // 3]),
        (f"across chains 0 and {same_length[1]}", flops[0][len(flops[0]) // 2],
         flops[same_length[1]][len(flops[0]) // 2]),
    ]
    survivors = []
    for number, (label, first, second) in enumerate(cases, 1):
        work = os.path.join(args.work, f"selftest_{number}")
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, "dre_swapped.v")
        swap_scan_inputs(netlist, first, second, path)
        print(f"\nself-test {number}: scan inputs of {first} and {second} swapped ({label})")
        structure_problems, sim_problems = run_check(args, path, work, f"self-test {number}")
        if not structure_problems:
            survivors.append(f"{label}: the chain trace passed")
        if not sim_problems:
            survivors.append(f"{label}: the simulation passed")
    print()
    if survivors:
        for text in survivors:
            print(f"SELF-TEST FAIL: {text}")
        return 1
    print("SELF-TEST PASS: both swapped netlists failed the trace and the simulation")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {seed} and {plusargs} to fill in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", type=int, default=0, help="shift cycles (default twice the longest chain)")
    parser.add_argument("--selftest", action="store_true", help="run on two netlists with swapped scan inputs")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: no file {path}")
            return 1
    try:
        if args.selftest:
            return selftest(args)
        structure_problems, sim_problems = run_check(args, args.netlist, args.work, "scan shift")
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
