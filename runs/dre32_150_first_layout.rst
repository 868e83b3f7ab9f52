dre32_150: first synthesis, placement and layout at 150 MHz
===========================================================

The RTL of rtl/ unchanged, ``clk_core`` at 6.666 ns with 0.20 ns of setup uncertainty, the other
clocks, modes, port budgets, outline, macros, pins, inferred clock gates and scan those of dre32
at release 1.3. Placed and post-tree figures are the flow's own, at slow in functional mode with
5% OCV, scan flops and clock gates in.

Synthesis
---------

``make synth LEVEL=dre32_150`` on commit 7b12ef5, with the synthesis tool's default effort and with
high effort (``SYNTH_EFFORT_dre32_150``), against dre32's netlist of release 1.3 (synthesis
reports, and the sign-off command's count for 1.3):

==================== ============ ============ ============ =======================================
Netlist              Cells        Area (mm2,   Unit cells   Synthesis's own estimate
                                  macros in)   (report)
==================== ============ ============ ============ =======================================
dre32, 1.3           55,803       1.934        54,627       (sign-off count 55,795)
dre32_150, default   56,155       1.935        54,979       missed by 0.23 ns
dre32_150, high      54,674       1.926        53,498       missed by 0.23 ns
==================== ============ ============ ============ =======================================

Both estimates name the same latest path, the pixel reset synchronizer into the FIFO's reset pins,
which is a ``clk_pix`` path of 10 ns, so the estimate says little about the core. The inferred
gates are those of 1.3: 1,176 over 5,471 flops.

Placement
---------

``make place LEVEL=dre32_150`` (ideal clocks): ``clk_core`` setup -0.626 ns for both netlists, TNS
-159.3 ns (262 endpoints) with high effort and -158.9 ns (256) with the default. The failing
endpoints are the macro reads, which the tree stage's ``sram_clk`` lead of 1.0 ns moves later:

================================================ ============ ============ ==========================
Class (endpoints at slow)                        High effort  Default      Cause
================================================ ============ ============ ==========================
Patch read, ``A_DOUT`` to ``read_register``      -0.626 (256) -0.626 (256) macro access, lead not yet
                                                                           in (ideal clocks)
Line buffer read, ``B_DOUT`` to ``u_ring.enter`` -0.114 (6)   +0.165       as above
MAC accumulator to ``cy``                        +0.053       > +0.6
Lane geometry (``e_3``, ``ue_4``)                +0.109       +0.320
Window select (``window_peak_y``/``x``)          +0.139       +0.385
Tracker ``pending_bank``                         +0.212       +0.423
Accumulators (``weighted_*``, ``sums``)          +0.243       +0.292
Divider (``saturated``, ``remainder``)           +0.315       +0.434
Core reset recovery from ``u_rst_core.held``     +0.533       > +0.6
================================================ ============ ============ ==========================

No path from ``res_ready`` lay below +0.6 ns in either. Every logic class met its path at placement, so nothing
asked for an RTL change. The default effort's logic was up to 0.24 ns better placed, for 1,481 more
cells.

Clock tree and ECO stage
------------------------

Both netlists were taken on through the clock tree and the ECO stage (the default one in a scratch
clone, not committed):

========================== ============ ============ ============================================
Figure (flow's timer)      High effort  Default      Note
========================== ============ ============ ============================================
Setup after the tree       +0.111 ns    +0.181 ns    ``sram_clk`` lead in, 110 hold cells
ECO, before                +0.026 ns    +0.071 ns    hold +0.076 / +0.091 ns at fast
ECO, after                 +0.026 ns    +0.073 ns    1,536 / 1,339 cells added
Core utilization, routed   52.1%                     ceiling 56%
========================== ============ ============ ============================================

High effort stays: both close, and it is 2.6% fewer cells, which the power goal prefers. Its ECO
stage then took ``ECO_HOLD_MISSED_ONLY`` (runs/dre32_hold_buffers.rst): 36 cells instead of 1,536,
setup unchanged at +0.026 ns, hold +0.110 ns at fast by the flow's timer.

First whole sign-off run
------------------------

``signoff run signoff/dre32_150.toml -j 8`` on a clean clone of 6175a5c with a copy of this build
(the ECO stage still padding hold):

* setup at slow +0.085 ns, a clock gate of the tracker fed by ``u_track.in_copy``; the patch read
  +0.117 ns; hold at fast +0.135 ns
* power, clocks, slack, electrical, crossings, equivalence and routing passed
* the bench failed one run, ``reset_min``, on the locked testbench's own coverage check of its FIFO
  sweep: "the FIFO sweep of rst_pix_n missed core cycle 2". Every one of the 32 FIFO trials gave an
  allowed outcome. At 6.666 ns three core periods are two pixel periods, so a trial's word meets
  one of only two core phases, and the sweep's 4.1 ns steps at those phases skip core cycle 2 of
  ``rst_pix_n`` (and cycle 4 of ``rst_core_n``). Coverage stopped on the same run. See signoff/pending.
