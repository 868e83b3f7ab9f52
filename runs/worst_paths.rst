Worst paths of the signed-off layout
====================================

The paths below are read from the sign-off command's timing reports of the release run of
release 1.1 (``signoff run signoff/dre_eco1.toml --release`` on commit 843278f, the ECO layout of
flow/eco1.tcl on the final database of release 1.0). They are taken in functional mode, with setup
at the slow corner and hold at the fast corner, on the sign-off extraction with 5% OCV. Every slack
is positive, so no path asked for a change. The cause is named so that a later change knows where
the margin is.

Setup, ``clk_core`` (8.695 ns), slow
------------------------------------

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
----------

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
