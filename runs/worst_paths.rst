Worst paths of the signed-off layout
====================================

The paths below are read from the sign-off command's timing reports of the whole run on commit
05ec618 (functional mode, slow corner for setup and fast corner for hold, sign-off extraction,
5% OCV). Every slack is positive, so no path asked for a change; the cause is named so that a
later change knows where the margin is.

Setup, ``clk_core`` (8.695 ns), slow
------------------------------------

====== =========================================== ============================================== ==============================================
Slack  Startpoint                                  Endpoint                                       Cause
====== =========================================== ============================================== ==============================================
+1.921 ``u_frame.lane_m10[1]``                     ``u_lane.u_geom.v_sum[33]``                    carry chain of the v accumulation in the lane's
                                                                                                  geometry, 34 bits, about 30 ripple stages
+1.927 ``u_lane.u_acc.weighted_uv[0]``             ``u_lane.u_acc.sums[199]``                     accumulator add of one weighted moment; the
                                                                                                  sum register is wide and its carry chain long
+1.930 ``u_lane.u_acc.weighted_u[2]``              ``u_lane.u_acc.sums[79]``                      the same, moment u
+1.934 ``u_lane.u_acc.weighted_v[1]``              ``u_lane.u_acc.sums[111]``                     the same, moment v
+1.940 ``u_lane.u_solve.u_mac.low_product[10]``    ``u_lane.u_solve.u_mac.product[35]``           the solver's multiply-accumulate, second stage
                                                                                                  adding the partial products
====== =========================================== ============================================== ==============================================

The flops of these paths are clocked about 2.26 ns after the clock port, behind the 0.62 ns root
delay that lets the SRAM branches lead by 1.0 ns; launch and capture share that latency, so it
costs the paths nothing but skew. The other clocks have more margin: ``clk_pix`` +6.49 ns (FIFO
word to its read register), ``clk_cfg`` +25.55 ns (the ``reg_req`` port to the bridge's hold
flops, behind the 20 ns port budget), and the reset synchronizers' recovery paths +2.56 ns
(``u_rst_core.held`` to the patch store's data registers, the widest fan-out of a reset copy).

Hold, fast
----------

====== =========================================== ============================================== ==============================================
Slack  Startpoint                                  Endpoint                                       Cause
====== =========================================== ============================================== ==============================================
+0.051 ``u_bridge.access_write_data[26]``          ``u_regs.prog_m11[14]``                        write data straight into a programmed register,
                                                                                                  one or two cells, with the capture flop
                                                                                                  clocked later in the tree
+0.054 ``u_bridge.access_write_data[22]``          ``u_regs.prog_m01[14]``                        the same
+0.055 ``u_lane.u_seq.disk_cycles[9]``             ``u_regs.prog_m01[7]``                         the same register's write mux, reached from the
                                                                                                  lane's statistics
====== =========================================== ============================================== ==============================================

These are flop-to-flop paths inside one clock. The tree stage repairs hold with a 0.1 ns margin on
its wire estimates; after routing and the fast extraction about half of it is left. The first run
(commit f8342fd) had +0.029 ns on a patch-store path of the same kind. The SRAM inputs, whose hold
the schedule was built for, are not among the worst.
