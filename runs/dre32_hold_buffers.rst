Hold cells of the ECO stage at dre32 release 1.3
================================================

The ECO stage repairs hold on the routed database with a margin of 0.11 ns, first in the
functional mode and then in the shift mode, with the slow and fast corners loaded together. At
release 1.3 it added 1,762 hold cells to dre32 (1,632 in the functional pass, 130 in the shift
pass), against 526 in a build of release 1.2 (18b69ee, 476 and 50). Hold cells then took 1.20% of
the standard-cell area, against 0.43% at 1.2. No endpoint needed most of them.

Where the cells went
--------------------

Each cell was assigned to the endpoint of the worst hold path through it at fast in either mode,
on the ECO stage's own database and extraction. Slack is the worst of the two modes at fast,
before repair. The sign-off column is an estimate (see Method).

======================== ========= ========== ============ ============= ===============
Path                     Endpoints Hold cells Under 0.11   Least slack,  Least slack,
                                              ns           ECO stage     sign-off
======================== ========= ========== ============ ============= ===============
Scan shift (Q to SCD)    782       1,149      20           +0.098 ns     +0.078 ns
Functional D             253       345        1            +0.102 ns     +0.090 ns
SRAM inputs              74        161        15           +0.085 ns     +0.111 ns
Result port (res_data)   62        103        12           +0.093 ns     +0.138 ns
Reset pins (RESET_B)     3         4          0            +0.113 ns     +0.106 ns
All                      1,174     1,762      48           +0.085 ns     +0.078 ns
======================== ========= ========== ============ ============= ===============

Every path is clk_core to clk_core, except one each in the pixel and register reset
synchronizers. By unit the endpoints are in ``u_frame`` (326 endpoints, 435 cells), ``u_track``
(201, 274), ``u_ring`` (134, 280), ``u_regs`` (168, 233), ``u_lane`` (151, 206), ``u_sobel``
(82, 158), the result port (62, 103) and the rest (50, 73).

============================================ ========= ========== ========== ================
Launch and capture flops                     Endpoints Hold cells Under 0.11 Median skew,
                                                                  ns         capture - launch
============================================ ========= ========== ========== ================
Both behind inferred gates                   463       589        11         +0.101 ns
One behind an inferred gate                  381       579        6          +0.094 ns
Neither (unit gate or no gate)               268       491        19         +0.085 ns
Behind an inferred gate, to the result port  62        103        12         +0.091 ns
============================================ ========= ========== ========== ================

Cause
-----

No endpoint missed hold. Before repair the ECO stage's timer read a least slack of +0.085 ns at
fast and +0.205 ns at slow, and only 48 endpoints were under the 0.11 ns margin. The router's hold
repair also pads ends that meet the margin narrowly, up to about 0.6% of the cell area (its log
line is in tools/README.rst). The 1,126 endpoints that met the margin took 1,668 of the 1,762
cells, and the 48 under it took 94. In sign-off's extraction every one of the 1,174 endpoints met
hold before repair, with at least +0.078 ns at fast and +0.221 ns at slow.

Mixed corners are not the cause. The route database was timed with both corners in one session,
as the ECO stage does, and with each corner alone. Launch and capture clock latencies agree within
0.2 ps at every endpoint. Slack agrees, except at the 62 result port outputs, whose output delay
the constraints take from the mean clock arrival. There the one-corner session is 8.8 ps (fast)
and 22.8 ps (slow) more pessimistic, never more hopeful. The clock gates of dre32 are cells on
the propagated clock with no generated clock behind them, so there is no derived latency to mix.

The padding grew at 1.3 because the tail of near-met endpoints grew. The constraints and ECO
scripts are the same at both releases. In the functional mode at fast, 1,045 endpoints were under
+0.16 ns before the ECO at 1.3, against 427 at 1.2. Most of the growth is in scan shift paths
(760 against 271) and functional D inputs (167 against 58). The mean skew of those endpoints,
capture minus launch latency, rose from +0.031 ns to +0.076 ns. Capture flops behind inferred gates
are about 59% of the endpoints, close to their 57% share of the clk_core flops, so the inferred
gates do not gather the near misses onto gated and free crossings. Which branches of the tree
give the wider skew was not traced.

Setup is not at risk at 1.3. The least setup slack through any of the 1,762 cells after the ECO is
+2.673 ns at slow (``u_lane.u_solve.cx[12]``), against a design WNS of +1.785 ns.

Fix for a level with a shorter period
-------------------------------------

``ECO_HOLD_MISSED_ONLY=1`` makes the ECO stage's hold repair leave ends that meet the margin as
they are, so that only ends under 0.11 ns get cells. It is a make variable per level
(``ECO_HOLD_MISSED_ONLY_<level>``), unset for every level, and the router's option behind it is in
tools/layout_settings.tcl. Unset, the stage runs the same commands as before: the tree, route, ECO
and final stages of dre and dre32, run again from copies of their released placement databases
with the changed scripts, gave DEFs byte for byte equal to the released ones (dre32 final
``6019b21a...``, dre final ``4c40cb06...``).

The ECO stage was run with the setting on a copy of dre32's 1.3 route database, followed by the
final stage and ``signoff run signoff/dre32.toml --only slack`` on its DEF:

=================================== ================= ===============================
Figure                              Release 1.3       ``ECO_HOLD_MISSED_ONLY=1``
=================================== ================= ===============================
Cells added by the ECO stage        1,767             65
Hold cells added (func, shift)      1,632, 130        60, 0
Hold cells in the layout, area      1,993, 1.20%      291, 0.18%
ECO report, hold at fast            +0.131 ns         +0.111 ns
ECO report, hold at slow            +0.411 ns         +0.270 ns
ECO report, setup at slow           +1.785 ns         +1.784 ns
Sign-off, setup at slow             +1.835 ns         +1.836 ns
Sign-off, hold at fast              +0.129 ns         +0.082 ns
Standard-cell area                  1.233 mm2         1.220 mm2
=================================== ================= ===============================

The ECO report lines of the run with the setting::

    after  func  slow       1.784     0.000        0     0.270     0.000        0
    after  func  fast       4.057     0.000        0     0.111     0.000        0
    after  shift slow      16.669     0.000        0     0.270     0.000        0
    after  shift fast      20.526     0.000        0     0.111     0.000        0

The sign-off verdict was ``PASS slack 42 of 42 items passed`` with ``setup_slack_ns=1.8357
hold_slack_ns=0.082304``. Its worst hold end is the scan input of
``u_track.g_macro[1].write_address[5]``, from ``u_frame.frame_count[24]``.

Method
------

flow/hold_ends.tcl times a list of endpoints, every endpoint under a slack, or the worst path
through each of a list of cells, in one session with the corners given, and writes a table with
slack, clocks, latencies and the nearest clock gate of each flop. FLOW_HOME and PDK_ROOT are as
tools/tools.mk exports them, and ``$(PNR)`` is the router of tools/tools.mk. For example, the ECO
stage's view of the route database and the same database one corner at a time::

    NUM=4 HOLD_CORNERS="slow fast" HOLD_LAYOUT=build/dre32/route/dre32.odb \
      HOLD_SPEF_slow=build/dre32/eco/before/before_slow.spef \
      HOLD_SPEF_fast=build/dre32/eco/before/before_fast.spef \
      HOLD_SDC=constraints/dre32_func.sdc HOLD_ENDS=ends.txt HOLD_OUTPUT=route_both_func.tsv \
      $(PNR) -exit flow/hold_ends.tcl
    NUM=4 HOLD_CORNERS=fast HOLD_LAYOUT=build/dre32/route/dre32.odb \
      HOLD_SPEF_fast=build/dre32/eco/before/before_fast.spef ... HOLD_OUTPUT=route_fast_func.tsv \
      $(PNR) -exit flow/hold_ends.tcl

Each mode was run alone in its own session. ``scripts/hold_ends.py FOLDER`` sums the tables up
into the figures above. The sessions and their inputs:

============================ ================================================ ======================
Tables                       Database and parasitics                          Timer and corners
============================ ================================================ ======================
``eco_both_*_through``       ECO database of 1.3, rebuilt (DEF ``6019b21a``), router, both, worst
                             flow's extraction after the ECO                  path through each cell
``route_both_*``,            route database of 1.3 (DEF ``89913e15``),        router, both and each
``route_fast_*``,            flow's extraction before the ECO                 alone
``route_slow_*``
``eco_fast_*``,              ECO database of 1.3, flow's extraction after     router, each alone
``eco_slow_*``               the ECO
``signoff_fast_*``,          the sign-off run's ``layout/final.odb`` and      openroad, each alone
``signoff_slow_*``           ``parasitics/*.spef`` of the released DEF
``route_fast_*_all``,        route databases of 1.3 and of a build of         router, fast, every end
``r12_fast_*_all``           18b69ee, each with its extraction before ECO     under +0.3 ns
============================ ================================================ ======================

The sign-off slack before repair is estimated as the sign-off slack after repair less what the
cells added to the same endpoint in the flow's extraction, one corner at a time. openroad on the
sign-off layout reproduces the sign-off run's figures: the table of the run with the setting has
the same worst hold end and slack, +0.0823 ns. Between the flow's extraction and sign-off's, the
same endpoint differs by -0.059 to +0.065 ns after repair, and openroad reads on average 3.4 ps
more slack than the router on the same extraction.

Not done
--------

* The sign-off estimate before repair was not measured on a layout without the cells.
* The run with the setting was signed off for slack only. Clocks, electrical checks, routing, DRC,
  LVS and the own checks were not run on it.
* With the setting, hold at fast in sign-off's extraction fell to +0.082 ns, and 30 functional
  endpoints are under +0.10 ns. That passes sign-off's limit of 0 but is under the +0.10 ns that
  the ECO stage first aimed at (eco_hold.rst). The per-endpoint spread between the two
  extractions, up to 59 ps, is why a 0.11 ns margin in the flow can end near 0.05 ns at sign-off.
  Whether the new level keeps 0.11 ns or takes more was left open.
* dre32_150 was not built, so the setup cost of its hold cells was not measured. Hold repair
  in the stage may take setup slack, but it does not break a setup check.
* The comparison with 1.2 is of the fast corner's hold tail on its route database. The skew of
  each tree branch was not traced at either release.
