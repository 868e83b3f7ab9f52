Second whole sign-off: SIGNOFF PASS
===================================

``make NUM=8 signoff SIGNOFF_OPTIONS="--record -j 12"`` on commit 05ec618, after the SRAM
branches were tuned for sign-off's slow extraction (see the first whole sign-off's record) and
with the pending row of the record removed. The command took 37 minutes, DRC most of it, and the
own checks passed after it::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 633 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  lvs          11 of 11 items passed, 759 s
    PASS  drc          3 of 3 items passed, 2199 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check

=============================== ============= ============= ============= =============
Figure                          func slow     func fast     shift slow    shift fast
=============================== ============= ============= ============= =============
Setup slack                     +1.921 ns     +3.884 ns     +16.644 ns    +20.483 ns
Hold slack                      +0.266 ns     +0.051 ns     +0.266 ns     +0.051 ns
=============================== ============= ============= ============= =============

=================================== ================ ================
Figure                              First run        This run
                                    (f8342fd)        (05ec618)
=================================== ================ ================
Worst setup slack, func slow        +1.689 ns        +1.921 ns
Worst hold slack, fast              +0.029 ns        +0.051 ns
Worst SRAM clock pin against plan   -0.115 ns        -0.026 ns
clk_core latency / skew, slow       2.111 / 0.392    2.112 / 0.292
Static drop, worst net              0.061%           0.117%
Power on the workload               67.9 mW          67.9 mW
DRC / router violations             0 / 0            0 / 0
=================================== ================ ================

The worst static drop roughly doubled between the runs, from 0.73 to 1.40 mV on VDD, while the
average stayed at 0.056 mV. In both runs the worst cells are the clock root's delay buffers
(``clock_delay*``), which the tree stage places together at the ``clk_core`` pin in the notch's
inner corner, where the straps east of the joint end. In this run they stand at y = 983 um
against 990 um before, nearer the straps' ends. The drop stays below a tenth of the block's
1.5%.

What the command leaves out is unchanged from the first run: density in DRC, the inside of the
SRAM macros in DRC and LVS, 192 of 28,148 compare points of the RTL check that rest on random
cycles, glitch power, some LEF58_ENCLOSURE rules in the router's checker, and the shift mode's raw
reset entry of the crossing check, which is listed but not verified. Mutants 32 and 93 still
survive (96.7% and 95.0% caught).

Bench after the rim frames
--------------------------

Commit 607d3d8 added the rim frames to the testbench's ``review`` run, and changed neither the RTL
nor the layout. ``signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants,gatesim``
on it passed all six checks: 24.8 s of RTL simulation for the eleven runs, lines 99.6% and
branches 99.2% covered, mutants 96.7% (all) and 100% (control) caught, with mutant 32 the only
survivor::

    PASS  mutants      2 of 2 items passed, 312 s
            note: survivor 32 (all): rtl/dre_frame.sv:270: u_frame.start stuck at 0 as the condition of 'if (start) begin', in the logic of u_frame.step_capture

Third whole run
---------------

``make NUM=8 signoff SIGNOFF_OPTIONS="-j 12"`` on commit fd01e68 (the same RTL and layout, the
bench with the rim frames, no ``--record``) gave the same verdict, now with the record compared::

    PASS  mutants      2 of 2 items passed, 566 s
    PASS  drc          3 of 3 items passed, 2057 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
