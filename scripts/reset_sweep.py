#!/usr/bin/env python3
"""Runs reset_min over several seeds and checks its FIFO sweep, each seed and all together."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RESETS = ("rst_pix_n", "rst_core_n")
SWEPT_CYCLES = range(7)
TABLE_CYCLES = range(8)
TRIALS_PER_RESET = 16
RUN_TIMEOUT = 600

NOTE = re.compile(r"^(\d+\.\d{3}) us reset_min: (.*)$")
FAIL_LINE = re.compile(r"^BENCH FAIL: (\d+\.\d{3}) us reset_min: (.*)$")
ASSERTION = re.compile(r"^\[\d+\] %Error: \S+: Assertion failed in dre_tb\.fail: (.*)$")
STOP_IGNORED = re.compile(r"^-Info: \S+: Verilog \$stop, ignored due to \+verilator\+error\+limit$")
FINISH = re.compile(r"^- \S+: Verilog \$finish$")
REPORT = re.compile(r"^- (S i m u l a t i o n   R e p o r t: .*|Verilator: \$finish at .*|Verilator: cpu .*)$")
COVERAGE = re.compile(r"^the FIFO sweep of +(rst_pix_n|rst_core_n) missed core cycle ([0-9]+)$")
TRIAL = re.compile(r"^fifo trial (\d+): (rst_pix_n|rst_core_n) (-?\d+) ps after the word's clk_pix edge, "
                   r"in core cycle (\d+): (word taken|word discarded|counters cleared)$")
TABLE = re.compile(r"^FIFO sweep, core cycle (\d+): rst_pix_n (\d+) trials \(word taken in (\d+)\), "
                   r"rst_core_n (\d+) trials$")
FRAME_CHECKED = re.compile(r"^frame (\d+) \((\S+)\): (\d+) records checked$")
HANDOVER = re.compile(r"^hand-over of frame (\d+) \(")
TOTAL_CHECKED = re.compile(r"^(\d+) records checked$")


class CheckError(Exception):
    pass


def log_path(work, seed):
    return os.path.join(work, f"reset_min.{seed}.log")


def status_path(work, seed):
    return os.path.join(work, f"reset_min.{seed}.status")


# Bench runs

def run_seed(bench, period_ns, seed, work):
    command = [bench, f"+verilator+seed+{seed}", "+test=reset_min", f"+period_ns={period_ns}",
               "+verilator+error+limit+100"]
    with open(log_path(work, seed), "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(status_path(work, seed), "w") as status:
        status.write(f"command: {' '.join(command)}\nexit: {code}\n")


# One seed's log

def check_seed(work, seed):
    """Returns the table's trial counts by reset and cycle, the missed cycles and the verdict line."""
    try:
        status = open(status_path(work, seed)).read()
        lines = open(log_path(work, seed)).read().splitlines()
    except OSError as error:
        raise CheckError(f"missing file: {error}")
    exit_match = re.search(r"^exit: (\S+)$", status, re.M)
    if not exit_match:
        raise CheckError("exit status: no exit line in the status file")
    if exit_match.group(1) != "0":
        raise CheckError(f"exit status: the bench exited with {exit_match.group(1)}")

    trials = []
    table = {}
    table_lines = []
    coverage = []
    functional = []
    verdicts = []
    finish_lines = []
    frames_checked = []
    handovers = []
    totals = []
    open_assertions = []
    for number, line in enumerate(lines):
        note = NOTE.match(line)
        fail_line = FAIL_LINE.match(line)
        assertion = ASSERTION.match(line)
        if fail_line:
            message = fail_line.group(2)
            missed = COVERAGE.match(message)
            if missed:
                coverage.append((number, missed.group(1), int(missed.group(2))))
            else:
                functional.append(line)
            open_assertions.append(message)
        elif assertion:
            if not open_assertions or open_assertions.pop(0) != assertion.group(1):
                raise CheckError(f"unparsed line {number + 1}: an assertion without its BENCH FAIL line: {line}")
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append((number, line))
        elif FINISH.match(line):
            finish_lines.append(number)
        elif STOP_IGNORED.match(line) or REPORT.match(line):
            pass
        elif note:
            text = note.group(2)
            trial = TRIAL.match(text)
            row = TABLE.match(text)
            if trial:
                trials.append((number, int(trial.group(1)), trial.group(2), int(trial.group(4)), trial.group(5)))
            elif row:
                cycle = int(row.group(1))
                if cycle in table:
                    raise CheckError(f"sweep table: core cycle {cycle} twice")
                table[cycle] = {"rst_pix_n": int(row.group(2)), "taken": int(row.group(3)),
                                "rst_core_n": int(row.group(4))}
                table_lines.append(number)
            elif "fifo trial" in text or "FIFO sweep" in text:
                raise CheckError(f"unparsed line {number + 1}: {line}")
            elif FRAME_CHECKED.match(text):
                frames_checked.append((number, int(FRAME_CHECKED.match(text).group(3))))
            elif HANDOVER.match(text):
                handovers.append(number)
            elif TOTAL_CHECKED.match(text):
                totals.append((number, int(TOTAL_CHECKED.match(text).group(1))))
        else:
            raise CheckError(f"unparsed line {number + 1}: {line}")
    if open_assertions:
        raise CheckError(f"unparsed log: {len(open_assertions)} BENCH FAIL line(s) without their assertion")

    # Functional fails and the end of the run
    if functional:
        raise CheckError(f"functional fail: {len(functional)} BENCH FAIL line(s) other than sweep coverage, "
                         f"first: {functional[0]}")
    if len(finish_lines) != 1:
        raise CheckError(f"no finish: {len(finish_lines)} Verilog $finish lines, expected 1")
    if len(verdicts) != 1:
        raise CheckError(f"verdict: {len(verdicts)} bare BENCH verdict lines, expected 1")
    verdict_line, verdict = verdicts[0]
    if verdict_line > finish_lines[0]:
        raise CheckError("no finish: the verdict comes after the $finish line")
    if verdict == "BENCH FAIL" and not coverage:
        raise CheckError("verdict: BENCH FAIL without any BENCH FAIL line")
    if verdict == "BENCH PASS" and coverage:
        raise CheckError("verdict: BENCH PASS after sweep-coverage fails")

    # Trial notes against the table
    if len(trials) != 2 * TRIALS_PER_RESET:
        raise CheckError(f"trial notes: {len(trials)} fifo trial notes, expected {2 * TRIALS_PER_RESET}")
    if sorted(table) != list(TABLE_CYCLES):
        raise CheckError(f"sweep table: core cycles {sorted(table)}, expected 0 to 7")
    counted = {reset: [0] * len(TABLE_CYCLES) for reset in RESETS}
    taken = [0] * len(TABLE_CYCLES)
    for index, (_, trial, reset, cycle, outcome) in enumerate(trials):
        if trial != index or reset != RESETS[index // TRIALS_PER_RESET]:
            raise CheckError(f"trial notes: note {index} is trial {trial} of {reset}")
        if cycle not in TABLE_CYCLES:
            raise CheckError(f"trial notes: trial {trial} in core cycle {cycle}")
        counted[reset][cycle] += 1
        taken[cycle] += outcome == "word taken"
    for cycle in TABLE_CYCLES:
        row = table[cycle]
        if [row["rst_pix_n"], row["taken"], row["rst_core_n"]] != \
                [counted["rst_pix_n"][cycle], taken[cycle], counted["rst_core_n"][cycle]]:
            raise CheckError(f"sweep table: core cycle {cycle} disagrees with the trial notes")
    missed = {reset: sorted(cycle for cycle in SWEPT_CYCLES if table[cycle][reset] == 0) for reset in RESETS}
    reported = {reset: sorted(cycle for _, name, cycle in coverage if name == reset) for reset in RESETS}
    if missed != reported:
        raise CheckError(f"sweep table: missed cycles {missed} but coverage fails {reported}")

    # Order: trials, coverage fails, table, then the good frame
    table_start, table_end = min(table_lines), max(table_lines)
    if table_end - table_start != len(TABLE_CYCLES) - 1:
        raise CheckError("sweep table: its 8 lines are not together")
    if trials[-1][0] > table_start or any(line > table_start for line, _, _ in coverage):
        raise CheckError("sweep table: a trial note or coverage fail after the table")
    after = [(line, count) for line, count in frames_checked if line > table_end]
    if not after or min(count for _, count in after) == 0:
        raise CheckError("good frame: no frame's records checked after the sweep table")
    if not any(line > table_end for line in handovers):
        raise CheckError("good frame: no hand-over of frame line after the sweep table")
    if not totals or totals[-1][0] < table_end or totals[-1][1] == 0 or totals[-1][0] > verdict_line:
        raise CheckError("good frame: no records checked total before the verdict")

    hits = {reset: [table[cycle][reset] for cycle in TABLE_CYCLES] for reset in RESETS}
    return {"hits": hits, "missed": missed, "verdict": verdict, "records": totals[-1][1]}


def check_all(work, seeds, out=print):
    """Checks each seed and the union, prints the tables and returns the list of faults."""
    faults = []
    results = {}
    out(f"{'seed':>4}  {'rst_pix_n missed':17} {'rst_core_n missed':17} {'bench':11} {'records':>7}  check")
    for seed in seeds:
        try:
            result = check_seed(work, seed)
        except CheckError as error:
            faults.append(f"seed {seed}: {error}")
            out(f"{seed:>4}  {'-':17} {'-':17} {'-':11} {'-':>7}  FAIL {error}")
            continue
        results[seed] = result
        missed = [" ".join(str(cycle) for cycle in result["missed"][reset]) or "none" for reset in RESETS]
        out(f"{seed:>4}  {missed[0]:17} {missed[1]:17} {result['verdict']:11} {result['records']:>7}  pass")

    out("")
    out(f"{'cycle':>5}  {'rst_pix_n trials':>16} {'seeds':>5}  {'rst_core_n trials':>17} {'seeds':>5}")
    uncovered = []
    for cycle in TABLE_CYCLES:
        row = []
        for reset in RESETS:
            trials = sum(result["hits"][reset][cycle] for result in results.values())
            seeds_hit = sum(result["hits"][reset][cycle] > 0 for result in results.values())
            row.append((trials, seeds_hit))
            if cycle in SWEPT_CYCLES and seeds_hit == 0:
                uncovered.append(f"{reset} core cycle {cycle}")
        out(f"{cycle:>5}  {row[0][0]:>16} {row[0][1]:>5}  {row[1][0]:>17} {row[1][1]:>5}"
            + ("" if cycle in SWEPT_CYCLES else "  (7 or later, not required)"))
    if not results:
        faults.append("union: no seed's log passed")
    elif uncovered:
        faults.append(f"union: {len(results)} seed(s) leave {', '.join(uncovered)} without a trial")
    return faults


# Self-test on bad copies of the logs

def copy_seed(work, seed, target, edit=None):
    os.makedirs(target, exist_ok=True)
    shutil.copy(status_path(work, seed), status_path(target, seed))
    lines = open(log_path(work, seed)).read().splitlines()
    if edit:
        lines = edit(lines)
    with open(log_path(target, seed), "w") as log:
        log.write("\n".join(lines) + "\n")


def add_functional_fail(lines):
    table = next(i for i, line in enumerate(lines) if "FIFO sweep, core cycle 0:" in line)
    message = "fifo trial 3: STATUS after rst_pix_n: got 00000001, expected 00000000"
    stamp = NOTE.match(lines[table]).group(1)
    lines[table:table] = [f"BENCH FAIL: {stamp} us reset_min: {message}",
                          f"[0] %Error: dre_tb.sv:236: Assertion failed in dre_tb.fail: {message}"]
    return [("BENCH FAIL" if line == "BENCH PASS" else line) for line in lines]


def drop_records_checked(lines):
    table = max(i for i, line in enumerate(lines) if "FIFO sweep, core cycle" in line)
    return lines[:table + 1] + [line for line in lines[table + 1:] if "records checked" not in line]


def cut_before_table(lines):
    return lines[:next(i for i, line in enumerate(lines) if "FIFO sweep, core cycle 0:" in line)]


def move_cycle(reset, cycle):
    """Moves every trial of one reset out of a core cycle into the next one, in the notes, the table
    and the coverage fails: a consistent log of a seed that missed the cycle."""
    def table_line(stamp, row, counts):
        return f"{stamp} us reset_min: FIFO sweep, core cycle {row}: rst_pix_n {counts[0]} trials " \
               f"(word taken in {counts[1]}), rst_core_n {counts[2]} trials"

    def coverage_lines(stamp, missed):
        message = f"the FIFO sweep of {reset:>10} missed core cycle {missed}"
        return [f"BENCH FAIL: {stamp} us reset_min: {message}",
                f"[0] %Error: dre_tb.sv:236: Assertion failed in dre_tb.fail: {message}"]

    def edit(lines):
        moved = taken = 0
        for line in lines:
            note = NOTE.match(line)
            trial = TRIAL.match(note.group(2)) if note else None
            if trial and trial.group(2) == reset and int(trial.group(4)) == cycle:
                moved += 1
                taken += trial.group(5) == "word taken"
        if not moved:
            return lines

        result = []
        next_fail = f"missed core cycle {cycle + 1}"
        for line in lines:
            note = NOTE.match(line)
            trial = TRIAL.match(note.group(2)) if note else None
            row = TABLE.match(note.group(2)) if note else None
            fail_line = FAIL_LINE.match(line) or ASSERTION.match(line)
            if fail_line and re.search(rf"of +{reset} {next_fail}$", line):
                continue
            if trial and trial.group(2) == reset and int(trial.group(4)) == cycle:
                line = line.replace(f"in core cycle {cycle}:", f"in core cycle {cycle + 1}:")
            elif row and int(row.group(1)) in (cycle, cycle + 1):
                counts = [int(row.group(2)), int(row.group(3)), int(row.group(4))]
                sign = -1 if int(row.group(1)) == cycle else 1
                if reset == "rst_pix_n":
                    counts[0] += sign * moved
                    counts[1] += sign * taken
                else:
                    counts[2] += sign * moved
                line = table_line(note.group(1), int(row.group(1)), counts)
            if row and int(row.group(1)) == 0:
                result += coverage_lines(note.group(1), cycle)
            result.append(line)
        return [("BENCH FAIL" if line == "BENCH PASS" else line) for line in result]
    return edit


def edit_table_alone(lines):
    row = next(i for i, line in enumerate(lines) if "FIFO sweep, core cycle 7:" in line)
    lines[row] = re.sub(r"rst_core_n (\d+) trials", lambda m: f"rst_core_n {int(m.group(1)) + 1} trials", lines[row])
    return lines


def selftest(work, seeds):
    faults = []
    print("good logs:")
    good = check_all(work, seeds)
    if good:
        print(f"FAIL selftest good logs: {'; '.join(good)}")
        return 1
    first = seeds[0]
    base = os.path.join(work, "selftest")
    shutil.rmtree(base, ignore_errors=True)

    # One bad seed beside the good ones
    cases = [
        ("functional BENCH FAIL added", add_functional_fail, "functional fail"),
        ("records checked lines after the table removed", drop_records_checked, "good frame"),
        ("log cut before the sweep table", cut_before_table, "no finish"),
        ("table row 7 edited alone", edit_table_alone, "sweep table"),
    ]
    for label, edit, reason in cases:
        target = os.path.join(base, re.sub(r"\W+", "_", label))
        for seed in seeds:
            copy_seed(work, seed, target, edit if seed == first else None)
        faults += expect_fault(label, check_all(target, seeds, out=lambda text: None), f"seed {first}: {reason}")

    target = os.path.join(base, "exit_status_1")
    for seed in seeds:
        copy_seed(work, seed, target)
    text = open(status_path(target, first)).read()
    with open(status_path(target, first), "w") as status:
        status.write(text.replace("exit: 0\n", "exit: 1\n"))
    faults += expect_fault("exit status 1", check_all(target, seeds, out=lambda text: None),
                           f"seed {first}: exit status")

    # The union losing a cycle: every seed's copy misses rst_pix_n core cycle 2, then rst_core_n 4
    for reset, cycle in (("rst_pix_n", 2), ("rst_core_n", 4)):
        label = f"every seed without {reset} core cycle {cycle}"
        target = os.path.join(base, f"union_{reset}_{cycle}")
        for seed in seeds:
            copy_seed(work, seed, target, move_cycle(reset, cycle))
        faults += expect_fault(label, check_all(target, seeds, out=lambda text: None), "union")

    # The union losing a cycle by dropping seeds: only the seeds that miss the first missed cycle
    results = {seed: check_seed(work, seed) for seed in seeds}
    gaps = sorted({(reset, cycle) for result in results.values() for reset in RESETS
                   for cycle in result["missed"][reset]})
    if gaps:
        reset, cycle = gaps[0]
        kept = [seed for seed in seeds if cycle in results[seed]["missed"][reset]]
        faults += expect_fault(f"seeds {' '.join(map(str, kept))} alone", check_all(work, kept, out=lambda text: None),
                               "union")
    else:
        print(f"not run: seeds dropped so that a cycle is uncovered, because no seed of {' '.join(map(str, seeds))} "
              "misses a cycle")

    print(f"{'FAIL' if faults else 'PASS'} reset sweep selftest: {len(faults)} case(s) not caught as named")
    return 1 if faults else 0


def expect_fault(label, faults, reason):
    if any(fault.startswith(reason) for fault in faults):
        print(f"PASS selftest {label}: {next(fault for fault in faults if fault.startswith(reason))}")
        return []
    print(f"FAIL selftest {label}: expected '{reason}', got {faults or 'a pass'}")
    return [label]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bench", help="the bench executable, run from the repository root")
    parser.add_argument("--period-ns", help="clk_core period passed to the bench")
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true", help="check bad copies of the logs in --work")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.work, args.seeds)
    if not args.bench or not args.period_ns:
        parser.error("--bench and --period-ns are needed unless --selftest is given")

    os.makedirs(args.work, exist_ok=True)
    for seed in args.seeds:
        for path in (log_path(args.work, seed), status_path(args.work, seed)):
            if os.path.exists(path):
                os.remove(path)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(lambda seed: run_seed(args.bench, args.period_ns, seed, args.work), args.seeds))

    faults = check_all(args.work, args.seeds)
    print("")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"reset sweep at {args.period_ns} ns, seeds {' '.join(map(str, args.seeds))}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
