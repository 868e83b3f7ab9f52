Worst paths of the signed-off layouts
=====================================

Level dre, release 1.1
----------------------

The paths of this section are read from the sign-off command's timing reports of the release run of
release 1.1 (``signoff run signoff/dre_eco1.toml --release`` on commit 843278f, the ECO layout of
flow/eco1.tcl on the final database of release 1.0). They are taken in functional mode, with setup
at the slow corner and hold at the fast corner, on the sign-off extraction with 5% OCV. Every slack
is positive, so no path asked for a change. The cause is named so that a later change knows where
the margin is.

Setup, ``clk_core`` (8.695 ns), slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== =========================================== ============================================== ==============================================
Slack  Startpoint                                  Endpoint                                       Cause
====== =========================================== ============================================== ==============================================
+1.859 ``u_frame.lane_m00[1]``                     ``u_lane.u_geom.u_sum[33]``                    carry chain of the u accumulation in the lane's
                                                                                                  geometry, 34 bits of ripple stages
+1.913 ``u_lane.u_acc.tag_5[1]``                   ``u_lane.u_acc.sums[319]``                     the accumulator's add of one weighted moment,
                                                                                                  selected by the pipeline's tag; the sum
                                                                                                  register is wide and its carry chain long
+1.919 ``u_lane.u_acc.weighted_uu[1]``             ``u_lane.u_acc.sums[155]``                     the same, moment uu
+1.924 ``u_lane.u_acc.sums[200]``                  ``u_lane.u_acc.sums[239]``                     the same sum fed back into the next add
====== =========================================== ============================================== ==============================================

These are the paths of release 1.0's layout (+1.861 ns there). The ECO changed no cell on them,
and the 2 ps come from the extraction of rerouted neighbours. The other groups have more margin:
the reset synchronizers' recovery paths +2.47 ns (``u_rst_core.held`` to the lane's registers,
the widest fan-out of a reset copy), ``clk_pix`` +2.87 ns (``pix_valid`` into the FIFO entries
behind the 4.5 ns port budget) and ``clk_cfg`` +25.64 ns (``reg_req`` into the bridge's hold flops,
behind the 20 ns port budget).

Hold, fast
~~~~~~~~~~

====== =========================================== ============================================== ==============================================
Slack  Startpoint                                  Endpoint                                       Cause
====== =========================================== ============================================== ==============================================
+0.130 ``u_frame.copy_m00[27]``                    ``u_frame.copy_m10[24]`` (SCD)                 the scan path from one flop of a chain to the
                                                                                                  next, one hold buffer between neighbours
+0.134 ``u_frame.copy_m01[23]``                    ``u_frame.copy_m01[7]``                        the same
+0.134 ``u_rst_core.held``                         ``u_frame.lane_m11[15]``                       from the core reset's synchronizer into the
                                                                                                  lane's settings copy; its cells were not read
+0.148 ``pix_data[5]`` (port)                      ``u_fifo.entry[11][5]``                        the pixel port's zero minimum input delay
                                                                                                  through its port buffer into a FIFO entry
====== =========================================== ============================================== ==============================================

The first two are scan shift paths (their endpoints are SCD pins), which the functional mode
times too because the scan flops' SCD pins have hold checks whatever scan_en holds. The ECO stage of release 1.0
repaired them with a 0.11 ns margin (runs/eco_hold.rst). The pixel input's hold path gains 1 fF
from its new antenna diode, which only helps hold.

The release run of release 1.2 on commit 18b69ee signed the same layout off again with the same
worst slacks, +1.859 ns and +0.130 ns (runs/release_1_2.rst).

Level dre32, release 1.2
------------------------

These paths come from ``make worst-paths LEVEL=dre32`` on the sign-off folder of the release run of
release 1.2 (``make signoff`` on commit 18b69ee, build/signoff/dre32). flow/worst_paths.tcl reads
the sign-off command's own final database and extraction with one corner's Liberty in each timer
session, and its worst slacks equal the sign-off figures, +1.617 ns for setup and +0.104 ns for
hold. Every slack is positive.

Setup, functional mode, slow:

====== ============================================ ================================================ ==============================================
Slack  Startpoint                                   Endpoint                                         Cause
====== ============================================ ================================================ ==============================================
+1.617 ``u_frame.select[2]``                        ``u_frame.window_peak_y[7]``                     the frame's select of one window's peak out of
                                                                                                     32, an and-or tree whose small gates drive
                                                                                                     long wires (a nand2_1 into 73 fF takes
                                                                                                     0.77 ns and a nor4_1 0.83 ns)
+1.651 ``u_lane.u_solve.u_div.remainder[2]``        ``u_lane.u_solve.u_div.saturated``               the divider's compare of the remainder, a
                                                                                                     ripple of 20 a221oi stages, into its
                                                                                                     saturation flag
+1.679 ``u_lane.u_acc.tag_5[2]``                    ``u_lane.u_acc.sums[350]``                       the accumulator's add of one weighted moment,
                                                                                                     as in dre
+1.680 ``u_lane.u_solve.u_mac.low_product[10]``     ``u_lane.u_solve.u_mac.product[35]``             the solver's multiply-accumulate, the sum of
                                                                                                     its partial products
+2.190 ``u_rst_core.held``                          ``u_lane.u_solve.u_div.single[17]`` (recovery)   the core reset's synchronizer to its widest
                                                                                                     fan-out, the lane
+3.134 ``pix_valid`` (port)                         ``u_fifo.entry[6][8]``                           ``clk_pix``, behind the port budget (below)
+3.472 ``u_rst_core.held``                          ``u_fifo.u_core_alive_sync.meta``                the FIFO's crossing, held to one core period
                                                                                                     by its maximum delay
+25.63 ``reg_req`` (port)                           ``u_bridge.hold_write_data[28]``                 ``clk_cfg``, behind the port budget (below)
====== ============================================ ================================================ ==============================================

The select path is new at 32 windows. In ``dre`` the same select has 17 inputs, and its worst path
is the lane's geometry sum (+1.861 ns, above). The lane's paths are those of ``dre`` and lie
within 60 ps of the select.

Port paths in functional mode at slow, each port group's worst path against its budget (the
budgets are the specification's, measured from each clock's mean arrival at its port flops):

=============================== ================ ======== ============================================================
Ports                           Budget           Slack    Worst path and cause
=============================== ================ ======== ============================================================
``pix_*`` in                    4.5 ns of 10 ns  +3.134   ``pix_valid`` into every FIFO entry's enable, the widest
                                                          pixel input
``res_ready`` in                3.5 ns           +1.963   into ``u_result.res_data[48]``: the ready selects hold or
                                                          load for 65 result flops through 2.4 ns of buffering
``res_valid``, ``res_data`` out 3.5 ns           +3.697   ``res_data[63]``: 0.83 ns clock-to-output and 0.40 ns of
                                                          port buffer
``reg_*`` in                    20 ns of 50 ns   +25.63   ``reg_req`` into the bridge's hold flops
``reg_rdata``, ``reg_ack`` out  20 ns            +26.33   ``reg_rdata[30]``
``rst_*_n`` in                  8.695 ns         +7.834   ``rst_core_n`` to its synchronizer's first stage
=============================== ================ ======== ============================================================

In shift mode at slow, with budgets of 16 ns in the 40 ns shift period, ``scan_in[7]`` has
+21.37 ns and ``scan_out[7]`` +21.46 ns.

Hold at fast, in both modes:

====== ============================================ ================================================ ==============================================
Slack  Startpoint                                   Endpoint                                         Cause
====== ============================================ ================================================ ==============================================
+0.104 ``u_lane.u_seq.current_score[2]``            ``u_lane.u_seq.current_score[1]`` (SCD)          scan path between chain neighbours, both modes
+0.107 ``u_frame.copy_origin[73]``                  ``u_frame.copy_origin[120]`` (SCD)               the same
+0.133 ``scan_in[9]`` (port)                        ``u_bridge.hold_address[0]`` (SCD)               shift mode: the chain head behind a zero
                                                                                                     minimum input delay
+0.136 ``rst_pix_n`` (port)                         ``u_rst_pix.meta`` (removal)                     shift mode: test_mode passes the reset to the
                                                                                                     synchronizer as a timed input
+0.150 ``pix_data[6]`` (port)                       ``u_fifo.entry[11][6]``                          both modes: zero minimum input delay through
                                                                                                     the port buffer and diode
+0.171 ``u_rst_cfg.meta``                           ``u_rst_cfg.held``                               the configuration reset's synchronizer
+0.284 ``u_rst_pix.held``                           ``u_fifo.write_binary[3]`` (removal)             the pixel reset's release into the FIFO
====== ============================================ ================================================ ==============================================

The ECO stage repairs hold with a margin of 0.11 ns in the place-and-route tool's timer, which
reads scan data pins more hopefully than sign-off does (runs/eco_hold.rst), and sign-off finds
+0.104 ns on the worst of them.

A faster clk_core at dre32
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``clk_core`` path that binds is a full-cycle path, and neither the clock uncertainty
(0.26 ns) nor the port budgets, which the specification gives in ns, scale with the period. A
path's slack therefore falls one for one as the period is cut, and each path sets a shortest
period of 8.695 ns less its slack. The frame's window select sets it first, at 7.08 ns
(141 MHz). The divider's saturation compare (7.04 ns), the lane's accumulator (7.02 ns) and its
multiply-accumulate (7.02 ns) follow within 60 ps, so a faster clock would have to mend all four.
The next limits are the core reset's recovery paths (6.51 ns) and the ``res_ready`` input
(6.73 ns). The FIFO's crossing and the reset inputs carry maximum delays of one core period, which
would shrink with it, and they bind only below 5.22 ns and 0.86 ns. These periods are read from
the slacks at 8.695 ns, with no new layout, and hold does not depend on the period.

Level dre32_150
---------------

These paths come from ``make LEVEL=dre32_150 worst-paths`` on the folder of the whole sign-off run
of the final layout of ``dre32_150`` (commit 335dd5f, build/signoff/dre32_150), with ``clk_core`` at
6.666 ns and 0.20 ns of setup uncertainty. The worst ``clk_core`` slacks equal those of the sign-off
command's own timing reports, +0.085 ns for setup at slow and +0.054 ns for hold at fast in both
modes. Every slack is positive, and every timing check of the run passed. The run still ends SIGNOFF
OPEN, because the bench, coverage, mutants and gate-level runs stop on the locked testbench's FIFO
sweep check of ``reset_min`` (signoff/pending), so the level is not signed off. The figures at 115
MHz are those of the whole sign-off run of release 1.3 (build/signoff/dre32). The paths below the
first three of each group were reported in a timer session of their own on the same database,
extraction and constraints, with ``report_checks -to`` on their endpoints.

Setup, functional mode, slow:

====== ============================================== ================================================ ==============================================
Slack  Startpoint                                     Endpoint                                         Cause
====== ============================================== ================================================ ==============================================
+0.085 ``u_track.in_copy``                            ``clockgate$_959`` (gate enable)                 an inferred gate of the tracker: ``in_copy``
                                                                                                       fans out through six buffer stages (1.19 ns),
                                                                                                       then the peak compare, and a nor2_2 drives
                                                                                                       117 fF into the enable in 0.75 ns; the gate
                                                                                                       takes its clock about 0.6 ns before the
                                                                                                       launching flop and needs 0.35 ns of setup
+0.117 ``u_ps_b0m1`` ``A_DOUT[5]``                    ``u_patch_store.read_register[69]``              macro access: 6.78 ns from ``A_CLK`` with OCV,
                                                                                                       and the read register clocked 0.75 ns after
                                                                                                       the macro (0.89 ns in 1.3)
+0.170 ``u_lane.u_acc.sums[40]``                      ``u_lane.u_acc.sums[78]``                        the accumulator's sum fed back into its add,
                                                                                                       about 30 and-or stages of carry
+0.244 ``u_lane.u_solve.step[2]``                     ``u_lane.u_solve.u_div.remainder[44]``           the solver's step decoded and fanned out to
                                                                                                       the divider's remainder select (an o21ai_1
                                                                                                       into 41 fF takes 0.40 ns), then the subtract
+0.286 ``u_track.in_bank``                            ``clockgate$_883`` (gate enable)                 as the first, with seven buffer stages
                                                                                                       (1.84 ns) on ``in_bank``
+0.313 ``u_frame.bank_copy[0]``                       ``u_track.g_macro[1].address[4]``                the bank select into the patch write address:
                                                                                                       an inv_1 into 62 fF and an a22oi_1 into 46 fF
                                                                                                       (0.87 ns), then the address add
+0.343 ``u_frame.select[0]``                          ``u_frame.window_peak_y[7]``                     the frame's window select, as in 1.2: a
                                                                                                       nand4_1 into 78 fF takes 1.19 ns
+0.705 ``u_lb_ring0`` ``B_DOUT[29]``                  ``u_ring.enter[8][5]``                           line buffer access (5.56 ns), and a buf_1 on
                                                                                                       the macro output into 46 fF adds 0.30 ns
+0.884 ``u_rst_core.held``                            ``u_track.g_macro[0].pending[7]`` (recovery)     the core reset's buffer tree, 15 stages and
                                                                                                       4.50 ns to the tracker's pending flags
+2.983 ``pix_valid`` (port)                           ``u_fifo.entry[4][10]``                          ``clk_pix``, behind the port budget (below)
+3.156 ``u_rst_core.held``                            ``u_fifo.u_core_alive_sync.meta``                the FIFO's crossing, held to one core period
                                                                                                       by its maximum delay
+24.84 ``reg_req`` (port)                             ``u_bridge.reg_rdata[3]``                        ``clk_cfg``, behind the port budget (below)
====== ============================================== ================================================ ==============================================

The two gate enables are a class of their own at this level. An inferred gate below the tracker's
unit gate takes its clock early in the tree, so its enable has some 0.5 ns less than a path between
flops. The tracker's input copies feed many of them: ``in_copy`` at least 131, ``in_bank`` 134,
``in_row`` 40 and ``in_score`` 15 (each class's endpoints below +1.969 ns). At 115 MHz the tracker's
worst gate enable was +2.100 ns, or +0.131 ns at 150 MHz by the specification's scaling, and the
layout of this level reaches +0.085 ns.

The patch read came out 0.146 ns below its estimate of +0.263 ns (the specification's Speed grade
dre32_150, Paths of 1.3 at the new period). The access is that of 1.3 (6.77 ns there), but the read
register's clock arrives 0.157 ns earlier in the new tree. The window select, the lane's geometry
product and the divider, which the same scaling put at -0.13 to +0.003 ns, met with +0.24 to
+0.42 ns after synthesis and placement for the new period.

Port paths in functional mode at slow, each port group's worst path against its budget (measured
from each clock's mean arrival at its port flops):

=============================== ================ ======== ============================================================
Ports                           Budget           Slack    Worst path and cause
=============================== ================ ======== ============================================================
``pix_*`` in                    4.5 ns of 10 ns  +2.983   ``pix_valid`` into a FIFO entry's enable through 14 cells
                                                          (1.81 ns)
``res_ready`` in                3.5 ns           +0.718   into ``u_result.skid_valid``: the port buffer (a buf_1)
                                                          drives 390 um of Metal4 from the pin down to the result
                                                          port's logic, 1.41 ns for the buffer and the wire
``res_valid``, ``res_data`` out 3.5 ns           +1.689   ``res_data[63]``: 0.81 ns clock-to-output and 0.43 ns of
                                                          port buffer
``reg_*`` in                    20 ns of 50 ns   +24.84   ``reg_req`` into ``u_bridge.reg_rdata[3]`` through the
                                                          request decode and six buffers and
                                                          inverters
``reg_rdata``, ``reg_ack`` out  20 ns            +26.42   ``reg_rdata[15]``
``rst_*_n`` in                  6.666 ns         +5.598   ``rst_core_n`` to its synchronizer's first stage
=============================== ================ ======== ============================================================

In shift mode at slow (the sign-off command's own report, since make worst-paths times shift at fast
only), ``scan_in[5]`` has +19.60 ns and ``scan_out[6]`` +18.41 ns against budgets of 16 ns in the
40 ns shift period.

Hold at fast, in both modes:

====== ============================================== ================================================ ==============================================
Slack  Startpoint                                     Endpoint                                         Cause
====== ============================================== ================================================ ==============================================
+0.054 ``u_patch_store.read_register[90]``            ``u_patch_store.read_register[92]`` (SCD)        scan path between chain neighbours of the
                                                                                                       patch store's read register, both modes; one
                                                                                                       hold buffer, and the two flops sit on
                                                                                                       different branches of the tree, so the
                                                                                                       capture clock arrives 0.18 ns late
+0.077 ``u_patch_store.read_register[24]``            ``u_patch_store.read_register[25]`` (SCD)        the same
+0.087 ``u_ring.score_row[0]``                        ``u_track.in_row[4]`` (SCD)                      scan path from the correlator into the
                                                                                                       tracker, one hold buffer
+0.090 ``u_patch_store.patch_data[58]``               ``u_lane.u_geom.word[58]``                       functional: a flop-to-flop path with no cell
                                                                                                       between, captured behind the lane's unit gate
                                                                                                       and an inferred gate, 0.13 ns later
+0.112 ``rst_cfg_n`` (port)                           ``u_rst_cfg.held`` (removal)                     shift mode: test_mode passes the reset to the
                                                                                                       synchronizer as a timed input
+0.115 ``rst_pix_n`` (port)                           ``u_rst_pix.meta`` (removal)                     the same
+0.143 ``scan_in[9]`` (port)                          ``u_rst_cfg.meta`` (SCD)                         shift mode: the chain head behind a zero
                                                                                                       minimum input delay
+0.158 ``u_fifo.u_read_pointer_sync.meta[2]``         ``u_fifo.u_read_pointer_sync.q[2]``              ``clk_pix``: the synchronizer's two stages
                                                                                                       side by side
+0.166 ``pix_sol`` (port)                             ``u_fifo.entry[4][12]``                          both modes: zero minimum input delay through
                                                                                                       the port buffer and diode
+0.307 ``u_rst_pix.held``                             ``u_fifo.u_read_pointer_sync.q[2]`` (removal)    the pixel reset's release into the FIFO
====== ============================================== ================================================ ==============================================

1.3 held +0.129 ns on its worst scan path at fast. The ECO stage of this level adds hold cells only
where hold is missed (runs/dre32_hold_buffers.rst), so the scan paths keep less margin, and the
layout holds 223 cells named ``hold*`` against 1,993 in 1.3 (instance tables of the two runs).

Endpoints near the limit
~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=dre32_150 slack-classes WORST_PATHS_RUN=build/signoff/dre32_150 SLACK_CLASS_LIMITS="0.1
0.2 0.5"`` (flow/slack_classes.tcl) takes one path per ``clk_core`` setup endpoint at slow on the
same run and classes it by unit and register, a clock gate by the register that drives its enable.
It finds 1 endpoint below +0.1 ns, 71 below +0.2 ns and 338 below +0.5 ns, none of them captured by
another clock:

================= ============= ======= ====== ====== ======== ==================================================
Unit              Endpoints     <0.1    <0.2   <0.5   Worst    Worst endpoint
================= ============= ======= ====== ====== ======== ==================================================
``u_track``       gate enables  1       3      42     +0.085   ``clockgate$_959`` from ``in_copy``
``u_patch_store`` registers     0       67     256    +0.117   ``read_register[69]`` from ``u_ps_b0m1``
``u_lane``        registers     0       1      29     +0.170   ``u_acc.sums[78]``
``u_track``       registers     0       0      5      +0.313   ``g_macro[1].address[4]``
``u_frame``       registers     0       0      6      +0.343   ``window_peak_y[7]``
total                           1       71     338
================= ============= ======= ====== ====== ======== ==================================================

The patch store's read register is the wall: 67 of its 256 bits lie below +0.2 ns and all 256 below
+0.5 ns, each one a macro read. The lane's 29 endpoints below +0.5 ns are the accumulator sums, the
divider's remainder and the geometry products.

What would limit the next grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The periods below are read from the slacks at 6.666 ns, with no new layout. Every binding path is a
full-cycle path, and the port delays and the macros' access stay in ns. With the setup uncertainty
at 3% of the period, a cut of the period by T costs 0.97 T of slack, so each path sets a shortest
period of 6.666 ns less its slack divided by 0.97:

=============================================== ======== ======================
Path group                                      Slack    Shortest period
=============================================== ======== ======================
Tracker's gate enable from ``in_copy``          +0.085   6.578 ns (152.0 MHz)
Patch read, ``A_DOUT`` to ``read_register``     +0.117   6.545 ns (152.8 MHz)
Lane's accumulator sums                         +0.170   6.491 ns (154.1 MHz)
Divider's remainder                             +0.244   6.414 ns (155.9 MHz)
Tracker's gate enable from ``in_bank``          +0.286   6.371 ns (157.0 MHz)
Patch write address from ``u_frame.bank_copy``  +0.313   6.343 ns (157.6 MHz)
Frame's window select                           +0.343   6.312 ns (158.4 MHz)
Line buffer read (correlator)                   +0.705   5.939 ns (168.4 MHz)
``res_ready``                                   +0.718   5.926 ns (168.8 MHz)
Core reset recovery                             +0.884   5.755 ns (173.8 MHz)
=============================================== ======== ======================

The tracker's gates set the limit first, at 152 MHz, but the patch read follows within 33 ps, and
its 67 bits below +0.2 ns all fail at 6.46 ns (154.8 MHz). The macro's access cannot be bought
back by logic, so a faster grade needs a longer ``sram_clk`` lead or a read register clocked later.
Either must fit under the insertion limit of 2.7 ns, which left 0.159 ns at 1.3 (the
specification's Speed grade dre32_150, Clock plan, hold and area). The latest sink of this layout
was not read for this record. Below 6.15 ns (162.6 MHz) all 338 endpoints of the table above fail.
Hold does not depend on the period.
