Power of dre, dre32 and dre32_150 on the workload
=================================================

Four sign-off runs give the figures: ``dre`` from the release run of release 1.3 (``make signoff``
on commit d158d59; its layout is that of releases 1.0 to 1.2), ``dre32`` 1.2 from the power check
of release 1.2's layout (the same 76.24 mW as the release run of 18b69ee), ``dre32`` 1.3 from
the whole sign-off run of the released layout of a38f59c (runs/dre32_power_recovery.rst), and
``dre32_150`` from the whole sign-off run of its final layout (commit 335dd5f, final DEF SHA-256
1b31ff6f...). The sign-off command times the final netlist with its typical extraction at the
typical corner (1.20 V, 25 C) and takes each pin's activity from the bench's workload run on the
same workload in all four, so glitches are left out. The tables of the first three were generated
by::

    python3 scripts/power_breakdown.py --liberty LIBERTY... --gates \
      --run dre SIGNOFF_DIR '' build/dre/final/dre.v \
      --run "dre32 1.2" SIGNOFF_DIR u_dre. FINAL_NETLIST_OF_1.2 \
      --run "dre32 1.3" SIGNOFF_DIR u_dre. build/dre32/final/dre32.v

and those of the section on ``dre32_150`` by::

    python3 scripts/power_breakdown.py --liberty LIBERTY... --gates \
      --run "dre32 1.3" SIGNOFF_DIR u_dre. build/dre32/final/dre32.v \
      --run "dre32_150" SIGNOFF_DIR u_dre. build/dre32_150/final/dre32_150.v

whose ``dre32 1.3`` columns equal those of the first command. Each run's instance power table
(power/instances.tsv in the run's folder) and final netlist are read with the kit's typical Liberty
files. This is an analysis only, and nothing in the design was changed for it.

Every figure is an estimate, since it rests on the typical corner alone. The macro rows are
estimates in a second way, because the SRAMs' power comes from the kit's Liberty abstract of
them and the activity on their pins from their behavioural models in the bench.

By group
--------

The first table holds the sign-off command's own groups. The second is the same split made from
the instance table, with the clock gate cells as a group of their own, the tree's buffers as the
clock tree and the scan flops as registers; it agrees with the first within 0.02 mW.

========== ======== ============== ==============
Group      dre (mW) dre32 1.2 (mW) dre32 1.3 (mW)
========== ======== ============== ==============
clock tree 13.74    16.72          16.62
registers  35.11    42.58          26.72
logic      3.88     4.54           4.24
macros     15.25    12.40          12.40
total      67.98    76.24          59.98
========== ======== ============== ==============

=========== ======== ============== ==============
Group       dre (mW) dre32 1.2 (mW) dre32 1.3 (mW)
=========== ======== ============== ==============
clock tree  13.72    16.68          14.50
clock gates 0.02     0.02           2.12
registers   35.11    42.58          26.72
logic       3.88     4.55           4.25
macros      15.25    12.40          12.40
=========== ======== ============== ==============

Release 1.3 draws 59.98 mW, 16.26 mW (21.3%) less than 1.2 and below the goal of 61.0 mW. The
registers give 15.86 mW of it and the clock tree's buffers 2.18 mW, while the 1,181 gate cells
draw 2.12 mW (2.10 more than 1.2's five). Logic falls by 0.30 mW, since the gates replace the
enable multiplexers, and the macros do not move.

The 1.2 analysis of ``dre`` against ``dre32`` still holds:

``dre32`` draws 8.3 mW more than ``dre`` on the same frames. The registers add 7.5 mW and the
clock tree 3.0 mW. ``dre32`` has 1,608 more flops (10,169 against 8,561, with 153 spare flops
whose clock is tied), and 1,455 of them are in the tracker, the frame's settings copies and the
register file, which hold one set of fields for each window. The registers draw 4.1 uW a flop on
average in ``dre`` and 4.2 uW in ``dre32``, almost all of it internal power (41.5 of 42.6 mW in
``dre32``), which a flop draws at every clock edge that reaches it whether or not its data moves.
The tree that drives the extra flops adds the rest. Logic is about 6% in both.

The macros draw 2.9 mW less in ``dre32``. The workload window is 2.570 ms there against 2.310 ms,
because the lane fits 32 disks a frame and the run waits for the last records. The line buffers
run only while pixels stream, so their memory enable is high for 66.5% of the window instead of
74.0%, over the same 1.710 ms in both. Each line buffer draws 3.80 mW in ``dre`` and 3.08 mW in
``dre32``, a ratio of 1.23, which is the square of the ratio of the duties. That fits a timer
that takes the macro's power as conditioned on the memory enable and on the read or write enable
together, and multiplies their probabilities as if they were independent. The line buffers do the
same accesses in both levels, so the macro rows are estimates of the window's average and not of
a difference between the designs.

By unit
-------

Registers and macros keep their unit's name through synthesis, and logic cells are charged to the
units whose registers and macros they feed, shared equally where they feed several; an inferred
gate's enable logic goes to the unit of most of its flops. Clock gate cells and tree cells form
rows of their own. The rows in mW:

================= ========= ======== ========= ========== =============== ============== =============== ================ =============== ============== =============== ================
Unit              dre total dre regs dre logic dre macros dre32 1.2 total dre32 1.2 regs dre32 1.2 logic dre32 1.2 macros dre32 1.3 total dre32 1.3 regs dre32 1.3 logic dre32 1.3 macros
================= ========= ======== ========= ========== =============== ============== =============== ================ =============== ============== =============== ================
u_ring            24.70     11.80    1.50      11.40      22.20           11.61          1.34            9.26             22.21           11.61          1.34            9.26
clock tree        13.72     -        -         -          16.68           -              -               -                14.50           -              -               -
u_lane            5.91      5.01     0.91      0.00       8.91            7.40           1.50            0.00             5.83            4.39           1.44            0.00
u_sobel           5.96      1.88     0.28      3.80       5.19            1.85           0.26            3.08             5.17            1.84           0.24            3.08
u_track           7.82      6.87     0.95      0.00       11.00           9.82           1.18            0.00             5.09            4.10           0.99            0.00
clock gates       0.02      -        -         -          0.02            -              -               -                2.12            -              -               -
u_patch_store     1.59      1.50     0.05      0.05       1.61            1.48           0.08            0.06             1.60            1.48           0.07            0.06
u_fifo            1.39      1.25     0.14      0.00       1.37            1.24           0.13            0.00             1.36            1.24           0.12            0.00
u_frame           5.40      5.37     0.03      0.00       7.81            7.76           0.05            0.00             1.13            1.11           0.02            0.00
u_regs            0.49      0.49     0.00      0.00       0.48            0.48           0.00            0.00             0.34            0.33           0.01            0.00
u_result          0.65      0.65     0.00      0.00       0.65            0.64           0.00            0.00             0.33            0.33           0.00            0.00
u_bridge          0.27      0.27     0.00      0.00       0.28            0.28           0.00            0.00             0.28            0.28           0.00            0.00
outside the units 0.02      0.00     0.02      0.00       0.02            0.00           0.02            0.00             0.01            0.00           0.01            0.00
u_rst_core        0.01      0.01     0.00      0.00       0.01            0.01           0.00            0.00             0.01            0.01           0.00            0.00
u_rst_pix         0.01      0.01     0.00      0.00       0.01            0.01           0.00            0.00             0.01            0.01           0.00            0.00
u_rst_cfg         0.00      0.00     0.00      0.00       0.00            0.00           0.00            0.00             0.00            0.00           0.00            0.00
================= ========= ======== ========= ========== =============== ============== =============== ================ =============== ============== =============== ================

The correlator (``u_ring``) is the largest unit in both, with three of the four line buffers and
2,138 flops of ring sums that work at every pixel. The tracker, the frame sequencer and the
register file grow with the window count. The lane has the same 2,155 flops in both levels, but it
sits behind a clock gate and fits 32 disks a frame instead of 17, so its registers are clocked in
more cycles (5.0 mW against 7.4 mW). The patch store's macros draw under 0.1 mW, because each
patch word is written once a frame and read once a fit.

Flops behind a gate
-------------------

The share of each unit's flops whose clock pin a gate's output reaches through buffers and
inverters, an inferred gate apart from the unit gates of the RTL. A flop behind an inferred gate
below a unit gate counts in both columns.

================= ========= ================ ================= =============== ====================== ======================= =============== ====================== =======================
Unit              dre flops dre inferred (%) dre unit gate (%) dre32 1.2 flops dre32 1.2 inferred (%) dre32 1.2 unit gate (%) dre32 1.3 flops dre32 1.3 inferred (%) dre32 1.3 unit gate (%)
================= ========= ================ ================= =============== ====================== ======================= =============== ====================== =======================
u_lane            2,155     0.0              86.2              2,155           0.0                    86.2                    2,155           66.5                   86.2
u_ring            2,138     0.0              100.0             2,138           0.0                    100.0                   2,138           0.0                    100.0
u_track           1,440     0.0              100.0             2,130           0.0                    100.0                   2,130           85.4                   100.0
u_frame           1,135     0.0              0.0               1,645           0.0                    0.0                     1,645           87.7                   0.0
u_regs            464       0.0              78.0              719             0.0                    85.8                    719             89.8                   85.8
u_sobel           344       0.0              100.0             344             0.0                    100.0                   344             0.0                    100.0
u_patch_store     326       0.0              0.0               326             0.0                    0.0                     326             0.0                    0.0
u_fifo            299       0.0              0.0               299             0.0                    0.0                     299             0.0                    0.0
outside the units -         -                -                 153             0.0                    0.0                     139             0.0                    0.0
u_result          131       0.0              0.0               131             0.0                    0.0                     131             98.5                   0.0
u_bridge          123       0.0              0.0               123             0.0                    0.0                     123             0.0                    0.0
u_rst_cfg         2         0.0              0.0               2               0.0                    0.0                     2               0.0                    0.0
u_rst_core        2         0.0              0.0               2               0.0                    0.0                     2               0.0                    0.0
u_rst_pix         2         0.0              0.0               2               0.0                    0.0                     2               0.0                    0.0
total             8,561     0.0              71.7              10,169          0.0                    69.7                    10,155          53.9                   69.8
================= ========= ================ ================= =============== ====================== ======================= =============== ====================== =======================

The estimate against the result
-------------------------------

The specification's estimate (Power recovery of dre32) was about 57 mW, or about 58 mW with the
findings of the first synthesis. The result, 59.98 mW, is 2 to 3 mW above it:

======================================= ============== ============= =====================================
Part                                    Estimate (mW)  Result (mW)   Where the estimate was right or not
======================================= ============== ============= =====================================
Tracker, frame sequencer, result port   about -16      -12.68        right for the frame sequencer (-6.65
and patch store registers                                            of 7.76) and the result port (-0.31
                                                                     of 0.64); the tracker kept 4.10 of
                                                                     9.82, since its score history moves
                                                                     with every pixel; the patch store has
                                                                     no enable and kept all of its 1.48
Lane registers                          about -3       -3.01         right
Register file registers                 not counted    -0.15         gates under its write-strobe gate
Clock tree leaves                       -2 to -4       -2.18         at the low end
New gates                               about +3       +2.10         less than planned
Logic                                   not counted    -0.30         the enable multiplexers went
Correlator, Sobel unit, FIFO, bridge,   0              0.00 to -0.02 right, left out as planned
macros
Total                                   about -19      -16.26        59.98 mW against about 57
======================================= ============== ============= =====================================

Speed grade dre32_150
---------------------

``dre32_150`` draws 69.09 mW on the workload, 9.11 mW (15.2%) more than 1.3 at 115 MHz. That is
well under the specification's estimate of about 78 mW and the level's goal of 82.0 mW on
``power_mw``. The clock is 30.4% faster, but only the cells that take every core edge draw in
proportion to it. Data moves at the pixel rate and the lane's fit rate, which do not change, and
the flops behind a gate that opens on those events take about as many edges in a frame at either
clock.

The workload window is 2.440 ms against 2.570 ms in 1.3, because the lane finishes the last
frame's fits sooner and the run waits for the last records. It holds 365,883 core cycles at the
bench's 6.668 ns, against 295,504 at 8.696 ns. Every figure here is an estimate, since it rests on
the typical corner alone, and the macro rows are estimates in the second way described above.

By group, first the sign-off command's own groups and then the split from the instance table:

========== ============== ==============
Group      dre32 1.3 (mW) dre32_150 (mW)
========== ============== ==============
clock tree 16.62          20.56
registers  26.72          32.21
logic      4.24           5.66
macros     12.40          10.67
total      59.98          69.09
========== ============== ==============

=========== ============== ==============
Group       dre32 1.3 (mW) dre32_150 (mW)
=========== ============== ==============
clock tree  14.50          17.82
clock gates 2.12           2.72
registers   26.72          32.21
logic       4.25           5.68
macros      12.40          10.67
=========== ============== ==============

By unit, in mW, with logic cells charged as described under By unit above:

================= =============== ============== =============== ================ =============== ============== =============== ================
Unit              dre32 1.3 total dre32 1.3 regs dre32 1.3 logic dre32 1.3 macros dre32_150 total dre32_150 regs dre32_150 logic dre32_150 macros
================= =============== ============== =============== ================ =============== ============== =============== ================
u_ring            22.21           11.61          1.34            9.26             25.01           14.58          2.48            7.96
clock tree        14.50           -              -               -                17.82           -              -               -
u_lane            5.83            4.39           1.44            0.00             6.28            4.76           1.52            0.00
u_track           5.09            4.10           0.99            0.00             5.72            4.66           1.06            0.00
u_sobel           5.17            1.84           0.24            3.08             5.27            2.30           0.32            2.65
clock gates       2.12            -              -               -                2.72            -              -               -
u_patch_store     1.60            1.48           0.07            0.06             2.08            1.94           0.08            0.06
u_frame           1.13            1.11           0.02            0.00             1.47            1.42           0.05            0.00
u_fifo            1.36            1.24           0.12            0.00             1.46            1.31           0.15            0.00
u_result          0.33            0.33           0.00            0.00             0.43            0.43           0.00            0.00
u_regs            0.34            0.33           0.01            0.00             0.43            0.43           0.00            0.00
u_bridge          0.28            0.28           0.00            0.00             0.34            0.34           0.00            0.00
outside the units 0.01            0.00           0.01            0.00             0.03            0.00           0.03            0.00
u_rst_core        0.01            0.01           0.00            0.00             0.01            0.01           0.00            0.00
u_rst_pix         0.01            0.01           0.00            0.00             0.01            0.01           0.00            0.00
u_rst_cfg         0.00            0.00           0.00            0.00             0.00            0.00           0.00            0.00
================= =============== ============== =============== ================ =============== ============== =============== ================

The share of flops behind a gate is that of 1.3 in every unit (53.9% behind an inferred gate and
69.8% behind a unit gate). The script's last table is left out for that reason. It differs only
in the flops outside the units (141 against 139).

Against the specification's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's estimate (Speed grade dre32_150, Power and size) scales each group of 1.3 by
150/115:

=========== ======== ============= =========== ================================================
Group       1.3 (mW) Estimate (mW) Result (mW) Where the estimate was right or not
=========== ======== ============= =========== ================================================
clock tree  16.62    21.7          20.56       the gate cells (2.12 to 2.72 mW) and most tree
                                               cells take every core edge, but the ``clk_pix``
                                               tree does not change and a gated subtree toggles
                                               only when its gate opens (17.82 mW of tree
                                               cells, 1.23 times 1.3)
registers   26.72    34.9          32.21       right for flops that take every edge (the patch
                                               store, the result port and the register file,
                                               1.30 to 1.31 times 1.3); the lane rises by only
                                               1.08 and the tracker by 1.14, because their
                                               gates open per fit and per pixel, and most of
                                               the FIFO's flops are on ``clk_pix`` (1.06)
logic       4.24     5.5           5.66        about right, though for another reason: data
                                               switching follows the pixel and fit rates, but
                                               the 9,285 rebuffer cells of this layout draw
                                               2.11 mW against 1.15 mW from 9,159 in 1.3
macros      12.40    16.2          10.67       wrong in sign, see below
total       59.98    78.2          69.09       9.1 mW below the estimate
=========== ======== ============= =========== ================================================

The macros draw less at the faster clock, and the reason is the one found for ``dre32`` against
``dre`` above. The line buffers do the same accesses in both levels, at the pixel rate. The timer
multiplies the probabilities of the memory enable and the read or write enable per core cycle, and
each of them goes as 1/(f W) for a clock f and a window W, so the macro power goes as f times
their product, 1/(f W^2). That gives 1/(1.304 x 0.949^2) = 0.85 against 1.3, and the run shows
0.86 (7.96 of 9.26 mW in the correlator, 2.65 of 3.08 mW in the Sobel unit). The macro rows
therefore follow the timer's model and not a change in the macros. A macro that draws a fixed
energy per access would draw about the same power at both clocks.

The specification also left out the cells added for the faster clock. By the sign-off command's
count (buffers and ties aside) the level has 52,068 cells against 51,976 in 1.3, so the cell
count hardly moved. The layout holds 223 hold cells against 1,993 in 1.3 (instances named
``hold*``), since its ECO stage adds them only where hold is missed, and they draw 0.03 mW against
0.07 mW.

Not analysed
------------

* Power at the slow and fast corners, and leakage at a hot corner.
* Glitch power, since the activity comes from a run without cell delays.
* The split of the clock tree by unit, and the power of the clock tree inside the SRAM macros,
  which their Liberty folds into the macro row.
