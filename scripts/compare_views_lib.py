#!/usr/bin/env python3
"""Compares each corner's timing model of each mode with the routed block's own timing at its ports."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
STA_TIMEOUT = 1800
TCL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "views_ports.tcl")

# Model and block may differ by the table error, and by more where the chip's driver sits on a
# clock port. The model's arcs are tables over the slews at its pins, which the timer
# interpolates (under 7 ps here with ideal clock ports). It also gives each clock port one lumped
# capacitance, so a driver there sees none of the port wire's resistance. On clk_cfg, whose port
# wire is the longest (98 fF at the slow corner), that moved setup and hold by up to 27 ps.
TABLE_TOLERANCE_NS = 0.010
CLOCK_PORT_ALLOWANCE_NS = 0.020

# The model writer leaves out path exceptions with -through or -to. In scan shift the reset ports
# launch the reset copies that cross into the other domains' synchronizers, and the shift
# constraints bound those crossings with set_max_delay and set_false_path -to the synchronizer
# cells, which no model can carry. A reset port's figure that differs from the block's for that
# reason alone is waived and listed, and it must still agree with the block timed without those
# exceptions.
EXCEPTION = re.compile(r"^set_(false_path|max_delay|min_delay|multicycle_path)\b.*\s-(rise_|fall_)?(to|through)\s")
WAIVABLE = {"shift": ["rst_*_n"]}

# Constraints that both sides share. Port delays, uncertainty, drivers and loads are left out and
# set below, the drivers and loads from the specification's limits.
SHARED = ("create_clock", "set_propagated_clock", "set_case_analysis", "set_timing_derate")
OWN = ("set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_driving_cell", "set_load")


class CheckError(Exception):
    pass


def statements(text):
    """The SDC's statements, continuation lines joined."""
    found = []
    pending = ""
    for line in text.splitlines():
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.endswith("\\"):
            pending = line[:-1].rstrip()
            continue
        if line.strip() and not line.lstrip().startswith("#"):
            found.append(line.strip())
    return found


def port_clocks(lines, patterns):
    """Clock of every budgeted port that the mode's limits name, ports held constant left out."""
    constants = set()
    for line in lines:
        match = re.match(r"set_case_analysis [01] \[get_ports \{([^}]+)\}\]$", line)
        if match:
            constants.add(match.group(1))
    clocks = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]$", line)
        if not match or match.group(3) in constants:
            continue
        port = match.group(3)
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            if clocks.setdefault(port, match.group(2)) != match.group(2):
                raise CheckError(f"{port} has budgets on {clocks[port]} and {match.group(2)}")
    return clocks


def periods(lines):
    found = {}
    for line in lines:
        match = re.match(r"create_clock -name (\w+) -period ([0-9.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def names(entry):
    return [entry["name"]] if isinstance(entry["name"], str) else list(entry["name"])


def mode_limits(limits, mode):
    """Port name patterns with a budget, and the clock periods, of one mode in the specification's limits."""
    with open(limits, "rb") as file:
        timing = tomllib.load(file).get("timing", {})
    patterns = [name for entry in timing.get("port", []) if mode in entry.get("modes", [])
                and ("input_ns" in entry or "output_ns" in entry) for name in names(entry)]
    clocks = [(name, float(entry["period_ns"])) for entry in timing.get("clock", [])
              if mode in entry.get("modes", []) for name in names(entry)]
    if not patterns or not clocks:
        raise CheckError(f"{limits}: no port budgets or no clocks of mode {mode}")
    return patterns, clocks


def limit_periods(sdc_periods, clocks, mode):
    """Each clock's period from the limits, which the hand-off SDC must give as well."""
    found = {}
    for clock, period in sdc_periods.items():
        matches = [value for pattern, value in clocks if fnmatch.fnmatchcase(clock, pattern)]
        if len(set(matches)) != 1:
            raise CheckError(f"limits give {clock} no single period in mode {mode}")
        if abs(matches[0] - period) > 1e-6:
            raise CheckError(f"{clock} has {period} ns in the {mode} SDC, {matches[0]} ns in the limits")
        found[clock] = matches[0]
    return found


def port_environment(limits):
    """Driver and load of every port, from the specification's limits."""
    with open(limits, "rb") as file:
        entries = tomllib.load(file).get("timing", {}).get("port", [])
    driver = [entry["driver"] for entry in entries if entry.get("name") == "*" and "driver" in entry]
    load = [entry["load_ff"] for entry in entries if entry.get("name") == "*" and "load_ff" in entry]
    if len(driver) != 1 or len(load) != 1:
        raise CheckError(f"{limits}: no single driver and load for every port")
    return driver[0], float(load[0])


def zero_delays(clocks, directions):
    lines = []
    for port, clock in sorted(clocks.items()):
        kind = "input" if directions[port] == "input" else "output"
        lines.append(f"set_{kind}_delay 0.0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    return lines


def wrapper(netlist, design, path):
    """A top that holds the model as one instance, with the block's own ports."""
    with open(netlist) as file:
        text = file.read(400000)
    match = re.search(rf"module {re.escape(design)} \((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {design}")
    ports = [port.strip() for port in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.M)
    if {name for _, _, name in declarations} != set(ports):
        raise CheckError(f"{netlist}: port declarations do not match the port list")
    lines = [f"module {design}_model_top ({', '.join(ports)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f" {design} u_model ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def run_side(args, name, libraries, netlist, top, spef, sdc, work):
    out = os.path.join(work, f"{name}.tsv")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, TMPDIR="/tmp", PORTS_LIBS=" ".join(os.path.abspath(path) for path in libraries),
                       PORTS_NETLIST=os.path.abspath(netlist), PORTS_TOP=top,
                       PORTS_SPEF=os.path.abspath(spef) if spef else "", PORTS_SDC=os.path.abspath(sdc),
                       PORTS_NAMES="*", PORTS_OUT=os.path.abspath(out))
    log_path = os.path.join(work, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(shlex.split(args.sta) + [TCL], stdout=log, stderr=subprocess.STDOUT,
                                  env=environment, timeout=STA_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer timed out after {STA_TIMEOUT} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"timer did not start: {error}")
    errors = [line for line in open(log_path) if re.search(r"\b(warning|error)\b", line, re.I)]
    if code != 0 or errors or not os.path.isfile(out):
        raise CheckError(f"{name} session failed or warned (exit {code}), see {log_path}")
    slacks = {}
    for line in open(out):
        port, direction, late, early = line.rstrip("\n").split("\t")
        slacks[port] = (direction, float(late), float(early))
    return slacks


def figures(slacks, clocks, clock_periods):
    """Setup and hold at the inputs, latest and earliest clock to output at the outputs, in ns."""
    found = {}
    for port, clock in clocks.items():
        if port not in slacks:
            raise CheckError(f"no slack at {port}")
        direction, late, early = slacks[port]
        if max(abs(late), abs(early)) > 1e3:
            raise CheckError(f"{port} is not timed (slack {late}, {early})")
        period = clock_periods[clock]
        if direction == "input":
            found[port] = {"setup": period - late, "hold": -early}
        else:
            found[port] = {"clock to output, late": period - late, "clock to output, early": early}
    return found


def compare_corner(args, mode, corner, model_lib, lines, clocks, clock_periods, directions, work):
    os.makedirs(work, exist_ok=True)
    driver, load_ff = port_environment(args.limits)
    inputs = "[all_inputs]"
    if args.ideal_clock_ports:
        inputs = "[all_inputs -no_clocks]"
    environment = [f"set_driving_cell -lib_cell {driver} {inputs}", f"set_load {load_ff / 1000:.6f} [all_outputs]"]
    shared = [line for line in lines if line.startswith(SHARED)] + environment
    kept = [line for line in lines if not line.startswith(OWN)] + environment
    delays = zero_delays(clocks, directions)
    model_sdc = os.path.join(work, "model.sdc")
    block_sdc = os.path.join(work, "block.sdc")
    block_model_sdc = os.path.join(work, "block_model_exceptions.sdc")
    with open(model_sdc, "w") as file:
        file.write("\n".join(shared + delays) + "\n")
    with open(block_sdc, "w") as file:
        file.write("\n".join(kept + delays) + "\n")
    with open(block_model_sdc, "w") as file:
        file.write("\n".join([line for line in kept if not EXCEPTION.match(line)] + delays) + "\n")
    top = os.path.join(work, "model_top.v")
    netlist = os.path.join(args.views, f"{args.design}.v")
    spef = os.path.join(args.views, f"{args.design}_{corner}.spef")
    wrapper(netlist, args.design, top)
    libraries = args.slow_libs if corner == "slow" else args.fast_libs
    model = run_side(args, "model", [libraries[0], model_lib], top, f"{args.design}_model_top", None, model_sdc, work)
    block = run_side(args, "block", libraries, netlist, args.design, spef, block_sdc, work)
    block_model = run_side(args, "block_model_exceptions", libraries, netlist, args.design, spef, block_model_sdc, work)
    model_figures = figures(model, clocks, clock_periods)
    block_figures = figures(block, clocks, clock_periods)
    block_model_figures = figures(block_model, clocks, clock_periods)
    rows = []
    for port in sorted(clocks):
        for kind, value in model_figures[port].items():
            rows.append((mode, corner, port, kind, value, block_figures[port][kind], block_model_figures[port][kind]))
    with open(os.path.join(work, "ports.tsv"), "w") as file:
        file.write("mode\tcorner\tport\tfigure\tmodel_ns\tblock_ns\tdifference_ns\t"
                   "block_model_exceptions_ns\tdifference_model_exceptions_ns\n")
        for mode_name, corner_name, port, kind, model_value, block_value, block_model_value in rows:
            file.write(f"{mode_name}\t{corner_name}\t{port}\t{kind}\t{model_value:.4f}\t{block_value:.4f}\t"
                       f"{model_value - block_value:+.4f}\t{block_model_value:.4f}\t"
                       f"{model_value - block_model_value:+.4f}\n")
    return rows


def verdict(mode, port, difference, model_difference, tolerance):
    if abs(difference) <= tolerance:
        return "pass"
    waivable = any(fnmatch.fnmatchcase(port, pattern) for pattern in WAIVABLE.get(mode, []))
    if waivable and abs(model_difference) <= tolerance:
        return "waived"
    return "FAIL"


def summary(rows, tolerance):
    """Per bus and figure: the worst of each side, the largest differences and the worst verdict."""
    order = ["pass", "waived", "FAIL"]
    groups = {}
    for mode, corner, port, kind, model, block, block_model in rows:
        bus = re.sub(r"\[\d+\]$", "[*]", port)
        key = (mode, corner, bus, kind)
        worst = max if kind in ("setup", "hold", "clock to output, late") else min
        if key not in groups:
            groups[key] = [model, block, model - block, model - block_model, "pass"]
        entry = groups[key]
        entry[0] = worst(entry[0], model)
        entry[1] = worst(entry[1], block)
        if abs(model - block) > abs(entry[2]):
            entry[2] = model - block
        if abs(model - block_model) > abs(entry[3]):
            entry[3] = model - block_model
        result = verdict(mode, port, model - block, model - block_model, tolerance)
        entry[4] = max(entry[4], result, key=order.index)
    return groups


def print_summary(groups):
    print(f"{'mode':5} {'corner':6} {'ports':14} {'figure':23} {'model':>8} {'block':>8} {'largest diff':>12}  result")
    for (mode, corner, bus, kind), (model, block, difference, _, result) in groups.items():
        print(f"{mode:5} {corner:6} {bus:14} {kind:23} {model:8.4f} {block:8.4f} {difference:+12.4f}  {result}")
    waived = [(key, entry) for key, entry in groups.items() if entry[4] == "waived"]
    if waived:
        print("\nWaived: the block's figure rests on an exception with -through or -to, which the model leaves out.")
        print("Without those exceptions in the block's constraints the largest differences are:")
        for (mode, corner, bus, kind), (_, _, difference, model_difference, _) in waived:
            print(f"  {mode:5} {corner:6} {bus:14} {kind:23} {difference:+8.4f} ns with them, "
                  f"{model_difference:+8.4f} ns without")
    return all(entry[4] != "FAIL" for entry in groups.values()), len(waived)


def model_file(args, mode, corner):
    name = f"{args.design}_{corner}.lib" if mode == "func" else f"{args.design}_{mode}_{corner}.lib"
    return os.path.join(args.models or args.views, name)


def load(args, mode):
    sdc = os.path.join(args.views, f"{args.design}_{mode}.sdc")
    netlist = os.path.join(args.views, f"{args.design}.v")
    for path in [TCL, sdc, args.limits, netlist] + args.slow_libs + args.fast_libs + \
            [os.path.join(args.views, f"{args.design}_{corner}.spef") for corner in CORNERS] + \
            [model_file(args, mode, corner) for corner in CORNERS]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    lines = statements(open(sdc).read())
    patterns, limit_clocks = mode_limits(args.limits, mode)
    clocks = port_clocks(lines, patterns)
    clock_periods = limit_periods(periods(lines), limit_clocks, mode)
    if not clocks or set(clocks.values()) - set(clock_periods):
        raise CheckError(f"{sdc}: no port budgets on the ports of the limits ({' '.join(patterns)}), "
                         f"or a clock without a period")
    with open(netlist) as file:
        head = file.read(400000)
    directions = {}
    for direction, _, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", head, re.M):
        directions[name] = direction
    directions = {port: directions[re.sub(r"\[\d+\]$", "", port)] for port in clocks}
    return lines, clocks, clock_periods, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="dre", help="top module, which names the view files and the model's cell")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the ports' driver and load")
    parser.add_argument("--slow-libs", nargs="+", required=True, help="the kit's Liberty, standard cells first")
    parser.add_argument("--fast-libs", nargs="+", required=True, help="the kit's Liberty, standard cells first")
    parser.add_argument("--sta", required=True, help="timer command that runs a Tcl file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--models", help="folder of other models to compare, in place of the views' own")
    parser.add_argument("--ideal-clock-ports", action="store_true",
                        help="leave the driver off the clock ports on both sides, and the tolerance at the table error")
    parser.add_argument("--selftest", action="store_true",
                        help="compare each corner's block with the other corner's model, which must fail")
    args = parser.parse_args()

    rows = []
    folders = []
    port_count = {}
    try:
        for mode in args.modes:
            lines, clocks, clock_periods, directions = load(args, mode)
            port_count[mode] = len(clocks)
            for corner in CORNERS:
                model_corner = corner
                if args.selftest:
                    model_corner = "fast" if corner == "slow" else "slow"
                model_lib = model_file(args, mode, model_corner)
                suffix = ("_ideal_clock_ports" if args.ideal_clock_ports else "") + ("_selftest" if args.selftest else "")
                # The functional folders keep the names of the earlier runs.
                work = os.path.join(args.work, ("" if mode == "func" else f"{mode}_") + corner + suffix)
                folders.append(os.path.join(work, "ports.tsv"))
                rows += compare_corner(args, mode, corner, model_lib, lines, clocks, clock_periods, directions, work)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"VIEWS LIB FAIL: {error}")
        return 1
    tolerance = TABLE_TOLERANCE_NS + (0 if args.ideal_clock_ports else CLOCK_PORT_ALLOWANCE_NS)
    groups = summary(rows, tolerance)
    passed, waived = print_summary(groups)
    ports = ", ".join(f"{count} ports in {mode}" for mode, count in port_count.items())
    print(f"\n{len(rows)} figures on {ports}, tolerance {1000 * tolerance:.0f} ps; per port in")
    for folder in folders:
        print(f"  {folder}")
    if args.selftest:
        failing = {(mode, corner) for (mode, corner, _, _), entry in groups.items() if entry[4] == "FAIL"}
        wanted = {(mode, corner) for mode in args.modes for corner in CORNERS}
        if failing != wanted:
            print(f"\nVIEWS LIB SELF-TEST FAIL: the other corner's models passed in {sorted(wanted - failing)}")
            return 1
        print("\nVIEWS LIB SELF-TEST PASS: the other corner's models fail in every mode and corner")
        return 0
    if passed and waived:
        print(f"\nVIEWS LIB PASS, with {waived} groups waived as listed above")
    else:
        print("\nVIEWS LIB PASS" if passed else "\nVIEWS LIB FAIL")
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
