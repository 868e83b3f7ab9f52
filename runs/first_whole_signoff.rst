First whole sign-off
====================

The first whole run was ``make NUM=8 signoff SIGNOFF_OPTIONS="--record -j 12"`` on a clean build
of commit f8342fd: synthesis to GDS, then every check of the sign-off command in both modes
(``func`` and ``shift``) at the slow, typical and fast corners, then the own checks. It took 34
minutes for the command, most of it in DRC.

Result
------

Every check of the command passed but one, and one own check failed::

    PASS  slack        42 of 42 items passed, 153 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  lvs          11 of 11 items passed, 690 s
    PASS  ir           2 of 2 items passed, 606 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dre:record: remove the row
    SIGNOFF FAIL dre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

    slow   sram_clk, 12 pins, miss against the plan               -0.115 ns        +-0.100 ns  FAIL    u_patch_store.u_ps_b1m1.u_macro/A_CLK
    slow   u_ring.u_lb_ring1.u_macro/A_CLK                 1.006    1.057    1.111   -0.105  FAIL
    CLOCK REPORT FAIL

=============================== ============= ============= ============= =============
Figure                          func slow     func fast     shift slow    shift fast
=============================== ============= ============= ============= =============
Setup slack                     +1.689 ns     +3.875 ns     +16.863 ns    +20.532 ns
Hold slack                      +0.295 ns     +0.029 ns     +0.295 ns     +0.029 ns
=============================== ============= ============= ============= =============

Other figures of the same run: power 67.9 mW on the workload (clock 13.7 mW, macros 15.3 mW),
static drop 0.061% (0.73 mV) against the block's 1.5%, DRC 0, LVS clean with the macros as black
boxes, 0 router violations, clk_core latency 2.111 ns and skew 0.392 ns, 56,445 synthesized cells,
lines 99.6% and branches 99.2% covered, mutants 96.7% and 95.0% caught.

Diagnosis
---------

*record*. The pending row ``dre:record`` stood for the missing record of a signed-off run, and
this run wrote runs/signoff.csv, so the row had nothing left to cover. It was removed.

*SRAM clock schedule*. The clock tree stage tunes each SRAM branch to the plan on its own wire
estimates. Under sign-off's slow extraction, which takes 1.12 times the capacitance, the flops'
mean latency rose to 2.111 ns (0.15 ns above the tree stage's estimate), while the branches rose
only about 0.07 ns, since most of their delay is in cells. Every branch therefore landed early, by
0.074 ns on average, and the two with the largest tuning error (``u_ps_b1m1`` and ``u_lb_ring1``,
0.025 and 0.019 ns early already at the tree stage) passed the 100 ps tolerance. The flow's own
extraction put them at -0.065 ns, inside it.

Fix
---

Commit 05ec618 tunes the branches 0.07 ns later than the plan at the tree stage and lets the last
driver of a branch be a 1x buffer as well, which gives finer steps. At the tree stage the branches
then landed within -0.011 and +0.004 ns of their target, against -0.025 and +0.038 ns before. On the
rebuilt layout, with sign-off's extraction (``signoff run --only parasitics`` in its own folder) and
``scripts/clock_report.py``:

=========================== ========== ========== ==================
Figure                      Before     After      Limit
=========================== ========== ========== ==================
Worst SRAM pin, slow        -0.115 ns  -0.026 ns  +-0.100 ns
Worst SRAM pin, fast        -0.058 ns  +0.025 ns  +-0.100 ns
Mean SRAM offset, slow      -1.074 ns  -1.012 ns  -1.000 ns (plan)
clk_core insertion, slow    2.468 ns   2.425 ns   2.700 ns
clk_core flop skew, slow    0.392 ns   0.292 ns   0.600 ns
Hold buffers                0.13%      0.13%      10%
=========================== ========== ========== ==================

The whole run on the rebuilt layout is the second one in the run table.

Not checked or estimated
------------------------

The command notes what it left out: DRC did not check density and did not look inside the SRAM
macros, LVS takes the macros as black boxes, 197 of 28,148 compare points of the RTL check rest on
20,000 random cycles rather than a proof, power leaves out glitches, the router's checker skips
some LEF58_ENCLOSURE rules, and the crossing entry for the shift mode's raw resets is listed with
its reason but not verified. Mutants 32 and 93 survive; the testbench README says why neither
changes an output that the specification defines.
