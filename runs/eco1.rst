ECO 1 on release 1.0: pin diodes and spare cells
=================================================

Release 1.1 made ECO 1 and release 1.5 made it again, with the same targets and three more, so
that the block's timing models stay those that the chip was closed with. The sections below
describe 1.1 first and then what 1.5 changed (Release 1.5).

ECO 1 adds an antenna diode beside every signal input pin and 1,242 spare cells in 89 clusters to
the final database of release 1.0 (commit 8ca5137), as a script on that database
(flow/eco1.tcl, ``make eco1``, build folder build/dre_eco1). The RTL, constraints and flow of 1.0
are unchanged, so ``make final`` still rebuilds 1.0's database. The ECO is signed off by
signoff/dre_eco1.toml, whose [frozen] table starts at 1.0's final DEF and keeps ports, pins, pin
order, outline, clock tree, placement and logic.

Targets
-------

The targets were set before the first sign-off run of the ECO. Trial runs of the stage itself came
first and are listed under "What failed on the way".

=========================================== ========================== =======================================
Target                                      Bound                      Measured by
=========================================== ========================== =======================================
Start cells moved                           0                          sign-off goal ``cells_moved``
Cells removed or resized                    0                          sign-off goals ``cells_removed``,
                                                                       ``cells_resized``
Cells added (spares and their ties)         659 to 1,758               sign-off goal ``cells_added``
Spares against 1.0's standard cells         1% to 2%                   ``make spares-check``
Every flop to its nearest cluster           250 um at most (Manhattan) ``make spares-check``
Every input's diode joined no higher than   76 of 76                   ``make pin-diodes``
its gates
Pin reach with 1,000 um top wires           no diode, no layer change  ``make pin-reach-long``
                                            for antenna, 0 violations
Setup at slow, hold at fast                 within the record's 2%     sign-off record (runs/signoff.csv)
                                            of 1.0; hold >= +0.10 ns
Locked limits, router and antenna checks    as in 1.0                  sign-off
1.1 models against 1.0's, every port arc    within 10 ps               ``make views-compare-models``
LEF pin shapes against 1.0                  equal                      ``make views-compare-pins``
Only the touched nets routed again          no other net               stage report (changes.rpt), sign-off
                                                                       figure ``nets_rerouted``
=========================================== ========================== =======================================

What was added and where
------------------------

The stage reads 1.0's final database and a keep-out file that scripts/eco1_keepout.py writes from
1.0's DEF: the stretches of every row that signal metal on Metal1 or Metal2 covers, with 0.3 um
added on each side. A new cell goes only into a run of plain filler cells clear of that metal, so
that the router has no reason to move a wire of 1.0 for it. The fillers under the cell are taken
out and the rest of the run is filled again; 2,438 fillers gave way and 3,411 new ones closed the
gaps. The decap cells of 1.0 all stay.

* **Pin diodes.** One sg13g2_antennanp for each of the 76 signal inputs, clocks, resets and test
  pins included, in the free sites nearest the pin, 12 to 30 um from it
  (build/dre_eco1/eco1/diodes.txt). For a diode the keep-out leaves out the pin's own net, so the
  diode may sit under its own wire. A clock pin takes a chip wire like any other, and the diode's
  1.1 fF on a clock port net moves the tree's latency by under a picosecond. Each input pin already
  saw one port buffer (two gates on scan_en), so no buffer was added.
* **Spare cells.** 1.0's 65,927 standard cells are counted in 200 um tiles. Each tile with 20 cells
  or more gets a cluster at its cells' centre of mass, with as many kits as its share of the logic
  asks for (1.5% of the cells in all, at least one kit). Clusters are then added where a flop is
  still more than 240 um from one. A kit is two sg13g2_inv_2 and one each of sg13g2_nand2_1,
  nor2_1, and2_1, or2_1, xor2_1, mux2_1 and sdfrbpq_1, the scan flop with reset that the design
  uses. Every input, the flop's clock, data, scan and reset pins among them, is tied low through
  an sg13g2_tielo, eight pins at most to each tie for the fanout limit. Outputs are left open. The
  spares, ties and their nets are dont_touch in the database. The cells and places are in
  build/dre_eco1/eco1/spares.txt.

The routing of the ECO ran incrementally on the released global routes, with the input nets'
wires taken off and routed again together with the new tie nets.

.. image:: eco1_spares.png

Red rings are the 89 clusters, sized by their cell count; blue squares are the pin diodes on the
south, west and notch edges. The picture is made by ``make eco1`` (flow/picture_spares.tcl and
scripts/mark_spares.py).

Before and after
----------------

Release 1.0 is its release run on 8ca5137 (runs/release_1_0.rst). Release 1.1 is the whole run of
``signoff run signoff/dre_eco1.toml --record`` on commit 3d9a2c7, 30 checks passed, and its release
run with ``--release`` on commit 843278f (with the signoff/pending row that a1b888b commits), ``SIGNOFF PASS``, 31 checks passed and the record
compared (18 of 18 figures). The clock figures are from ``make clock-report LAYOUT=dre_eco1``.

=================================== ================ ================ =========================
Figure                              1.0              1.1              Bound
=================================== ================ ================ =========================
Setup, func, slow                   +1.861 ns        +1.859 ns        record's 2%
Hold, fast                          +0.129 ns        +0.130 ns        >= +0.10 ns
Setup, shift, slow                  +17.00 ns        +16.94 ns        >= 0
clk_core insertion, slow            2.474 ns         2.477 ns         <= 2.7 ns
clk_core skew, slow                 0.238 ns         0.240 ns         <= 0.6 ns
Worst SRAM pin against the schedule -0.055 / -0.027  -0.056 / -0.027  +-0.1 ns
(slow / fast)
Hold buffers                        0.76%            0.74%            < 10%
IR drop                             0.105%           0.105%           1.5%
Power                               67.98 mW         67.99 mW         none
DRC, LVS, router, antenna           0, clean, 0, 0   0, clean, 0, 0   clean
Cells moved, removed, resized       -                0, 0, 0          0
Cells added (sign-off count)        -                1,656            659 to 1,758
Spares, share                       -                1,242, 1.88%     1% to 2%
Farthest flop from a cluster        -                197.8 um         250 um
Inputs protected                    1 of 76          76 of 76         76
Pin reach, 1,000 um top wires       69 antenna       0 found,         0, 0, 0
                                    findings, 63     0 jumpers,
                                    jumpers, 23      0 diodes
                                    diodes
Nets rerouted (sign-off count)      -                512              490 touched
Model arcs beyond 10 ps             -                99 of 1,442      0 (missed, see below)
=================================== ================ ================ =========================

The sign-off command counts neither fillers nor antenna diodes among the added cells, so 1,656 is
the spares and their 414 ties. The 1.0 column of the pin-reach row is 1.0's abstract in the same
long route (runs/pin_reach.rst).

Misses
------

**Model arcs.** ``make views-compare-models`` finds 99 of the 1,442 arcs of the four models moving
more than 10 ps against 1.0, the largest the clock-to-output of scan_out[2] at slow (+157 ps), and
pin capacitances moving by up to 20.6 fF (scan_en). The cause is the routing of the input nets.
They were routed again whole, so their wires took new paths, and the port buffers (sg13g2_buf_1
behind most inputs) drive output nets of 90 fF and more, whose delay moves by tens of picoseconds
with a few femtofarads of new coupling. On scan_out[2] the net of rebuffer13206, untouched itself,
gained 114 ps at slow from its new neighbours. A trial that kept the input nets' wires and only
added each diode's branch (not signed off) cut the count to 29 arcs, the largest 53 ps
(rst_core_n setup in the shift model), with all 76 inputs still protected. It was found after the
whole run of the layout above had started, and there was no time left for another whole run. The
miss stands in signoff/pending under views-compare-models, with every arc in
build/dre_eco1/views/compare_models/arcs.tsv.

**Nets rerouted.** Besides the 490 touched nets (76 inputs, 414 tie nets), the router moved the
wires of 22 others by the sign-off command's count (16 by the stage's own count of wire length),
three of them clock nets (clknet_5_11__f__000739_, clock_delay16926, clock_delay16929). They lie
within a few microns of a new cell or a new wire, and the router moves them to make way. The
clock tree's cells, places and sinks are unchanged, and the clock report above holds.

What failed on the way
----------------------

=============================================== ========================================================
Trial                                           Result and fix
=============================================== ========================================================
New cells in the nearest free fillers           293 other nets rerouted. The Metal1 and Metal2 keep-out
                                                of scripts/eco1_keepout.py brought it to 16.
Connecting the diodes                           The stage stopped on dont_touch: on the new cells
                                                (set now after connecting) and on the clock nets, whose
                                                dont_touch of 1.0 is lifted for the connection only.
Diodes beside the pin, metal of every net kept  7 south inputs joined their diode only through Metal3
out                                             while their gates joined on Metal2
                                                (``make pin-diodes`` failed). With the pin's own net
                                                left out of a diode's keep-out, the diode sits under
                                                its own wire and all 76 are protected.
Input nets kept, only the diode branch added    pix_data[5] and pix_data[6] joined their diode above
(first keep-out)                                their gates; 13 other nets moved
Spare flops in the scan checks                  The scan list, the scan shift simulation and the
                                                floorplan check failed on 138 scan flops on no chain.
                                                Each now counts a flop whose clock and shift enable a
                                                tie cell holds low as a spare.
=============================================== ========================================================

The own checks written for the ECO were seen to fail: ``make pin-diodes`` on 1.0's DEF (no diode
on 75 inputs) and on the trial above, ``make spares-check-selftest`` on a DEF with one cluster left
(a flop 3,306 um away) and one with a spare output on a net, and ``make pin-reach-long`` on 1.0's
abstract.

Not checked
-----------

* The spares' use by a metal-only change was not tried.
* Dynamic drop, as in 1.0.
* The keep-out looks at Metal1 and Metal2 only. The router's moves of other nets were counted
  but not prevented.

Release 1.5: ECO 1 as a change of its own connections
-----------------------------------------------------

Release 1.1's models missed the compare because the ECO moved wires of 1.0, and the trial that
kept the inputs' wires still moved 29 arcs. Both were traced arc by arc before the script was
changed (runs/eco1_diagnosis.rst): 1.1's inputs, routed again whole, ran beside the port buffers'
long nets, and in both layouts the tie nets ran for 40 to 120 um on Metal3 to Metal5 beside port
and reset nets. The third attempt, release 1.5, keeps 1.1's targets and adds three:

* every wire and via of 1.0 stays, and only the 76 input nets gain metal, each its diode's branch
  (``make eco1-wires``, new, with a self-test of three bad copies of the DEF);
* every arc of the four models within 10 ps of 1.0's, and every pin capacitance within 2 fF
  (``make views-compare-models``);
* the sign-off figure ``nets_rerouted`` at 499, the 76 inputs and the 423 new tie nets, as a goal in
  signoff/dre_eco1.toml. 1.1 counted 512.

The script does three things differently:

* While the router runs, every net of 1.0 is a special net, which the router holds as fixed
  metal, so it can neither rip up nor move one; only the tie nets are routed, on Metal1 to Metal3.
* Each diode is placed under its input's own wire, where free filler sites clear of other Metal1
  lie under it, and the script draws its branch onto that wire: a Via1 on a Metal2 wire (34
  inputs), a Via2 and Via1 with a Metal2 patch under a Metal3 wire (17), a Via3, Via2 and Via1 with
  patches under a Metal4 wire (10), or where no site lies under the wire, a jog of at most 10 um
  (15), chosen by its length and by the other nets' metal on the tracks beside it.
  scripts/eco1_keepout.py lists the places from 1.0's DEF with the spacing of every patch and jog
  checked, and the router's own check of the finished layout found no marker.
* Each kit of spares is three groups, each abutting its own tie cell in one stretch of free
  sites, so that a tie net spans a few cells. Clusters are added until every flop is within 240 um
  of the centre of a cluster's cells as placed, which took three more clusters than 1.1's 89.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 and 1.1 are as above. The 1.5 column is the whole run of ``signoff run
signoff/dre_eco1.toml --record`` on commit 54e760d (``SIGNOFF PASS dre_eco1: 30 passed``, 36 minutes at ``-j 12``) and the own checks on the same
layout; the clock figures are from ``make clock-report LAYOUT=dre_eco1``.

=================================== ================ ================ ================ =====================
Figure                              1.0              1.1              1.5              Bound
=================================== ================ ================ ================ =====================
Setup, func, slow                   +1.861 ns        +1.859 ns        +1.861 ns        record's 2%
Hold, fast                          +0.129 ns        +0.130 ns        +0.129 ns        >= +0.10 ns
Setup, shift, slow                  +17.00 ns        +16.94 ns        +17.00 ns        >= 0
clk_core insertion, slow            2.474 ns         2.477 ns         2.477 ns         <= 2.7 ns
clk_core skew, slow                 0.238 ns         0.240 ns         0.238 ns         <= 0.6 ns
Worst SRAM pin against the schedule -0.055 / -0.027  -0.056 / -0.027  -0.055 / -0.027  +-0.1 ns
(slow / fast)
Hold buffers                        0.76%            0.74%            0.74%            < 10%
IR drop                             0.105%           0.105%           0.105%           1.5%
Power                               67.98 mW         67.99 mW         67.98 mW         none
DRC, LVS, router, antenna           0, clean, 0, 0   0, clean, 0, 0   0, clean, 0, 0   clean
Cells moved, removed, resized       -                0, 0, 0          0, 0, 0          0
Cells added (sign-off count)        -                1,656            1,692            659 to 1,758
Spares, share                       -                1,242, 1.88%     1,269, 1.92%     1% to 2%
Farthest flop from a cluster        -                197.8 um         235.3 um         250 um
Inputs protected                    1 of 76          76 of 76         76 of 76         76
Pin reach, 1,000 um top wires       69 antenna       0 found,         0 found,         0, 0, 0
                                    findings, 63     0 jumpers,       0 jumpers,
                                    jumpers, 23      0 diodes         0 diodes
                                    diodes
Nets of 1.0 that lost metal         -                not counted      0                0 (``make eco1-wires``)
Nets rerouted (sign-off count)      -                512              499              499
Model arcs beyond 10 ps             -                99 of 1,442      0 of 1,442       0
                                                     (+156.8 ps)      (+9.13 ps)
Widest pin capacitance move         -                -20.6 fF         +1.70 fF         2 fF
=================================== ================ ================ ================ =====================

The three attempts
~~~~~~~~~~~~~~~~~~

=================================== ====================== ====================== ======================
Attempt                             Arcs beyond 10 ps      Widest pin capacitance Nets of 1.0 changed
=================================== ====================== ====================== ======================
1.1: inputs routed again whole      99 of 1,442, +156.8 ps -20.6 fF (scan_en)     22 besides the inputs
Trial: inputs' wires kept, branches 29, +53.1 ps           +7.26 fF (rst_core_n)  49 lost metal of 1.0
routed by the router
1.5: branches drawn, every net of   0, +9.13 ps            +1.70 fF (res_ready)   none
1.0 fixed, short tie nets
=================================== ====================== ====================== ======================

The layout's picture of spares and diodes (eco1_spares.png) is made again by ``make eco1``.

What 1.5 leaves open
~~~~~~~~~~~~~~~~~~~~

* The smallest margin is on ``res_data[48]``'s clock to output at slow, +9.13 ps against the 10 ps,
  from a tie net on Metal3 for 12.3 um beside its launching flop's output (runs/eco1_diagnosis.rst).
  Keeping the spares clear of that net, or of every net near the ports, was tried and gave worse
  layouts; it is listed there.
* The branches are drawn by the script, not by the router. The router's own check of the
  finished ECO, the sign-off command's DRC and LVS in the whole run (extra rules included) and
  ``make pin-diodes`` passed on them; no other check of them was made.
* A metal-only change with the spares was still not tried, and dynamic drop was not analysed.
* scripts/eco1_keepout.py still writes the rows near each input clear of other nets' metal
  (pins.txt), by which 1.1 placed its diodes; 1.5's script no longer reads them.
