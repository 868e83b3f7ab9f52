Reset sweep of dre32_150
========================

The testbench's reset_min test ends with a sweep of ``rst_pix_n`` and then ``rst_core_n`` across a
pixel word's crossing of the FIFO, 16 trials for each reset at offsets 4.1 ns apart from the word's
``clk_pix`` edge. Each trial counts the ``clk_core`` rising edges between the word and the reset,
and the test fails with "the FIFO sweep of <reset> missed core cycle N" when some cycle from 0 to 6
got no trial of a reset. At dre32_150 this fails for most seeds, and the sign-off command's bench
item for reset_min fails with it. The item stays open in the sign-off results. ``make reset-sweep``
is the check that stands in for it, with the testbench unchanged.

Why the sweep misses a cycle
----------------------------

At 6.666 ns, three core periods make two pixel periods (20 ns), so at any moment a ``clk_pix``
edge meets ``clk_core`` at one of only two phases, half a core period apart. At 8.695 ns it is 23
core periods to 20 pixel periods, and the phases lie 0.38 ns apart. Which phase a trial's word
meets depends on where the traffic before the sweep left off, and that traffic sends frames of
random length drawn from the run's seed. When two neighbouring trials meet different phases, the
half period adds to the 4.1 ns step and the pair can jump a whole core cycle. In seed 1 the
rst_pix_n trial at 12.3 ns counted core cycle 1 and the one at 16.4 ns counted cycle 3, so cycle 2
got no trial.

Note that the Verilator build does not run ``clk_core`` at exactly the given period. The bench
adds 0.5 to ``period_ns * 500`` before a cast that already rounds to the nearest integer, and in
Verilator 5.046 a stand-alone copy of that expression gave a half period of 3,334 ps for 6.666 ns
and 4,348 ps for 8.695 ns. The core period of these runs is therefore 6.668 ns (8.696 ns at
dre32), and the two phases slide by 4 ps every 20 ns, about 0.7 ns from one trial to the next.
The testbench is locked, so this is recorded and not changed.

The stand-in check
------------------

``make reset-sweep`` runs the bench's reset_min test at the level's ``clk_core`` period once for
each seed of ``RESET_SWEEP_SEEDS`` (1 to 8 unless given), from the repository root and with
``+verilator+error+limit+100``, so that a coverage fail no longer stops the run before the good
frame. Logs and exit codes are written to build/<level>/bench/reset_sweep/. scripts/reset_sweep.py
then requires of each seed:

- exit code 0 and exactly one Verilog ``$finish`` line, after the verdict,
- exactly 32 "fifo trial" notes, numbered in order, the first 16 of ``rst_pix_n``,
- the eight lines of the "FIFO sweep, core cycle K" table, together, with counts that match the
  trial notes (trials of each reset and words taken),
- every BENCH FAIL line a sweep-coverage fail, each followed by its assertion, and the missed
  cycles that they name exactly the table's empty cycles 0 to 6,
- a bare BENCH FAIL verdict only where such coverage fails are the only fails, BENCH PASS otherwise,
- after the table, a frame's "records checked" note with a count above zero, a "hand-over of
  frame" note and the run's "records checked" total before the verdict.

Any line of the log that is not a bench note, a BENCH line, a matched assertion or Verilator's
stop and finish report fails the seed. Over all seeds the table's trial counts must give every
core cycle from 0 to 6 at least one trial of each reset. The record of the good frame itself is
judged by the bench, whose mismatch would be a functional BENCH FAIL.

Results
-------

Both levels were run on commit e8d28fc with ``RESET_SWEEP_JOBS=4``. Each run of the bench took
about 1.6 s, and the eight seeds 3.2 s. Every seed passed the per-seed checks, and in every
seed the good frame after the sweep gave 14 records checked.

======= ================== =================== ============== ==============
Seed    dre32_150 missed   dre32_150 missed    dre32_150      dre32 (8.695)
        (rst_pix_n)        (rst_core_n)        bench verdict  bench verdict
======= ================== =================== ============== ==============
1       2                  4                   BENCH FAIL     BENCH PASS
2       3                  none                BENCH FAIL     BENCH PASS
3       4                  none                BENCH FAIL     BENCH PASS
4       2                  4                   BENCH FAIL     BENCH PASS
5       none               none                BENCH PASS     BENCH PASS
6       4                  none                BENCH FAIL     BENCH PASS
7       none               0                   BENCH FAIL     BENCH PASS
8       none               none                BENCH PASS     BENCH PASS
======= ================== =================== ============== ==============

No seed at dre32 missed a cycle. The union at dre32_150 covers every cycle with both resets, so
``make reset-sweep LEVEL=dre32_150`` passed, as did the run at dre32::

    cycle  rst_pix_n trials seeds  rst_core_n trials seeds
        0                13     8                  7     7
        1                14     8                 15     8
        2                 9     6                 16     8
        3                13     7                 14     8
        4                 9     6                  9     6
        5                18     8                 17     8
        6                14     8                 12     8
        7                38     8                 38     8  (7 or later, not required)
    reset sweep at 6.666 ns, seeds 1 2 3 4 5 6 7 8: PASS

Seed 1 at dre32_150 without the raised error limit stopped at the first coverage fail with exit
code 1 (``%Error: tb/dre_tb.sv:236: Verilog $stop``), before the good frame, and the check fails
that log on its exit code.

Self-test
---------

``make reset-sweep-selftest`` first checks the logs of the last run, then bad copies of them.
At both levels each bad copy failed for the reason named:

================================================ =====================================================
Bad copy (seed 1 unless noted)                   Failure
================================================ =====================================================
functional BENCH FAIL line and assertion added   functional fail: 1 BENCH FAIL line(s) other than
                                                 sweep coverage
"records checked" lines after the table removed  good frame: no frame's records checked after the
                                                 sweep table
log cut before the sweep table                   no finish: 0 Verilog $finish lines, expected 1
table row 7 edited, trial notes left             sweep table: core cycle 7 disagrees with the trial
                                                 notes
exit code 1 in the status file                   exit status: the bench exited with 1
every seed's trials of rst_pix_n moved from      union: 8 seed(s) leave rst_pix_n core cycle 2
core cycle 2 to 3, with the coverage fail        without a trial
every seed's trials of rst_core_n moved from     union: 8 seed(s) leave rst_core_n core cycle 4
core cycle 4 to 5, with the coverage fail        without a trial
seed 7 alone (dre32_150 only)                    union: 1 seed(s) leave rst_core_n core cycle 0
                                                 without a trial
================================================ =====================================================

The moved copies are consistent logs of seeds that missed the cycle, so each seed passes on its
own and only the union fails. The case of dropped seeds was not run at dre32, where no seed misses
a cycle.

Open items and limits
---------------------

- The sign-off command's reset_min item at dre32_150 still fails and stays open. The stand-in shows
  coverage over eight seeds, not within the one run that the sign-off command makes.
- At dre32_150, ``rst_pix_n`` meets core cycles 2 and 4 in only six of the eight seeds and
  ``rst_core_n`` meets cycle 4 in six. A smaller seed list can fail the union.
- Why the finer phase grid at 8.695 ns gives every cycle in every seed was not analysed beyond
  these eight runs.
- The bench's ``clk_core`` period is 2 ps longer than the level's at dre32_150 and 1 ps longer at
  dre32, as described above.
- The bench executables were built before the Makefile gained the two targets. That change leaves
  the bench's build command as it was, so the executables were touched rather than built again.

Retired in release 1.4.1
------------------------

For release 1.4.1 the testbench left the lock, and commit cffe9c9 changed the sweep at its cause
instead of working round it. Each trial now waits for the ``clk_pix`` edge, of the next 16, that
lies farthest from every ``clk_core`` rising edge, and the reset falls a quarter or three quarters
of the way through its placed core cycle, so each reset gets two trials at different points of
every core cycle from 0 to 7 in one run of any seed. The bench also runs ``clk_core`` at the
design file's period to the picosecond. A trial outside its placed cycle fails the run, and so does
a cycle met fewer than twice or at one point only. With that bench the sign-off command's reset_min
item passes at dre32_150, so ``make reset-sweep``, its self-test and scripts/reset_sweep.py were
removed, together with the five pending rows that they stood in for (a row under which nothing
fails must go). ``make sweep-table`` now runs reset_min over seeds 1 to 16 at both levels and at
three probe periods (runs/reset_sweep_table.rst). The open items above are closed by that change,
and the record is kept as the account of why the sweep was changed.
