Skew schedule of clk_core
=========================

``clk_core`` enters at the inner corner of the L and clocks 8,228 flops and the eight SRAM macros.
The flops share one balanced tree. The twelve macro clock pins form the group ``sram_clk``, which
is clocked ahead of the flops on branches of its own. A macro read then starts early, which gives
the read path back some of the 8.695 ns period that macro access and setup take. ``clk_pix`` and
``clk_cfg`` have no schedule.

Groups
------

A group's offset is its mean latency minus the mean latency of the ``clk_core`` flops at the same
corner. Its planned latency at a corner is the flops' mean at that corner plus the offset.

=========== ======================================= ============== ============== =====================================
Group       Sinks                                   Offset at slow Offset at fast Reason
=========== ======================================= ============== ============== =====================================
flops       every ``clk_core`` flop, ungated or     0.00 ns        0.00 ns        reference of the schedule
            behind the five unit clock gates
sram_clk    A_CLK and B_CLK of the four line        -1.00 ns       -0.44 ns       macro reads gain the time, and the
            buffers, A_CLK of the four patch                                      early edge covers most of the hold
            macros (12 pins)                                                      at the macro inputs
=========== ======================================= ============== ============== =====================================

The offset at slow is the specification's (Clock tree and skew schedule). The macro inputs need
up to 1.03 ns of hold at slow, and their launching flops are clocked 1.0 ns after the macro, so
hold repair adds few buffers on the wide buses into the macros. The lead is built from the same
buffers as the flops' tree, so its delay shrinks with the tree's at the fast corner. The offset at
fast is therefore planned as 1.00 ns scaled by the ratio of the flops' mean latencies at the clock
tree stage, 0.873 ns at fast against 1.996 ns at slow (0.44), in the run named below.

Every ``clk_core`` sink, the macro pins included, must stay within 2.7 ns of insertion delay, and
the flops must stay within 0.6 ns of skew. Each ``sram_clk`` pin must land within 100 ps of the
planned latency at both corners.

How the schedule is built
-------------------------

The clock tree stage detaches the macro clock pins and builds the flops' tree first. It then
measures the flops' mean latency at slow and hangs each macro on a buffer chain from its clock
source, tuned with delay buffers to the planned latency. Where the slowest macro branch cannot reach
a full 1.0 ns ahead of the flops, a delay chain between the clock port and the tree's first buffers
moves the whole flops' tree later by the difference (0.56 ns in the run below).

Four macros (the patch store) take their clock straight from the port. The Sobel line buffer and the
three correlator line buffers take theirs from the Sobel and correlator clock gates, which sat
inside the tree. In the run below their outputs arrived at 0.89 and 0.68 ns at slow, only 0.52 and
0.73 ns ahead of the flops' mean of 1.42 ns, and a branch of two stages adds about 0.35 ns. A
branch from there could never lead the flops by 1.0 ns, so both gates were moved to take their
clock from the root and stand next to the clock port. Their macros now hang 1.0 ns early on
branches from the gate outputs, and a buffer chain from each gate output gives the gated flops
their tree latency back. Note that the enables of these two gates must now arrive a tree latency
earlier, because the gates are clocked at the root.

Achieved latencies
------------------

The figures below come from ``make final NUM=4 BUILD=build/ownchk`` and
``make clock-report BUILD=build/ownchk``, built from commit ebdef80 with the floorplan, grid,
placement, routing and setup scripts and the constraints as they stood uncommitted in the work
tree. The timer read the final stage's extraction (the platform's nominal rules) at both corners.
Sign-off extracts the slow corner with more capacitance and the fast one with less, and
``make signoff`` runs the same check on that extraction. Latencies are midway between the early and
late arrival of the 5% derates, and insertion delay is the late arrival.

====== ============= ================ ================ ================= =================
Corner Flops' mean   sram_clk planned sram_clk mean    Worst pin against Offset achieved
                                                       the plan
====== ============= ================ ================ ================= =================
slow   2.022 ns      1.022 ns         1.008 ns         -0.060 ns         -1.014 ns
fast   0.883 ns      0.443 ns         0.444 ns         -0.025 ns         -0.439 ns
====== ============= ================ ================ ================= =================

The worst pin at both corners is the clock of ``u_patch_store.u_ps_b1m1``. The two ports of each
line buffer share one branch and arrive together.

============================== ========== ==========
Macro                          Slow       Fast
============================== ========== ==========
``u_sobel.u_lb_sobel``         1.029 ns   0.454 ns
``u_ring.u_lb_ring0``          1.014 ns   0.454 ns
``u_ring.u_lb_ring1``          1.010 ns   0.434 ns
``u_ring.u_lb_ring2``          1.017 ns   0.465 ns
``u_patch_store.u_ps_b0m0``    1.006 ns   0.435 ns
``u_patch_store.u_ps_b0m1``    0.971 ns   0.422 ns
``u_patch_store.u_ps_b1m0``    1.018 ns   0.439 ns
``u_patch_store.u_ps_b1m1``    0.961 ns   0.418 ns
============================== ========== ==========

In the same run the latest ``clk_core`` sink arrived at 2.297 ns at slow and 1.013 ns at fast, the
flops' skew was 0.278 ns at slow and 0.143 ns at fast, and the 144 hold buffers took 0.12% of the
standard-cell area.
