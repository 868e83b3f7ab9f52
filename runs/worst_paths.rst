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
