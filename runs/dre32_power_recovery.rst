Power recovery of dre32 (release 1.3)
=====================================

Release 1.3 is release 1.2's ``dre32`` with clock gates inferred by synthesis (specification,
Power recovery of dre32). This record gives the runs that decided it, in order. Figures at slow
are 1.08 V and 125 C, at fast 1.32 V and -40 C, and the power figures at the typical corner
(1.20 V, 25 C) are estimates.

Synthesis (commit ff82af0)
--------------------------

``make LEVEL=dre32 synth`` with ``CLOCK_GATING_dre32 = 1``: the kit's scan-enabled latch gate
``sg13g2_slgcp_1``, sets of at least 4 bits, and the Sobel unit, correlator, pixel FIFO, reset
synchronizers, register bridge and the register file's read data left out. With the functional
constraints as written synthesis inferred no gate at all; the constraints that inference reads
are in tools/README.rst. Synthesis then reported 1,176 gates over 5,471 bits, 95 bits in sets
below the minimum width and no late or untimed enable.

``make LEVEL=dre32 gating-report`` on the synthesized netlist (the netlist has not changed since):

================= ====== ================ ====== ===============
Unit              Flops  Behind inferred  Share  Behind a unit
                         gates                   gate only
================= ====== ================ ====== ===============
``u_frame``       1,645  1,443            87.7%  0
``u_track``       2,130  1,820            85.4%  310
``u_lane``        2,155  1,433            66.5%  670
``u_regs``        719    646              89.8%  3
``u_result``      131    129              98.5%  0
``u_patch_store`` 326    0                0.0%   0
``u_ring``        2,138  0 (left out)     0.0%   2,138
``u_sobel``       344    0 (left out)     0.0%   344
``u_fifo``        299    0 (left out)     0.0%   0
``u_bridge``      123    0 (left out)     0.0%   0
``u_rst_*``       6      0 (left out)     0.0%   0
total             10,016 5,471            54.6%  3,465
================= ====== ================ ====== ===============

* 1,181 gates: 1,176 inferred and the five unit gates of the RTL. 794 inferred gates stand below
  a unit gate (tracker, lane, register file) and 382 on the clock net itself.
* Synthesis splits a set over gates of at most five flops, by the gate's drive: 770 gates of 5
  flops, 403 of 4 and 3 of 3. Smallest gate 3 flops, mean 4.65. The smallest set is 4 bits.
* The patch store gets no gate: its read registers and patch word load on every cycle in the
  RTL, so there is no enable to take.
* Cells: 55,795 in the sign-off command's count (size check of the whole run below) against
  66,429 in release 1.2, 16% fewer, because each gate replaces the enable multiplexers of its
  flops. Standard-cell area after layout 1.233 mm2 against 1.263 mm2.

Equivalence of the synthesized netlist (``make LEVEL=dre32 equiv-synth``) and of the placed
netlist (``make LEVEL=dre32 equiv``), each with synthesis's hints and library gates taken for their
enables: EQUIVALENT, exit 0, both. The sign-off command's equiv and rtl checks passed in the whole
run below.

Scan
----

The scan stage joined the test enables of all 1,176 inferred gates to ``scan_en`` (log of the
floorplan stage: ``1181 clock gates, 1176 of them joined to scan_en``). On the final layout the
chain check (``make scan-list LEVEL=dre32``) checked 1,181 gates and 10,016 flops on ten chains,
none mixing clocks; its self-test fails on a copy with one inferred gate's test enable on a tie
cell, naming the gate, and on a copy where a gate that clocks chain 2 takes ``clk_pix``. The scan
shift simulation (``make scan-shift LEVEL=dre32``) passed through all ten chains in 10.2 s, and
its self-test fails on a copy whose gate in chain 3 has its test enable tied low (1,228 of 1,228
bits wrong).

Layouts and their clock plans
-----------------------------

Four layouts were built, each from synthesis to GDS in about 4 minutes on 8 threads (synthesis
11 s). The own clock report (``make clock-report LEVEL=dre32``) reads sign-off's extraction where
a sign-off run has left one in build/signoff/dre32, and else the flow's own SPEF, whose wires are
lighter at slow. The first two layouts were judged on the flow's SPEF, which misled both ways.

=========== ============================================ ===================================== =========================================
Commit      Clock tree stage                             Own clock report, final layout        Verdict
=========== ============================================ ===================================== =========================================
ff82af0     SRAM branches tuned 0.07 ns late for         flow's SPEF: ``u_ring.u_lb_ring0``    taken as a miss; power 59.973 mW
            routing; split leaf behind its leaf          +0.124 ns against the plan            (``--only power``)
            buffer
81d5682     no routing shift                             flow's SPEF: latest sink 2.548 ns,    whole run of eddc84c: SIGNOFF PASS, 29
                                                         skew 0.428 ns, sram_clk -0.045 ns     checks, 59.98 mW; then, on its
                                                                                               extraction, latest sink 2.767 ns (FAIL),
                                                                                               sram_clk -0.083 ns
2069f33     split leaf beside its leaf buffer            sign-off's extraction (``--only``     latest sink 2.617 ns, skew 0.385 ns,
                                                         run): see verdict                     sram_clk -0.105 ns (FAIL)
a38f59c     routing shift of 0.07 ns again               sign-off's extraction: latest sink    released layout
                                                         2.541 ns, skew 0.335 ns, sram_clk
                                                         +0.039 / -0.033 ns
=========== ============================================ ===================================== =========================================

* The latest sink of 81d5682's layout was two register file read-data flops, the only sinks
  behind a split leaf: the tree stage gives sinks that lie across a macro from their leaf buffer a
  buffer of their own, which stood behind the leaf buffer and so added a stage. Beside the leaf
  buffer, on its input, those sinks keep the leaves' depth, and the latest sink is again a patch
  read register, as in 1.2.
* The routing shift of 0.07 ns (the SRAM branches tuned that much late at the tree stage, since
  sign-off's slow extraction lifts the flops' mean more than the branches) holds at 1.3 as at 1.0:
  without it the branches were 0.08 ns early in sign-off's extraction. On the flow's SPEF the same
  shift had looked 0.08 ns too late.

The clock plan of the released layout at the tree stage, before routing (build/dre32/cts/clock.rpt
of a38f59c, placement wires):

====== ================== ======== ======== ======== ============= ===========================
Corner Group              Mean     Earliest Latest   Latest, late  Against the plan
====== ================== ======== ======== ======== ============= ===========================
slow   ``clk_core`` flops 2.078 ns 1.996 ns 2.154 ns 2.261 ns      skew 0.158 ns
slow   ``sram_clk``       1.131 ns 1.101 ns 1.159 ns 1.217 ns      tuned to 1.128 ns (plan
                                                                   1.058 ns and the shift)
fast   ``clk_core`` flops 0.898 ns 0.857 ns 0.942 ns 0.990 ns      skew 0.085 ns
fast   ``sram_clk``       0.488 ns 0.472 ns 0.496 ns 0.521 ns      0.410 ns ahead of the flops
====== ================== ======== ======== ======== ============= ===========================

The latest sink, 2.261 ns late at slow, is within the limit of 2.7 ns, and the skew within 0.6 ns.
Setup and hold at this stage: +1.972 ns at slow, +0.100 ns at fast, with 116 hold cells. The patch store's read registers, 1.2's latest sinks, have no inferred gate, so no gate
stage lands on that branch.

The released layout in sign-off's extraction (own clock report on the parasitics of the
``--only slack,clocks,electrical`` run of a38f59c; the whole run below extracts the same layout):

====== ============================ ======= ======= ===========
Corner Figure                       Value   Limit   1.2
====== ============================ ======= ======= ===========
slow   latest ``clk_core`` sink     2.541   2.7 ns  2.512 ns
slow   flop skew                    0.335   0.6 ns  0.405 ns
slow   worst ``sram_clk`` pin       +0.039  +-0.1   +0.042 ns
fast   latest ``clk_core`` sink     1.122   2.7 ns  1.102 ns
fast   flop skew                    0.185   0.6 ns  0.211 ns
fast   worst ``sram_clk`` pin       -0.022  +-0.1   -0.027 ns
-      hold buffers                 1.20%   10%     0.43%
====== ============================ ======= ======= ===========

Of the 1,993 hold buffers (696 in 1.2), the ECO stage put in 1,762 (1,632 and then 130, to its
hold margin of 0.11 ns); why so many more are needed than in 1.2 was not analysed. The skew
schedule has the achieved latency of each macro.

Gating checks
-------------

``make gating-checks LEVEL=dre32`` on the released final layout (the flow's extraction at the ECO
stage's corners) times the setup and hold checks at every gate's enable pin, 1,181 of each kind,
in both modes at slow and fast; none has negative slack. The worst, with their cause:

===== ===== ====== ======== ============================ ===============================================
Mode  Check Corner Slack    Gate (its flops)             Cause
===== ===== ====== ======== ============================ ===============================================
func  setup slow   2.014 ns ``clockgate$_1067``          the tracker's peak compare: the score bank
                            (``u_track.peak_score``)     (``in_bank``) picks the held peaks that the new
                                                         score must beat, for every window of the bank
func  hold  fast   0.202 ns ``clockgate$_328``           ``res_ready``, a port with no least input
                            (``u_result.res_valid``,     delay, straight into the pop of the result's
                            ``res_data``)                output entry
shift setup slow   20.47 ns ``clockgate$_312``           ``res_ready`` at 25 MHz
shift hold  fast   0.202 ns ``clockgate$_328``           as in func
===== ===== ====== ======== ============================ ===============================================

On 81d5682's layout the worst setup check was the lane divider's step flag (``single``) into the
enables of its remainder, 1.968 ns. The test enables have no timed check in either mode, since
``scan_en`` is constant in both.

Floorplan
---------

The floorplan check holds dre32 to a ceiling from 1.3 on (``make check-floorplan LEVEL=dre32`` and
``check-floorplan-final`` on the released layout): 50.1% of the L's core placed and 52.2% routed
(ceiling 54%; 1.2: 51.5% and 53.0%), the joint 36.8% placed and 40.2% routed (ceiling 70%; 1.2:
40.0% and 42.0%). Nothing was added to fill the outline. Its self-test fails on a copy of the
placed layout with buffers and inverters grown to their largest size (55%).

Whole sign-off runs
-------------------

``signoff run signoff/dre32.toml --record -j 12``, with the kit's extra DRC rules (862 rules):

* On the layout of 81d5682 (record written in commit eddc84c), 50 min 22 s: ``SIGNOFF PASS dre32: 29 passed``,
  power 59.982 mW, setup +1.397 ns, hold +0.119 ns. The own clock report then failed on its
  extraction (latest sink 2.767 ns, above), so this layout was not released.
* On the released layout of a38f59c (record written in commit 72f58cb),
  41 min 58 s, beside a CI run::

    SIGNOFF PASS dre32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the released layout against release 1.2's whole run (runs/dre32_signoff.rst):

============================== =============== ============= =============
Figure                         Limit or goal   1.2           1.3
============================== =============== ============= =============
Power on the workload, typical 61.0 mW (own)   76.24 mW      59.98 mW
Setup, func, slow              >= 0            +1.617 ns     +1.835 ns
Hold, func and shift, fast     >= 0            +0.104 ns     +0.129 ns
Setup, shift, slow             >= 0            +16.35 ns     +16.72 ns
Cells (sign-off count)         <= 133,000      66,429        55,795
Standard-cell area                             1.263 mm2     1.233 mm2
Wire length                                    4.415 m       4.244 m
Static IR drop                 <= 1.5%         0.052%        0.042%
DRC, LVS, antennas, router     clean           clean         clean
Coverage, lines and branches   >= 90%          99.6%, 99.2%  99.6%, 99.2%
Mutants, all and control       >= 85%, >= 70%  90.0%, 95.0%  90.0%, 95.0%
============================== =============== ============= =============

The worst setup path is again the frame's window select (``u_frame.lane_bank`` to
``u_frame.window_peak_y[7]``), now +1.835 ns. The 1.2 figures of this table stay in
runs/release_1_2.rst.

Power
-----

The power goal was met by the first attempt at gating, and every layout since gave 59.97 to 59.98
mW against the goal of 61.0 mW, so no second attempt was needed. runs/power.rst gives 1.3 beside 1.2 and ``dre`` by group and by unit.
