#!/usr/bin/env python3
"""Traces each model arc that a layout moves against release 1.0 to the nets and neighbours behind it."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import def_wires

MODELS = [("dre_slow.lib", "slow", "func"), ("dre_fast.lib", "fast", "func"),
          ("dre_shift_slow.lib", "slow", "shift"), ("dre_shift_fast.lib", "fast", "shift")]


def run_paths(pnr, script, layout, views, arcs, out, corner, mode, threads):
    """One timer session: the worst path of each listed arc at one corner and mode."""
    report = os.path.join(out, f"{mode}_{corner}.rpt")
    environment = dict(os.environ, NUM=str(threads), VIEW_CORNER=corner, INPUT_DB=layout,
                       VIEW_SPEF=os.path.join(views, corner, f"dre_{corner}.spef"),
                       VIEW_SDC=os.path.join(views, "model", f"dre_{mode}_view.sdc"),
                       ARC_LIST=arcs, PATH_REPORT=report)
    with open(os.path.join(out, f"{mode}_{corner}.log"), "w") as log:
        status = subprocess.call(shlex.split(pnr) + ["-exit", script], env=environment, stdout=log,
                                 stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        raise RuntimeError(f"path report {report} failed with exit {status}")
    return report


def sessions(pnr, script, layout, views, lists, out, threads):
    os.makedirs(out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(run_paths, pnr, script, layout, views, lists[model], out, corner, mode, threads)
                for model, corner, mode in MODELS]
        return [job.result() for job in jobs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--script", default="flow/eco1_arc_paths.tcl")
    parser.add_argument("--layout", required=True, help="final database of the layout")
    parser.add_argument("--views", required=True, help="views folder of the layout")
    parser.add_argument("--reference-layout", required=True)
    parser.add_argument("--reference-views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="routed DEF of release 1.0, for the input nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rerouted", help="file of the other nets whose wires changed")
    parser.add_argument("--threshold", type=float, default=10.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    arcs = os.path.join(args.views, "compare_models", "arcs.tsv")
    try:
        if not os.path.exists(arcs):
            raise RuntimeError(f"no {arcs}: run the model compare first")
        os.makedirs(args.work, exist_ok=True)
        wanted = set()
        with open(arcs) as file:
            file.readline()
            for line in file:
                model, arc, _, difference, *_ = line.rstrip("\n").split("\t")
                if abs(float(difference)) > args.threshold:
                    words = arc.split()
                    wanted.add((words[0], words[1], words[3] if len(words) > 3 and words[2] == "from" else "-"))
        listed = os.path.join(args.work, "arcs.txt")
        with open(listed, "w") as file:
            for pin, kind, related in sorted(wanted):
                file.write(f"{pin} {kind} {related}\n")
        lists = {model: listed for model, _, _ in MODELS}
        reference = sessions(args.pnr, args.script, args.reference_layout, args.reference_views, lists,
                             os.path.join(args.work, "reference"), args.threads)
        layout = sessions(args.pnr, args.script, args.layout, args.views, lists, os.path.join(args.work, "layout"),
                          args.threads)
        inputs = os.path.join(args.work, "inputs.txt")
        with open(inputs, "w") as file:
            for statement in def_wires.section(open(args.start_def).read(), "PINS"):
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                if match and "DIRECTION INPUT" in statement and re.search(r"USE (SIGNAL|CLOCK)", statement):
                    file.write(f"{match.group(2)}\n")

        def diagnose(retraced):
            command = [sys.executable, os.path.join(os.path.dirname(__file__), "eco1_diagnose.py"),
                       "--arcs", arcs, "--paths-reference", *reference, "--paths", *layout,
                       "--spef-reference", *(os.path.join(args.reference_views, c, f"dre_{c}.spef") for c in ("slow", "fast")),
                       "--spef", *(os.path.join(args.views, c, f"dre_{c}.spef") for c in ("slow", "fast")),
                       "--def", args.def_file, "--tech-lef", args.tech_lef, "--inputs", inputs,
                       "--threshold", str(args.threshold), "--retrace-out", os.path.join(args.work, "retrace.txt"),
                       "--out", os.path.join(args.work, "causes.tsv"), "--nets-out", os.path.join(args.work, "nets.tsv")]
            if args.rerouted:
                command += ["--rerouted", args.rerouted]
            if retraced:
                command += ["--paths-retrace", *retraced]
            subprocess.check_call(command)

        # Where the worst path changed, 1.0 is traced again through the layout's endpoint
        diagnose(None)
        retrace = {}
        with open(os.path.join(args.work, "retrace.txt")) as file:
            for line in file:
                model, rest = line.split(" ", 1)
                retrace.setdefault(model, []).append(rest)
        lists = {}
        for model, _, _ in MODELS:
            path = os.path.join(args.work, f"retrace_{model}.txt")
            with open(path, "w") as file:
                file.writelines(retrace.get(model, []))
            lists[model] = path
        retraced = sessions(args.pnr, args.script, args.reference_layout, args.reference_views, lists,
                            os.path.join(args.work, "retraced"), args.threads)
        diagnose(retraced)
    except (OSError, RuntimeError, subprocess.CalledProcessError, def_wires.ParseError) as error:
        print(f"arc causes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
