#!/usr/bin/env python3
"""Sequential equivalence of the RTL and its surviving mutants, unit by unit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from proofs import PROOFS

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

PROVED = "proved"
COUNTEREXAMPLE = "counterexample"
UNDECIDED = "undecided"


class ProofError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def edit_copy(source, edits, folder):
    """A copy of one RTL file with its mutation, each edit held to the text that it replaces."""
    with open(os.path.join(ROOT, source)) as handle:
        lines = handle.read().split("\n")
    for line, old, new in edits:
        text = lines[line - 1]
        if old not in text:
            raise ProofError(f"{source}:{line} does not hold '{old}': {text.strip()}")
        lines[line - 1] = text.replace(old, new, 1)
    path = os.path.join(folder, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def read_script(proof, sources):
    options = "".join(f" -G {name}={value}" for name, value in proof.get("parameters", {}).items())
    if proof.get("boxes"):
        options += " --keep-hierarchy"
    lines = [f"read_verilog -sv -lib {library}" for library in proof.get("libraries", [])]
    lines.append(f"read_slang --ignore-assertions --top {proof['unit']}{options} {' '.join(sources)}")

    # A boxed unit is cut at its pins, so both sides share its outputs and compare its inputs
    if proof.get("boxes"):
        lines.append("blackbox " + " ".join(proof["boxes"]))
    lines += ["proc",
              "flatten",
              f"hierarchy -top {proof['unit']}",
              "memory_collect",
              "memory_map"]
    for box in proof.get("boxes", []) + proof.get("library_boxes", []):
        lines.append(f"expose -evert t:{box}")
    if proof.get("cut"):
        lines.append("expose -cut " + " ".join(f"w:{wire}" for wire in proof["cut"]))
    lines.append("opt_clean")
    return lines


def finish_script(proof, side, folder):
    # Each side is renamed on its own, so that both can stand in one design
    return [f"rename {proof['unit']} {side}",
            f"write_rtlil {os.path.join(folder, side + '.il')}"]


def yosys(name, folder, step, lines):
    path = os.path.join(folder, step + ".ys")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    status = run(["yosys", "-q", "-l", os.path.join(folder, step + ".log"), path],
                 os.path.join(folder, step + ".out"), 600)
    if status != 0:
        raise ProofError(f"{name}: yosys {step} exit {status}, see {folder}/{step}.log")


def miter_script(proof, folder):
    lines = [f"read_rtlil {os.path.join(folder, 'gold.il')}",
             f"read_rtlil {os.path.join(folder, 'mutant.il')}",
             "miter -equiv -flatten gold mutant miter",
             "hierarchy -top miter"]
    lines += proof.get("model", ["async2sync", "dffunmap"])
    lines += ["opt_clean",
              "setundef -undriven -init -zero",
              "techmap",
              "opt_clean",
              "aigmap",
              "opt_clean",
              f"write_aiger -zinit {os.path.join(folder, 'miter.aig')}"]
    return lines


def verdict(log_path):
    with open(log_path) as handle:
        text = handle.read()
    if re.search(r"^Networks are equivalent\.", text, re.M):
        return PROVED
    if re.search(r"^Networks are not equivalent\.", text, re.M | re.I) \
            or re.search(r"^Output \d+ of miter .* was asserted in frame \d+\.", text, re.M):
        return COUNTEREXAMPLE
    return UNDECIDED


def prove(name, proof, bad, out, seconds):
    folder = os.path.join(out, name + ("_bad" if bad else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    change = proof["bad"] if bad else proof["mutant"]

    # Mutant sources are edited copies, the rest is read from rtl/
    sources = list(change.get("sources", proof["sources"]))
    edited = {}
    for source, line, old, new in change.get("edits", []):
        edited.setdefault(source, []).append((line, old, new))
    for source, edits in edited.items():
        sources[sources.index(source)] = edit_copy(source, edits, folder)

    yosys(name, folder, "gold", read_script(proof, proof["sources"]) + finish_script(proof, "gold", folder))

    # A mutated cell with a private name is looked up first, and must be exactly one
    mutation = change.get("yosys", [])
    if "find" in change:
        found = os.path.join(folder, "found.txt")
        read = os.path.join(folder, "mutant_read.il")
        yosys(name, folder, "mutant_read", read_script(proof, sources)
              + [f"tee -q -o {found} select -list {change['find']}", f"write_rtlil {read}"])
        with open(found) as handle:
            cells = [line.strip().split("/", 1)[1] for line in handle if "/" in line]
        if len(cells) != 1:
            raise ProofError(f"{name}: '{change['find']}' selects {len(cells)} cells, not one")
        mutation = [command.replace("{cell}", cells[0]) for command in mutation]
        yosys(name, folder, "mutant", [f"read_rtlil {read}"] + mutation + finish_script(proof, "mutant", folder))
    else:
        yosys(name, folder, "mutant", read_script(proof, sources) + mutation + finish_script(proof, "mutant", folder))
    yosys(name, folder, "miter", miter_script(proof, folder))

    # The engine gets its own limit, and the process a little more, so that a hang is also seen
    engine = f"read_aiger {os.path.join(folder, 'miter.aig')}; print_stats; strash; " \
             f"{proof.get('engine', 'dprove')} -T {seconds}"
    log_path = os.path.join(folder, "engine.log")
    start = time.monotonic()
    status = run(["yosys-abc", "-c", engine], log_path, seconds + 30)
    elapsed = time.monotonic() - start
    if status is None:
        return UNDECIDED, elapsed
    return verdict(log_path), elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true",
                        help="apply each proof's bad mutation, which must give a counterexample")
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    # An open proof runs only when named, since it does not finish
    names = arguments.names or [name for name in PROOFS if "open" not in PROOFS[name]]
    for name in PROOFS:
        if name not in names and "open" in PROOFS[name]:
            print(f"OPEN {name}: not run, {PROOFS[name]['open']}")
    expected = COUNTEREXAMPLE if arguments.bad else PROVED
    failed = []
    for name in names:
        if name not in PROOFS:
            print(f"FAIL {name}: no such proof")
            failed.append(name)
            continue
        try:
            result, elapsed = prove(name, PROOFS[name], arguments.bad, arguments.out,
                                    arguments.seconds)
        except ProofError as error:
            print(f"FAIL {error}")
            failed.append(name)
            continue
        word = "PASS" if result == expected else "FAIL"
        print(f"{word} {name}: {result} in {elapsed:.1f} s")
        if result != expected:
            failed.append(name)

    if failed:
        print(f"{len(failed)} of {len(names)} failed: {' '.join(failed)}")
        return 1
    print(f"all {len(names)} gave {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
