#!/usr/bin/env python3
"""Reads each hand-off SDC alone and holds it to the block's constraints and sign-off figures."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdc_handoff import commands_with_reasons  # noqa: E402

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
TOLERANCE = 0.02
STA_TIMEOUT = 1800
TCL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "views_check_sdc.tcl")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


class CheckError(Exception):
    pass


# One timer session: hand-off netlist, one corner's parasitics, the kit's Liberty and one SDC

def run_session(args, sdc, corner, work):
    os.makedirs(work, exist_ok=True)
    references = reference_pins(sdc)
    read_back = os.path.join(work, "read_back.sdc")
    if os.path.exists(read_back):
        os.remove(read_back)
    libraries = args.slow_libs if corner == "slow" else args.fast_libs
    environment = dict(os.environ, TMPDIR="/tmp",
                       CHECK_LIBS=" ".join(os.path.abspath(path) for path in libraries),
                       CHECK_TOP=args.design, CHECK_NETLIST=os.path.abspath(os.path.join(args.views, f"{args.design}.v")),
                       CHECK_SPEF=os.path.abspath(os.path.join(args.views, f"{args.design}_{corner}.spef")),
                       CHECK_SDC=os.path.abspath(sdc), CHECK_READ_BACK=os.path.abspath(read_back),
                       CHECK_REFERENCE_PINS=" ".join("{" + pin + "}" for pin in sorted(set(references.values()))))
    log_path = os.path.join(work, "sta.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(shlex.split(args.sta) + [TCL], stdout=log, stderr=subprocess.STDOUT,
                                  env=environment, timeout=STA_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer timed out after {STA_TIMEOUT} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"timer did not start: {error}")
    text = open(log_path).read()
    complaints = [line for line in text.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]
    slacks = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+)$", text, re.M))
    if code != 0:
        complaints.append(f"timer exit {code}")
    reached = {pin: clocks.split() for pin, clocks in re.findall(r"^reference pin (\S+) clocks ?(.*)$", text, re.M)}
    for clock, pin in sorted(references.items()):
        if clock not in reached.get(pin, []):
            complaints.append(f"reference pin {pin} of {clock} is reached by {reached.get(pin, 'no clock')}")
    if set(slacks) != {"max", "min"} or not os.path.isfile(read_back):
        complaints.append(f"no worst slacks or no read-back in {log_path}")
        return complaints, None, None, read_back
    return complaints, float(slacks["max"]), float(slacks["min"]), read_back


def reference_pins(sdc):
    """{clock: reference pin} of the port budgets; a clock with two pins fails."""
    found = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]", open(sdc).read()):
        if found.setdefault(clock, pin) != pin:
            raise CheckError(f"{sdc}: {clock} has the reference pins {found[clock]} and {pin}")
    return found


# Constraints as the timer holds them, one statement each, with reference pins masked

def statements(path):
    found = collections.Counter()
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.endswith("\\"):
            pending = line[:-1].rstrip()
            continue
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        found[REFERENCE.sub("-reference_pin PIN", re.sub(r"\s+", " ", line))] += 1
    return found


def record_corner(report, mode, corner):
    keys = [key for key in report["figures"] if key.startswith(f"setup_slack_{mode}_{corner}_")]
    if len(keys) != 1:
        raise CheckError(f"record has no single setup_slack_{mode}_{corner}_* figure")
    return keys[0][len(f"setup_slack_{mode}_"):-len("_ns")]


def outside_references(sdc):
    """Lines that would need a file or a procedure from outside the hand-off set."""
    found = []
    for number, line in enumerate(open(sdc), 1):
        text = line.split("#", 1)[0]
        if re.match(r"\s*(source|read_sdc|include|package)\b", text) or \
                re.search(r"mean_clock_arrival|at_mean_arrival|/opt/|\$::?env", text):
            found.append(f"{os.path.basename(sdc)} line {number} needs more than the hand-off set: {text.strip()[:120]}")
    return found


def missing_reasons(sdc, source):
    """Exceptions of the block's file whose command and reason the header does not hold."""
    header = []
    for line in open(sdc):
        if not line.startswith("#"):
            break
        header.append(line.rstrip("\n"))
    text = "\n".join(header)
    missing = []
    for command, reason in commands_with_reasons(open(source).read()):
        words = " ".join(reason.split()[:6])
        if f"#   {command}\n#     " not in text + "\n" or words not in " ".join(text.replace("#", " ").split()):
            missing.append(f"{os.path.basename(sdc)} header lacks the reason of: {command[:120]}")
    return missing


def check_one(args, report, mode, corner, sdc, work):
    """The rows of one mode and corner, and the reasons it fails."""
    failures = [f"{mode} {corner}: {line}" for line in outside_references(sdc)]
    failures += [f"{mode} {corner}: {line}" for line in missing_reasons(sdc, getattr(args, f"{mode}_source"))]
    full = record_corner(report, mode, corner)
    complaints, setup, hold, read_back = run_session(args, sdc, corner, work)
    failures += [f"{mode} {corner}: {line}" for line in complaints]
    rows = []
    for kind, ours in (("setup", setup), ("hold", hold)):
        key = f"{kind}_slack_{mode}_{full}_ns"
        if key not in report["figures"]:
            raise CheckError(f"record has no {key}")
        theirs = float(report["figures"][key])
        if ours is None:
            rows.append((mode, corner, kind, "none", f"{theirs:.4f}", "", "FAIL"))
            continue
        off = abs(ours - theirs) / abs(theirs) if theirs else float("inf")
        passed = off <= TOLERANCE
        rows.append((mode, corner, kind, f"{ours:.4f}", f"{theirs:.4f}", f"{100 * off:.2f}%",
                     "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{mode} {corner}: {kind} slack {ours:.4f} ns, record {theirs:.4f} ns")
    reference = os.path.join(args.record, "timing", mode, full, "effective.sdc")
    if not os.path.isfile(reference):
        raise CheckError(f"no {reference}")
    if os.path.isfile(read_back):
        held, wanted = statements(read_back), statements(reference)
        missing = wanted - held
        extra = held - wanted
        for line in sorted(missing)[:5]:
            failures.append(f"{mode} {corner}: missing from the hand-off SDC: {line[:160]}")
        for line in sorted(extra)[:5]:
            failures.append(f"{mode} {corner}: not in the block's constraints: {line[:160]}")
        if missing or extra:
            failures.append(f"{mode} {corner}: {sum(missing.values())} statements missing, "
                            f"{sum(extra.values())} extra")
        rows.append((mode, corner, "statements", str(sum(held.values())), str(sum(wanted.values())),
                     "", "pass" if not (missing or extra) else "FAIL"))
    return rows, failures


def print_rows(rows):
    print(f"{'mode':6} {'corner':6} {'figure':11} {'hand-off':>10} {'record':>10} {'off':>7}  result")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:11} {row[3]:>10} {row[4]:>10} {row[5]:>7}  {row[6]}")


# Each bad copy must fail: statements removed, a file sourced, a reference pin of another clock, a
# reason left out, and a line that the timer warns about

def selftest(args, report):
    source = os.path.join(args.views, f"{args.design}_func.sdc")
    lines = open(source).read().splitlines(keepends=True)
    removed = [line for line in lines if not line.startswith("set_case_analysis 0 [get_ports {test_mode}]")]
    if len(removed) != len(lines) - 1:
        raise CheckError(f"{source}: no single test_mode case analysis to remove")
    underated = [line for line in lines if not line.startswith("set_timing_derate -late")]
    pins = reference_pins(source)
    reason = [number for number, line in enumerate(lines)
              if re.match(r"#   set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_ports rst_\*_n\]", line)]
    if len(reason) != 1:
        raise CheckError(f"{source}: no single header entry of the reset bound")
    unexplained = [line for number, line in enumerate(lines) if number not in (reason[0] + 1, reason[0] + 2)]
    borrowed = [line.replace(pins["clk_pix"], pins["clk_core"]) if "{clk_pix}" in line else line for line in lines]
    cases = [("test_mode case analysis removed", removed),
             ("late derate removed", underated),
             ("port budget procedures sourced", ["source /opt/signoff/sdc.tcl\n"] + lines),
             ("clk_pix budgets against a clk_core register", borrowed),
             ("reason of the reset bound left out of the header", unexplained),
             ("load on a port that does not exist", lines + ["set_load 0.020000 [get_ports {res_spare}]\n"])]
    failed = []
    for number, (name, text) in enumerate(cases):
        work = os.path.join(args.work, f"selftest_{number}")
        os.makedirs(work, exist_ok=True)
        bad = os.path.join(work, f"{args.design}_func.sdc")
        with open(bad, "w") as file:
            file.writelines(text)
        rows, failures = check_one(args, report, "func", "slow", bad, work)
        print(f"{name}: {'fails' if failures else 'PASSES'}")
        for line in failures[:3]:
            print(f"  {line}")
        if not failures:
            failed.append(name)
    if failed:
        print(f"\nVIEWS SDC SELF-TEST FAIL: passed on {', '.join(failed)}")
        return 1
    print("\nVIEWS SDC SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="dre", help="top module, which names the view files")
    parser.add_argument("--record", required=True, help="folder of the sign-off run whose figures are the record")
    parser.add_argument("--func-source", required=True, help="the block's own functional constraints")
    parser.add_argument("--shift-source", required=True, help="the block's own shift constraints")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sta", required=True, help="timer command that runs a Tcl file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true", help="check bad copies of the func SDC, each of which must fail")
    args = parser.parse_args()

    try:
        needed = [TCL, os.path.join(args.views, f"{args.design}.v"), os.path.join(args.record, "report.json")]
        needed += [os.path.join(args.views, f"{args.design}_{mode}.sdc") for mode in MODES]
        needed += [os.path.join(args.views, f"{args.design}_{corner}.spef") for corner in CORNERS]
        needed += args.slow_libs + args.fast_libs + [args.func_source, args.shift_source]
        for path in needed:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        report = json.load(open(os.path.join(args.record, "report.json")))
        if args.selftest:
            return selftest(args, report)
        rows = []
        failures = []
        for mode in MODES:
            for corner in CORNERS:
                work = os.path.join(args.work, f"{mode}_{corner}")
                sdc = os.path.join(args.views, f"{args.design}_{mode}.sdc")
                more_rows, more_failures = check_one(args, report, mode, corner, sdc, work)
                rows += more_rows
                failures += more_failures
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"VIEWS SDC FAIL: {error}")
        return 1
    print_rows(rows)
    print(f"\nsetup and hold against the record within {100 * TOLERANCE:.0f}%; record {args.record}")
    if failures:
        for line in failures:
            print(f"  {line}")
        print("\nVIEWS SDC FAIL")
        return 1
    print("\nVIEWS SDC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
