Whole sign-off runs after the closure work
==========================================

Two whole runs of ``make signoff`` were made in the working tree after the ECO stage, the decap
cells and the hand-over fix went in, each with ``--record``. The release run from a clean checkout
is recorded apart (release_1_0.rst).

Commit b3c6162
--------------

Layout of 59e97cc (RTL of 7d225a4, ECO stage, decap cells, SRAM branches repeated every 1,000 um),
``make signoff NUM=8 SIGNOFF_OPTIONS="--record -j 8"``, 44 minutes::

    SIGNOFF PASS dre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC check passed with the decap cells in the rows (2,110 s), as did routing, LVS and
antenna. The figures were setup +1.615 ns, hold +0.131 ns, power 68.0 mW.

The own checks that follow the sign-off command did not run on this layout. While the command
ran, the RTL fix of 12eefcc was committed, and the own checks' make rebuilt the layout from
synthesis before checking it. ``views-check-sdc`` then compared the new layout's hand-off SDCs with
the old layout's sign-off figures and failed (setup at slow 1.861 ns against 1.615 ns), which is
the check doing its job on mismatched inputs. The run counts for the sign-off command's verdict
only, and the record it wrote was replaced by the next run's.

Commit 310a426
--------------

RTL of 12eefcc (the APPLY fix), the final netlist with its decap cells, the twelve-run testbench
with the hand-over check, ``make signoff NUM=8 SIGNOFF_OPTIONS="--record -j 10"``, 35 minutes with the own checks::

    SIGNOFF PASS dre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib
    sign-off command exit 0, own checks exit 0

======================================== ====================
Figure                                   Value
======================================== ====================
setup, func, slow                        +1.861 ns
hold, func and shift, fast               +0.129 ns
setup, shift, slow                       +17.002 ns
clock latency (clk_core mean, slow)      2.218 ns
clock skew (slow)                        0.238 ns
port skew                                0.139 ns
static drop                              0.105% (1.26 mV)
power on the workload                    67.98 mW
cells synthesized                        56,403
standard-cell area                       1.0594 mm2
wire length                              3.702 m
DRC, LVS, router, antenna                0, clean, 0, 0
line and branch coverage                 99.6%, 99.2%
mutants caught, all and control          96.7%, 95.0%
RTL simulation, twelve runs              31.1 s
======================================== ====================

The mutant check passed with two survivors. Mutant 32 is the one argued in the testbench README
since 05ec618. Mutant 93 was caught by ``review`` until the hand-over fix of 7d225a4 and survives
since, because with that fix it changes no port (argument in the testbench README; all twelve
runs pass on a copy with it). The testbench's twelve runs took 31.1 s together, against the
limit of 40 s and 20.2 s before the random-start, FIFO sweep and races work.

The own clock report on the same extraction put the worst ``sram_clk`` pin 0.055 ns early at slow
and 0.027 ns early at fast, the latest ``clk_core`` sink at 2.474 ns (limit 2.7 ns), and the hold
buffers at 0.76% of the standard-cell area. The record written by this run, runs/signoff.csv, is
the one the release run compares against.
