#!/usr/bin/env python3
"""Runs the four-state reset bench on the RTL and the routed netlist and checks that no control output is unknown."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

SCENARIOS = ["together", "staggered"]
SIM_TIMEOUT = 900
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")


class CheckError(Exception):
    pass


def run_bench(template, sources, scenario, seed, work):
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        for path in sources + [BENCH]:
            out.write(os.path.abspath(path) + "\n")
    command = shlex.split(template.format(files=shlex.quote(file_list), top="reset_xcheck_tb", seed=seed,
                                          plusargs=f"+scenario={scenario}"))
    log_path = os.path.join(work, f"{scenario}.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT,
                                  env=dict(os.environ, TMPDIR="/tmp")).returncode
    except subprocess.TimeoutExpired:
        return {"problems": [f"timed out after {SIM_TIMEOUT} s"], "samples": "-", "failures": "-", "log": log_path}
    except OSError as error:
        return {"problems": [f"simulator did not start: {error}"], "samples": "-", "failures": "-", "log": log_path}

    text = open(log_path).read()
    problems = []
    summary = re.search(rf"^XCHECK {scenario}: (\d+) samples, (\d+) failures$", text, re.M)
    samples, failures = (int(summary.group(1)), int(summary.group(2))) if summary else ("-", "-")
    if code != 0:
        problems.append(f"simulator exit {code}")
    if not summary:
        problems.append("no summary line")
    elif failures:
        problems.append(f"{failures} failing samples")
    elif samples == 0:
        problems.append("no sample taken")
    if f"RESET XCHECK DONE {scenario}" not in text:
        problems.append("the bench did not finish clean")
    details = re.findall(r"^(?:XCHECK \d.*|ERROR: .*)$", text, re.M)
    return {"problems": problems, "samples": samples, "failures": failures, "log": log_path, "details": details}


def run_all(runs, seed, work):
    print(f"{'design':<8} {'scenario':<10} {'samples':>8} {'failures':>8}  result")
    missed = []
    for design, template, sources in runs:
        for scenario in SCENARIOS:
            result = run_bench(template, sources, scenario, seed, os.path.join(work, design))
            verdict = "FAIL" if result["problems"] else "pass"
            print(f"{design:<8} {scenario:<10} {result['samples']:>8} {result['failures']:>8}  {verdict}")
            if result["problems"]:
                missed.append(f"{design} {scenario}: {', '.join(result['problems'])}, see {result['log']}")
                for line in result.get("details", [])[:6]:
                    print(f"    {line}")
    for text in missed:
        print(f"  {text}")
    return missed


# Bad input for the self-test: the result port's valid flop loses its reset
def remove_valid_reset(rtl_files, work):
    copies = []
    os.makedirs(work, exist_ok=True)
    mutated = False
    for path in rtl_files:
        copy = os.path.join(work, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.basename(path) != "dre_result.sv":
            continue
        text = open(copy).read()
        block = re.search(r"if \(!rst_n\) begin\n(.*?)\n\s*end else begin", text, re.S)
        if not block:
            raise CheckError("self-test: no reset branch in dre_result.sv")
        branch, count = re.subn(r"^\s*res_valid\s*<=\s*1'b0;\n", "", block.group(1) + "\n", flags=re.M)
        if count != 1:
            raise CheckError(f"self-test: {count} resets of res_valid found, expected one")
        text = text[:block.start(1)] + branch.rstrip("\n") + text[block.end(1):]
        open(copy, "w").write(text)
        mutated = True
    if not mutated:
        raise CheckError("self-test: dre_result.sv is not in the RTL list")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files in compile order")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--netlist", help="routed netlist, run as well")
    parser.add_argument("--simulator", required=True, help="RTL command with {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--netlist-simulator", help="netlist command with the same fields")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="run on RTL whose res_valid flop has no reset")
    args = parser.parse_args()

    inputs = args.rtl + args.models + [BENCH] + ([args.netlist] if args.netlist else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"RESET XCHECK FAIL: no file {missing[0]}")
        return 1
    if args.netlist and not args.netlist_simulator:
        print("RESET XCHECK FAIL: a netlist needs --netlist-simulator")
        return 1

    try:
        if args.selftest:
            work = os.path.join(args.work, "selftest")
            rtl = remove_valid_reset(args.rtl, os.path.join(work, "rtl"))
            print("self-test: res_valid without its reset")
            missed = run_all([("rtl", args.simulator, args.models + rtl)], args.seed, work)
            if len(missed) == len(SCENARIOS):
                print("SELF-TEST PASS: the RTL without the res_valid reset failed every scenario")
                return 0
            print("SELF-TEST FAIL: the bench passed RTL without the res_valid reset")
            return 1

        runs = [("rtl", args.simulator, args.models + args.rtl)]
        if args.netlist:
            runs.append(("netlist", args.netlist_simulator, args.models + [args.netlist]))
        missed = run_all(runs, args.seed, args.work)
    except CheckError as error:
        print(f"RESET XCHECK FAIL: {error}")
        return 1
    if missed:
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
