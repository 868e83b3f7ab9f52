#!/usr/bin/env python3
"""How often each register group of a level changes on the power workload, from a value dump of the RTL."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SIM_TIMEOUT = 900
CLOCKS = ("clk_core", "clk_pix", "clk_cfg")
BENCH = "bench"
INDEX = re.compile(r"\[\d+\]")


class CheckError(Exception):
    pass


# Register record of synthesis

def read_record(path, prefix):
    """Names of the kept flop bits, as the level's top sees them."""
    bits = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()[:80]}")
            source, fate = fields[0], fields[1]
            if fate == "removed":
                continue
            if fate != "kept":
                raise CheckError(f"{path}:{number}: unknown fate '{fate}'")
            if not source.startswith(prefix):
                raise CheckError(f"{path}:{number}: {source} is not under the engine prefix '{prefix}'")
            bits.add(source)
    if not bits:
        raise CheckError(f"{path}: no kept registers")
    return bits


def dumped_variable(source):
    """The variable that holds a bit: its path with the last name's indices taken off."""
    head, _, last = source.rpartition(".")
    name = INDEX.sub("", last)
    return f"{head}.{name}" if head else name


def group_of(source, prefix):
    """Unit and variable within the unit, with every index taken off."""
    relative = INDEX.sub("", source[len(prefix):])
    unit, _, variable = relative.partition(".")
    return unit, variable


# Workload

def workload(power_config, design):
    settings = tomllib.loads(Path(power_config).read_text()).get("power", {})
    if "workload" not in settings:
        raise CheckError(f"{power_config}: no [power] workload")
    if "from_ns" in settings or "to_ns" in settings:
        raise CheckError(f"{power_config}: a workload window is set, which this script does not apply")
    words = settings["workload"].split()
    plusargs = ["+" + word if not word.startswith("+") else word for word in words]
    runs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    if not any(run.split() == plusargs for run in runs):
        raise CheckError(f"{design}: no bench run {' '.join(plusargs)}")
    period = json.loads(Path(design).read_text())["clocks"][0]["period_ns"]
    return plusargs + [f"+period_ns={period}"]


def write_probe(path, variables, dump):
    lines = ["`timescale 1ns/1ps", "", "module dre_activity_probe;", "", f"  dre_tb {BENCH} ();", "",
             "  initial begin", f'    $dumpfile("{dump}");']
    signals = [f"{BENCH}.{clock}" for clock in CLOCKS] + [f"{BENCH}.dut.{name}" for name in variables]
    for signal in signals:
        lines.append(f"    $dumpvars(0, {signal});")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def simulate(template, files, probe, plusargs, seed, work):
    listing = work / "files.f"
    listing.write_text("\n".join(list(files) + [str(probe)]) + "\n")
    command = template.format(files=shlex.quote(str(listing)), top="dre_activity_probe", seed=seed,
                              plusargs=" ".join(shlex.quote(word) for word in plusargs))
    log = work / "sim.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the workload run took more than {SIM_TIMEOUT} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        raise CheckError(f"the workload run did not pass (exit {status}), see {log}")
    return command


# Value dump

class Variable:
    def __init__(self, name, width, low, high):
        self.name = name
        self.width = width
        self.low = min(low, high)
        self.mask = 0
        self.value = None


def read_dump(path, variables, prefix, record):
    """Per group and clock: cycles in which a kept bit changed, bit changes and longest holds."""
    scope = []
    by_code = {}
    clocks = {}
    wanted = set(variables)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                low = high = 0
                if len(words) > 6 and words[5].startswith("["):
                    found = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    if not found:
                        raise CheckError(f"{path}: unparsed range in '{line.strip()}'")
                    high = int(found.group(1))
                    low = int(found.group(2)) if found.group(2) is not None else high
                full = ".".join(scope[2:] + [name]) if scope[:2] == ["dre_activity_probe", BENCH] else None
                if scope == ["dre_activity_probe", BENCH] and name in CLOCKS:
                    clocks[code] = name
                    continue
                if full is None or not full.startswith("dut."):
                    raise CheckError(f"{path}: unexpected variable {'.'.join(scope + [name])}")
                variable = Variable(full[len("dut."):], width, low, high)
                by_code.setdefault(code, []).append(variable)
            elif words[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{path}: no end of definitions")

        names = {variable.name: variable for group in by_code.values() for variable in group}
        if set(clocks.values()) != set(CLOCKS):
            raise CheckError(f"{path}: clocks {sorted(clocks.values())} dumped, expected {list(CLOCKS)}")

        # Kept bits onto the dumped variables
        for source in record:
            variable = names.get(source)
            if variable is not None and variable.width == 1:
                variable.mask |= 1
                continue
            head, _, index = source.rpartition("[")
            variable = names.get(head)
            if variable is None or not index.endswith("]"):
                raise CheckError(f"{path}: register bit {source} is in no dumped variable")
            position = int(index[:-1]) - variable.low
            if not 0 <= position < variable.width:
                raise CheckError(f"{path}: bit {source} is outside {variable.name}[{variable.width}]")
            variable.mask |= 1 << position
        missing = wanted - {dumped_variable(name) for name in names}
        if missing:
            raise CheckError(f"{path}: {len(missing)} variables not dumped, {sorted(missing)[0]} first")

        groups = {}
        for variable in names.values():
            if variable.mask:
                variable.group = group_of(variable.name, prefix)
                groups.setdefault(variable.group, {"bits": 0})
                groups[variable.group]["bits"] += bin(variable.mask).count("1")
        steps = {group: {} for group in groups}
        toggles = {group: 0 for group in groups}
        last_change = {group: {clock: 0 for clock in CLOCKS} for group in groups}
        longest = {group: {clock: 0 for clock in CLOCKS} for group in groups}
        edges = {clock: 0 for clock in CLOCKS}
        level = {clock: None for clock in CLOCKS}
        first_edge = {clock: None for clock in CLOCKS}

        time = None
        end_time = 0
        rising = set()
        changed = set()
        coincident = 0

        def close_step():
            nonlocal coincident
            if len(rising) > 1:
                coincident += 1
            edge_set = frozenset(rising)
            for group in changed:
                steps[group][edge_set] = steps[group].get(edge_set, 0) + 1
                for clock in rising:
                    gap = edges[clock] - last_change[group][clock] - 1
                    longest[group][clock] = max(longest[group][clock], gap)
                    last_change[group][clock] = edges[clock]
            rising.clear()
            changed.clear()

        for line in stream:
            head = line[0] if line else ""
            if head == "#":
                close_step()
                time = int(line[1:])
                end_time = time
                continue
            if head in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif head in "bB":
                value, _, code = line[1:].partition(" ")
                code = code.strip()
            elif head == "$" or line.strip() == "":
                continue
            elif head in "rR":
                raise CheckError(f"{path}: real value in '{line.strip()}'")
            else:
                raise CheckError(f"{path}: unparsed line '{line.strip()[:80]}'")
            if code in clocks:
                clock = clocks[code]
                if value == "1" and level[clock] == "0":
                    edges[clock] += 1
                    rising.add(clock)
                    if first_edge[clock] is None:
                        first_edge[clock] = time
                level[clock] = value
                continue
            for variable in by_code.get(code, ()):
                if not variable.mask:
                    continue
                old = variable.value
                variable.value = value
                if old is None:
                    continue
                if "x" in value or "z" in value or "x" in old or "z" in old:
                    if value != old:
                        changed.add(variable.group)
                    continue
                difference = (int(old, 2) ^ int(value, 2)) & variable.mask
                if difference:
                    changed.add(variable.group)
                    toggles[variable.group] += bin(difference).count("1")
        close_step()

    if time is None:
        raise CheckError(f"{path}: no value changes")
    for clock in CLOCKS:
        if edges[clock] == 0:
            raise CheckError(f"{path}: {clock} has no rising edge")
    results = {}
    for group, entry in groups.items():
        def cycles(clock):
            return sum(count for edge_set, count in steps[group].items() if clock in edge_set)
        clock = max(CLOCKS, key=cycles)
        if cycles(clock) == 0:
            clock = None
        for other in CLOCKS:
            longest[group][other] = max(longest[group][other], edges[other] - last_change[group][other])
        results[group] = {
            "bits": entry["bits"],
            "clock": clock,
            "cycles": cycles(clock) if clock else 0,
            "other": sum(count for edge_set, count in steps[group].items() if edge_set and clock not in edge_set),
            "off_edge": steps[group].get(frozenset(), 0),
            "toggles": toggles[group],
            "longest": longest[group][clock] if clock else 0,
        }
    return results, edges, end_time, coincident


# Tables

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


def report(results, edges, end_time, coincident, command_line, level):
    out = []
    title = f"Register activity of {level} on the power workload"
    out += [title, "=" * len(title), ""]
    out += [f"Generated by ``scripts/register_activity.py`` (``{command_line}``) from the workload run "
            "of the bench on the RTL and the register record of synthesis. Do not edit.", ""]
    out += [f"The workload run lasts {end_time / 1e6:.3f} us and holds {edges['clk_core']:,} rising edges "
            f"of clk_core, {edges['clk_pix']:,} of clk_pix and {edges['clk_cfg']:,} of clk_cfg. "
            "A group is one RTL variable of a unit with every index taken off, so a table or a "
            "generate loop counts once. Its bits are the kept registers of synthesis. A cycle counts "
            "as changed when any bit of the group takes a new value at that rising edge of the "
            "group's clock. The bit share counts each bit on its own, so it is the data activity, "
            "while the group share is the least share of cycles in which one gate over the whole "
            "group must be open. The longest hold is the longest run of the clock's cycles with no "
            "change in the group.", ""]
    if coincident:
        out += [f"Rising edges of two clocks fell in the same time step {coincident} times; a change there "
                "counts for both.", ""]

    units = {}
    for (unit, _), entry in results.items():
        units.setdefault(unit, []).append(entry)
    out += ["By unit", "-------", ""]
    out += ["The shares are weighted by bits, each group at its own clock.", ""]
    rows = []
    for unit in sorted(units, key=lambda name: -sum(entry["bits"] for entry in units[name])):
        entries = units[unit]
        bits = sum(entry["bits"] for entry in entries)
        group_share = sum(entry["bits"] * entry["cycles"] / edges[entry["clock"]]
                          for entry in entries if entry["clock"]) / bits
        bit_share = sum(entry["toggles"] / edges[entry["clock"]] for entry in entries if entry["clock"]) / bits
        clocks = sorted({entry["clock"] for entry in entries if entry["clock"]})
        rows.append([unit, f"{bits:,}", " ".join(clocks), f"{100 * group_share:.2f}", f"{100 * bit_share:.2f}"])
    total_bits = sum(entry["bits"] for entry in results.values())
    rows.append(["total", f"{total_bits:,}", "", "", ""])
    out += [rst_table(["Unit", "Bits", "Clocks", "Group share (%)", "Bit share (%)"], rows), ""]

    out += ["By group", "--------", ""]
    rows = []
    for unit, variable in sorted(results):
        entry = results[(unit, variable)]
        clock = entry["clock"] or "none"
        cycles = edges[entry["clock"]] if entry["clock"] else 0
        rows.append([unit, variable, entry["bits"], clock, f"{entry['cycles']:,}", percent(entry["cycles"], cycles),
                     percent(entry["toggles"], cycles * entry["bits"]), f"{entry['longest']:,}"])
    out += [rst_table(["Unit", "Group", "Bits", "Clock", "Changed cycles", "Group share (%)", "Bit share (%)",
                       "Longest hold"], rows), ""]

    strays = [(group, entry) for group, entry in sorted(results.items()) if entry["other"] or entry["off_edge"]]
    out += ["Changes off the group's clock", "-----------------------------", ""]
    if strays:
        out += ["These changes are left out of the shares above. A change with no rising edge in its time "
                "step comes from a reset or from the first values after time 0.", ""]
        rows = [[unit, variable, entry["other"], entry["off_edge"]] for (unit, variable), entry in strays]
        out += [rst_table(["Unit", "Group", "At another clock's edge", "At no edge"], rows), ""]
    else:
        out += ["None.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="register record of synthesis (tab-separated)")
    parser.add_argument("--prefix", default="", help="engine's instance prefix in the level's top")
    parser.add_argument("--files", nargs="+", required=True, help="models, RTL and bench sources")
    parser.add_argument("--power-config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {seed} and {plusargs}, which dumps arrays too")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dump", help="read this dump instead of running the workload")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        record = read_record(args.record, args.prefix)
        variables = sorted({dumped_variable(name) for name in record})
        if args.dump:
            dump = Path(args.dump)
        else:
            plusargs = workload(args.power_config, args.design)
            dump = work / "registers.vcd"
            if dump.exists():
                dump.unlink()
            probe = work / "dre_activity_probe.sv"
            write_probe(probe, variables, dump)
            print(f"workload {' '.join(plusargs)}, {len(variables)} variables dumped")
            simulate(args.simulator, args.files, probe, plusargs, args.seed, work)
        results, edges, end_time, coincident = read_dump(dump, variables, args.prefix, record)
    except CheckError as error:
        print(f"register activity: {error}")
        sys.exit(1)

    command_line = f"make enable-activity LEVEL={args.level}"
    Path(args.out).write_text(report(results, edges, end_time, coincident, command_line, args.level))
    print(f"{len(results)} groups, {sum(entry['bits'] for entry in results.values())} bits, "
          f"{edges['clk_core']} clk_core cycles, table in {args.out}")


if __name__ == "__main__":
    main()
