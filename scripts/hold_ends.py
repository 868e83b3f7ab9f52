#!/usr/bin/env python3
"""Sums up the hold sessions of flow/hold_ends.tcl for the ECO stage's hold cells."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("fast", "slow")


def read_table(folder, name):
    path = folder / f"{name}.tsv"
    if not path.is_file():
        sys.exit(f"missing session table {path}")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        sys.exit(f"empty session table {path}")
    return {(row["corner"], row["endpoint"]): row for row in rows}


def read_through(folder, name):
    path = folder / f"{name}.tsv.through"
    if not path.is_file():
        sys.exit(f"missing cell table {path}")
    cells = {}
    for line in path.read_text().splitlines():
        corner, cell, endpoint, slack = line.split("\t")
        cells[(corner, cell)] = (endpoint, float(slack))
    return cells


def kind_of(endpoint):
    if "/" not in endpoint:
        return "result port"
    pin = endpoint.rsplit("/", 1)[1]
    if pin == "SCD":
        return "scan shift (Q to SCD)"
    if pin.startswith(("A_DIN", "A_ADDR")):
        return "SRAM input"
    if pin == "RESET_B":
        return "reset pin"
    return "functional D"


def gates_of(row):
    launch, capture = row["launch_gate"], row["capture_gate"]
    if capture == "-":
        return "inferred to port" if launch == "inferred" else "to port"
    if launch == "inferred" and capture == "inferred":
        return "both behind inferred gates"
    if "inferred" in (launch, capture):
        return "one side behind an inferred gate"
    return "no inferred gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the session tables")
    parser.add_argument("--margin", type=float, default=0.11, help="hold margin of the ECO stage, ns")
    args = parser.parse_args()
    folder = args.folder

    # Endpoints of the hold cells, from the timing paths through each cell at fast
    cells = {}
    for mode in MODES:
        for (corner, cell), (endpoint, _) in read_through(folder, f"eco_both_{mode}_through").items():
            if corner == "fast":
                cells.setdefault(cell, set()).add(endpoint)
    per_end = collections.defaultdict(set)
    for cell, endpoints in cells.items():
        for endpoint in endpoints:
            per_end[endpoint].add(cell)
    print(f"hold cells {len(cells)}, endpoints {len(per_end)}")

    # One corner against both corners in one session
    print("\none corner against both, route database, flow's extraction")
    for mode in MODES:
        both = read_table(folder, f"route_both_{mode}")
        for corner in CORNERS:
            single = read_table(folder, f"route_{corner}_{mode}")
            slack = [float(single[key]["slack"]) - float(both[key]["slack"]) for key in single]
            latency = [abs(float(single[key][name]) - float(both[key][name]))
                       for key in single for name in ("launch_latency", "capture_latency")
                       if single[key][name] != "-"]
            moved = [key[1] for key, difference in zip(single, slack) if abs(difference) > 0.0005]
            ports = all("/" not in name for name in moved)
            print(f"  {mode:5s} {corner}: {len(slack)} ends, slack one minus both {min(slack):+.4f} to "
                  f"{max(slack):+.4f} ns, {len(moved)} moved{' (all ports)' if moved and ports else ''}, "
                  f"largest latency difference {max(latency):.4f} ns")

    # Worst of the two modes at each corner, in each view
    views = {"eco_before": "route", "eco_after": "eco", "signoff_after": "signoff"}
    worst = collections.defaultdict(dict)
    details = {}
    for corner in CORNERS:
        for view, prefix in views.items():
            for mode in MODES:
                for (row_corner, endpoint), row in read_table(folder, f"{prefix}_{corner}_{mode}").items():
                    slack = float(row["slack"])
                    if slack < worst[(corner, view)].get(endpoint, 1e9):
                        worst[(corner, view)][endpoint] = slack
                        if view == "eco_before" and corner == "fast":
                            details[endpoint] = row
    for corner in CORNERS:
        before, after, signoff = (worst[(corner, view)] for view in views)
        worst[(corner, "signoff_before")] = {end: signoff[end] - (after[end] - before[end]) for end in before}

    missing = set(per_end) - set(details)
    if missing:
        sys.exit(f"{len(missing)} endpoints without a hold path before the ECO, first {sorted(missing)[0]}")

    print("\nhold slack of the endpoints, worst of both modes (sign-off before repair: sign-off after minus "
          "what the cells added in the flow's extraction)")
    for corner in CORNERS:
        for view in ("eco_before", "eco_after", "signoff_after", "signoff_before"):
            values = sorted(worst[(corner, view)][end] for end in per_end)
            print(f"  {corner} {view:15s} least {values[0]:+.3f} median {statistics.median(values):+.3f} "
                  f"under 0: {sum(v < 0 for v in values)}, under 0.05: {sum(v < 0.05 for v in values)}, "
                  f"under {args.margin}: {sum(v < args.margin for v in values)}")

    def table(title, key):
        print(f"\n{title}")
        groups = collections.defaultdict(list)
        for endpoint in per_end:
            groups[key(endpoint)].append(endpoint)
        for name in sorted(groups, key=lambda name: -sum(len(per_end[end]) for end in groups[name])):
            ends = groups[name]
            before = [worst[("fast", "eco_before")][end] for end in ends]
            signoff = [worst[("fast", "signoff_before")][end] for end in ends]
            skew = [float(details[end]["capture_latency"]) - float(details[end]["launch_latency"])
                    for end in ends if details[end]["launch_latency"] != "-"]
            print(f"  {name:34s} ends {len(ends):5d} cells {sum(len(per_end[end]) for end in ends):5d} "
                  f"under margin {sum(v < args.margin for v in before):3d} ECO least {min(before):+.3f} "
                  f"median {statistics.median(before):+.3f} sign-off least {min(signoff):+.3f} "
                  f"skew median {statistics.median(skew) if skew else 0:+.3f}")

    table("by path", kind_of)
    table("by clock gates, launch and capture", lambda end: gates_of(details[end]))
    table("by unit", lambda end: re.match(r"u_dre\.(u_\w+)", end).group(1) if end.startswith("u_dre.") else "ports")
    table("by clocks", lambda end: f"{details[end]['launch']} to {details[end]['capture']}")
    met = [end for end in per_end if worst[("fast", "eco_before")][end] >= args.margin]
    print(f"\nends that met the margin before repair: {len(met)}, with {sum(len(per_end[end]) for end in met)} cells")

    # Tail of hold slack at fast over every endpoint, this layout against an earlier one
    for tag in ("route", "r12"):
        for mode in MODES:
            path = folder / f"{tag}_fast_{mode}_all.tsv"
            if not path.is_file():
                sys.exit(f"missing session table {path}")
            rows = list(csv.DictReader(path.open(), delimiter="\t"))
            tail = [row for row in rows if float(row["slack"]) < 0.16]
            kinds = collections.Counter(kind_of(row["endpoint"]) for row in tail)
            skew = [float(row["capture_latency"]) - float(row["launch_latency"])
                    for row in tail if row["launch_latency"] != "-"]
            print(f"{tag} {mode}: {len(tail)} ends under 0.16 ns at fast, {sum(float(r['slack']) < args.margin for r in rows)} "
                  f"under the margin, mean skew {statistics.mean(skew):+.3f} ns, {dict(kinds)}")

    # Setup through the hold cells after the ECO, at slow
    setup = read_through(folder, "eco_slow_func_setup_through")
    least = min(setup.items(), key=lambda item: item[1][1])
    print(f"\nleast setup slack through a hold cell at slow: {least[1][1]:+.3f} ns ({least[0][1]}, {least[1][0]})")


if __name__ == "__main__":
    main()
