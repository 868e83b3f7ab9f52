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
flops       every ``clk_core`` flop, ungated,       0.00 ns        0.00 ns        reference of the schedule
            behind the five unit clock gates or,
            from release 1.3, behind an inferred
            gate
sram_clk    A_CLK and B_CLK of the four line        -1.00 ns       -0.44 ns       macro reads gain the time, and the
            buffers, A_CLK of the four patch                                      early edge covers most of the hold
            macros (12 pins)                                                      at the macro inputs
=========== ======================================= ============== ============== =====================================

The offset at slow is the specification's (Clock tree and skew schedule). The macro inputs need
up to 1.03 ns of hold at slow, and their launching flops are clocked 1.0 ns after the macro, so
hold repair adds few buffers on the wide buses into the macros. The lead is built from the same
buffers as the flops' tree, so its delay shrinks with the tree's at the fast corner. The offset at
fast is therefore planned as 1.00 ns scaled by the ratio of the flops' mean latencies at the clock
tree stage, 0.873 ns at fast against 1.996 ns at slow (0.44), in a run of commit ebdef80.

Every ``clk_core`` sink, the macro pins included, must stay within 2.7 ns of insertion delay, and
the flops must stay within 0.6 ns of skew. Each ``sram_clk`` pin must land within 100 ps of the
planned latency at both corners.

How the schedule is built
-------------------------

The clock tree stage detaches the macro clock pins and builds the flops' tree first. It then
measures the flops' mean latency at slow and hangs each macro on a buffer chain from its clock
source, tuned with delay buffers and the size of its last driver to the planned latency. Where the
slowest macro branch cannot reach a full 1.0 ns ahead of the flops, a delay chain between the clock
port and the tree's first buffers moves the whole flops' tree later by the difference (0.68 ns in
the run below). A branch longer than 1,000 um gets a repeater every 1,000 um. At 1,500 um the
branch to ``u_lb_ring0`` ran 1.38 mm unrepeated past ``u_lb_ring1``, and its routed wire put the
macro 0.099 ns late at sign-off, where the tree stage's estimate had seen 0.026 ns.

The branches are tuned 0.07 ns later than the plan. From the tree stage's wire estimates to the
sign-off command's slow extraction, which takes 1.12 times the capacitance, the flops' mean latency
rose 0.15 ns and the branches, whose delay is mostly in cells, only about 0.07 ns. Tuned to the
plan itself, every branch landed early, by 0.074 ns on average and 0.115 ns at worst (first whole
sign-off, commit f8342fd).

Four macros (the patch store) take their clock straight from the port. The Sobel line buffer and the
three correlator line buffers take theirs from the Sobel and correlator clock gates, which sat
inside the tree. In the run below their subtrees arrived at 0.86 and 0.64 ns at slow, only 0.51 and
0.73 ns ahead of the flops' mean of 1.37 ns, and a branch of two stages adds about 0.35 ns. A
branch from there could never lead the flops by 1.0 ns, so both gates were moved to take their
clock from the root and stand next to the clock port. Their macros now hang 1.0 ns early on
branches from the gate outputs, and a buffer chain from each gate output gives the gated flops
their tree latency back. Note that the enables of these two gates must now arrive a tree latency
earlier, because the gates are clocked at the root.

Achieved latencies
------------------

The figures below come from the release run of commit 8ca5137 (``make signoff`` from a clean
checkout, with the sign-off command's release bars) and the clock report (scripts/clock_report.py)
on the sign-off command's own extraction of that layout, which the whole run of 310a426 gave alike,
slow with 1.12 times and fast with 0.88 times the nominal capacitance. Latencies are midway
between the early and late arrival of the 5% derates, and insertion delay is the late arrival.

====== ============= ================ ================ ================= =================
Corner Flops' mean   sram_clk planned sram_clk mean    Worst pin against Offset achieved
                                                       the plan
====== ============= ================ ================ ================= =================
slow   2.218 ns      1.218 ns         1.193 ns         -0.055 ns         -1.025 ns
fast   0.949 ns      0.509 ns         0.495 ns         -0.027 ns         -0.454 ns
====== ============= ================ ================ ================= =================

The two ports of each line buffer share one branch and arrive together.

============================== ========== ==========
Macro                          Slow       Fast
============================== ========== ==========
``u_sobel.u_lb_sobel``         1.208 ns   0.500 ns
``u_ring.u_lb_ring0``          1.187 ns   0.483 ns
``u_ring.u_lb_ring1``          1.172 ns   0.481 ns
``u_ring.u_lb_ring2``          1.222 ns   0.507 ns
``u_patch_store.u_ps_b0m0``    1.206 ns   0.502 ns
``u_patch_store.u_ps_b0m1``    1.186 ns   0.505 ns
``u_patch_store.u_ps_b1m0``    1.163 ns   0.496 ns
``u_patch_store.u_ps_b1m1``    1.174 ns   0.495 ns
============================== ========== ==========

In the same run the latest ``clk_core`` sink arrived at 2.474 ns at slow and 1.088 ns at fast, the
flops' skew was 0.238 ns at slow and 0.156 ns at fast, and the 1,052 hold buffers of the clock
tree stage and the ECO stage took 0.76% of the standard-cell area.

Level dre32
-----------

dre32 is built by the same clock tree stage, on its own outline, with 10,016 flops and the same
eight macros. Its groups and offsets at slow are those of ``dre``. The offset at fast is planned as
1.00 ns scaled by the ratio of the flops' mean latencies at fast and slow, 0.929 ns against
2.158 ns in sign-off's extraction of the layout of commit 87e7d07 (0.43).

=========== ======================================= ============== ============== =====================================
Group       Sinks                                   Offset at slow Offset at fast Reason
=========== ======================================= ============== ============== =====================================
flops       every ``clk_core`` flop, ungated,       0.00 ns        0.00 ns        reference of the schedule
            behind the five unit clock gates or,
            from release 1.3, behind an inferred
            gate
sram_clk    A_CLK and B_CLK of the four line        -1.00 ns       -0.43 ns       as for ``dre``
            buffers, A_CLK of the four patch
            macros (12 pins)
=========== ======================================= ============== ============== =====================================

The clock pins stand 135 um further east than in ``dre``, at the notch's inner corner, and the
line buffers have not moved, so their branches are shorter. The slowest branch needed a root delay
of 0.557 ns at the clock tree stage of commit 81822a9, against 0.68 ns in ``dre``. The tree stage also gives a leaf
buffer of its own to any sinks that lie across a patch macro from their leaf's driver (runs/dre32_closure.rst).

Achieved latencies of dre32
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off run of commit 81822a9 and the clock report on its extraction
(``make clock-report LEVEL=dre32``), measured as for ``dre`` above.

====== ============= ================ ================= =================
Corner Flops' mean   sram_clk planned Worst pin against Offset achieved
                                      the plan
====== ============= ================ ================= =================
slow   2.110 ns      1.110 ns         +0.042 ns         -0.998 ns
fast   0.908 ns      0.478 ns         -0.027 ns         -0.443 ns
====== ============= ================ ================= =================

============================== ========== ==========
Macro                          Slow       Fast
============================== ========== ==========
``u_sobel.u_lb_sobel``         1.152 ns   0.494 ns
``u_ring.u_lb_ring0``          1.118 ns   0.468 ns
``u_ring.u_lb_ring1``          1.084 ns   0.452 ns
``u_ring.u_lb_ring2``          1.099 ns   0.459 ns
``u_patch_store.u_ps_b0m0``    1.101 ns   0.453 ns
``u_patch_store.u_ps_b0m1``    1.117 ns   0.459 ns
``u_patch_store.u_ps_b1m0``    1.091 ns   0.453 ns
``u_patch_store.u_ps_b1m1``    1.128 ns   0.470 ns
============================== ========== ==========

The latest ``clk_core`` sink arrived at 2.512 ns at slow and 1.102 ns at fast, within the budget of
2.58 ns in the specification's dre32 section. It is a patch read register behind one of the leaf
buffers for sinks across a macro. The flops' skew was 0.405 ns at slow and 0.211 ns at fast, and
the 696 hold buffers took 0.43% of the standard-cell area.

Release 1.3 of dre32
~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the groups and offsets above. Its 1,176 inferred clock gates stand in the flops'
group, and the tree is built through them (specification, Power recovery of dre32). The tree stage
tunes the SRAM branches with the same routing shift of 0.07 ns as for 1.0 and 1.2. A trial without
the shift (commit 81d5682), judged on the flow's own extraction, left the branches 0.08 ns early in
sign-off's extraction, the worst pin 0.105 ns early at slow. The leaf buffer that the tree stage
gives to sinks across a macro now stands beside its leaf buffer rather than behind it: behind it,
two register file flops had arrived at 2.767 ns at slow, over the limit.

From the own clock report on sign-off's extraction of the final layout of commit a38f59c (``make
clock-report LEVEL=dre32``), the layout that the whole sign-off run of release 1.3 signed off
(runs/dre32_power_recovery.rst):

====== ============= ================ ================= =================
Corner Flops' mean   sram_clk planned Worst pin against Offset achieved
                                      the plan
====== ============= ================ ================= =================
slow   2.202 ns      1.202 ns         +0.039 ns         -0.992 ns
fast   0.941 ns      0.511 ns         -0.022 ns         -0.434 ns
====== ============= ================ ================= =================

============================== ========== ==========
Macro                          Slow       Fast
============================== ========== ==========
``u_sobel.u_lb_sobel``         1.209 ns   0.512 ns
``u_ring.u_lb_ring0``          1.216 ns   0.510 ns
``u_ring.u_lb_ring1``          1.241 ns   0.514 ns
``u_ring.u_lb_ring2``          1.209 ns   0.504 ns
``u_patch_store.u_ps_b0m0``    1.169 ns   0.488 ns
``u_patch_store.u_ps_b0m1``    1.188 ns   0.502 ns
``u_patch_store.u_ps_b1m0``    1.191 ns   0.498 ns
``u_patch_store.u_ps_b1m1``    1.221 ns   0.516 ns
============================== ========== ==========

The latest ``clk_core`` sink arrived at 2.541 ns at slow and 1.122 ns at fast, within the limit of
2.7 ns. It is again a patch read register, which has no inferred gate. The flops' skew was 0.335 ns
at slow and 0.185 ns at fast, and the 1,993 hold buffers took 1.20% of the standard-cell area.

Level dre32_150
---------------

The speed grade is built by dre32's clock tree stage on dre32's outline, with the same 10,016 flops,
the same inferred gates and the same eight macros, and with ``clk_core`` at 6.666 ns. The lead of
the SRAM clocks stays at 1.00 ns at slow. The patch read leaves only about a quarter of a
nanosecond at 150 MHz with that lead, so it must not shrink, and it can grow only by delaying the
flops' tree, whose latest sink must stay under the limit of 2.7 ns (specification, Speed grade
dre32_150). The offset at fast is planned as for dre32.

=========== ======================================= ============== ============== =====================================
Group       Sinks                                   Offset at slow Offset at fast Reason
=========== ======================================= ============== ============== =====================================
flops       every ``clk_core`` flop, ungated,       0.00 ns        0.00 ns        reference of the schedule
            behind the five unit clock gates or
            behind an inferred gate
sram_clk    A_CLK and B_CLK of the four line        -1.00 ns       -0.43 ns       the read access of the macros takes
            buffers, A_CLK of the four patch                                      most of the period; the lead gives
            macros (12 pins)                                                      their reads a nanosecond more
=========== ======================================= ============== ============== =====================================

The tree stage of the layout signed off for dre32_150 found the flops' mean at 1.757 ns at slow
and a root delay of 0.238 ns for the slowest SRAM branch, and tuned the branches to 1.065 ns
(plan 0.995 ns and the routing shift of 0.07 ns). Before routing, by the flow's own estimate
(build/dre32_150/cts/clock.rpt), the flops' mean was 2.012 ns at slow and the latest sink 2.242 ns;
the SRAM pins lay at 1.026 to 1.082 ns against the tuned 1.065 ns, and at fast at 0.452 to
0.465 ns against 0.435 ns (the flops' 0.865 ns less 0.43 ns), all within 100 ps.

Achieved latencies of dre32_150
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the own clock report on sign-off's extraction of the final layout (``make clock-report
LEVEL=dre32_150`` after the whole sign-off run of commit 335dd5f, runs/dre32_150_signoff.rst):

====== ============= ================ ================= =================
Corner Flops' mean   sram_clk planned Worst pin against Offset achieved
                                      the plan
====== ============= ================ ================= =================
slow   2.137 ns      1.137 ns         +0.074 ns         -0.961 ns
fast   0.908 ns      0.478 ns         +0.030 ns         -0.423 ns
====== ============= ================ ================= =================

============================== ========== ==========
Macro                          Slow       Fast
============================== ========== ==========
``u_sobel.u_lb_sobel``         1.117 ns   0.468 ns
``u_ring.u_lb_ring0``          1.197 ns   0.488 ns
``u_ring.u_lb_ring1``          1.211 ns   0.493 ns
``u_ring.u_lb_ring2``          1.160 ns   0.479 ns
``u_patch_store.u_ps_b0m0``    1.168 ns   0.481 ns
``u_patch_store.u_ps_b0m1``    1.201 ns   0.508 ns
``u_patch_store.u_ps_b1m0``    1.186 ns   0.485 ns
``u_patch_store.u_ps_b1m1``    1.183 ns   0.488 ns
============================== ========== ==========

The latest ``clk_core`` sink arrived at 2.409 ns at slow (a lane geometry flop) and 1.035 ns at
fast, within the limit of 2.7 ns. The flops' skew was 0.276 ns at slow and 0.131 ns at fast, and
the 223 hold cells took 0.15% of the standard-cell area. The lead came out 39 ps short of 1.00 ns
at slow, the line buffers of the correlator up to 74 ps late against the plan; the patch reads kept
+0.117 ns of setup (runs/worst_paths.rst).
