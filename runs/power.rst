Power of dre and dre32 on the workload
======================================

The figures here come from the power check of the release run of release 1.2 (``make signoff``
on commit 18b69ee), which signed off ``dre`` and ``dre32`` in the same run. The sign-off command
times the final netlist with its typical extraction at the typical corner (1.20 V, 25 C) and takes
each pin's activity from the bench's workload run on the RTL, so glitches are left out. The
tables were written by::

    python3 scripts/power_breakdown.py --liberty LIBERTY... \
      --run dre build/signoff/dre '' build/dre/final/dre.v \
      --run dre32 build/signoff/dre32 u_dre. build/dre32/final/dre32.v

from each run's instance power table (build/signoff/NAME/power/instances.tsv) and final netlist.
This is an analysis only, and nothing in the design was changed for it.

Every figure is an estimate, since it rests on the typical corner alone. The macro rows are
estimates in a second way, because the SRAMs' power comes from the kit's Liberty abstract of
them and the activity on their pins from their behavioural models in the bench.

By group
--------

The first table holds the sign-off command's own groups. The second is the same split made from
the instance table, with clock gates and tree cells counted as the clock tree and the scan flops
as registers, and it agrees with the first within 0.01 mW.

========== ======== ==========
Group      dre (mW) dre32 (mW)
========== ======== ==========
clock tree 13.74    16.72
registers  35.11    42.58
logic      3.88     4.54
macros     15.25    12.40
total      67.98    76.24
========== ======== ==========

========== ======== ==========
Group      dre (mW) dre32 (mW)
========== ======== ==========
clock tree 13.74    16.71
registers  35.11    42.58
logic      3.88     4.55
macros     15.25    12.40
========== ======== ==========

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
units whose registers and macros they feed, shared equally where they feed several. Clock gates
and tree cells form the clock tree row. The rows in mW, largest at ``dre32`` first:

================= ========= ======== ========= ========== =========== ========== =========== ============
Unit              dre total dre regs dre logic dre macros dre32 total dre32 regs dre32 logic dre32 macros
================= ========= ======== ========= ========== =========== ========== =========== ============
u_ring            24.70     11.80    1.50      11.40      22.20       11.61      1.34        9.26
clock tree        13.74     -        -         -          16.71       -          -           -
u_track           7.82      6.87     0.95      0.00       11.00       9.82       1.18        0.00
u_lane            5.91      5.01     0.91      0.00       8.91        7.40       1.50        0.00
u_frame           5.40      5.37     0.03      0.00       7.81        7.76       0.05        0.00
u_sobel           5.96      1.88     0.28      3.80       5.19        1.85       0.26        3.08
u_patch_store     1.59      1.50     0.05      0.05       1.61        1.48       0.08        0.06
u_fifo            1.39      1.25     0.14      0.00       1.37        1.24       0.13        0.00
u_result          0.65      0.65     0.00      0.00       0.65        0.64       0.00        0.00
u_regs            0.49      0.49     0.00      0.00       0.48        0.48       0.00        0.00
u_bridge          0.27      0.27     0.00      0.00       0.28        0.28       0.00        0.00
outside the units 0.02      0.00     0.02      0.00       0.02        0.00       0.02        0.00
u_rst_core        0.01      0.01     0.00      0.00       0.01        0.01       0.00        0.00
u_rst_pix         0.01      0.01     0.00      0.00       0.01        0.01       0.00        0.00
u_rst_cfg         0.00      0.00     0.00      0.00       0.00        0.00       0.00        0.00
================= ========= ======== ========= ========== =========== ========== =========== ============

The correlator (``u_ring``) is the largest unit in both, with three of the four line buffers and
2,138 flops of ring sums that work at every pixel. The tracker, the frame sequencer and the
register file grow with the window count. The lane has the same 2,155 flops in both levels, but it
sits behind a clock gate and fits 32 disks a frame instead of 17, so its registers are clocked in
more cycles (5.0 mW against 7.4 mW). The patch store's macros draw under 0.1 mW, because each
patch word is written once a frame and read once a fit.

Not analysed
------------

* Power at the slow and fast corners, and leakage at a hot corner.
* Glitch power, since the activity comes from a run without cell delays.
* The split of the clock tree by unit, and the power of the clock tree inside the SRAM macros,
  which their Liberty folds into the macro row.
