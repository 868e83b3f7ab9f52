Diagnosis of the ECO 1 model arcs
=================================

Release 1.1's timing models move 99 of their 1,442 port arcs by more than 10 ps against release
1.0, and a trial that kept the input nets' wires and added only each diode's branch still moved
29 (runs/eco1.rst). Before the ECO script was changed again, we traced every one of those arcs
to its cause with ``make eco1-arc-causes`` (scripts/eco1_arc_causes.py, scripts/eco1_diagnose.py
and flow/eco1_arc_paths.tcl):

1. The model compare writes every arc with its worst difference (views-compare-models).
2. For each arc beyond the threshold, the timer reports its worst path in 1.0 and in the ECO,
   at the arc's corner and mode, with the view's own extraction and constraints. Where the worst
   path moved to another endpoint, 1.0 is traced again through the ECO's endpoint, so that both
   sides are the same path.
3. The stages whose delay moved most name their nets. The extracted wires of both layouts give
   each net's load and its coupling to every other net, so the neighbour behind a moved load is
   named, with its kind: a new tie net, an input net (whose diode branch or rerouted wire it is),
   or another net of 1.0.
4. The ECO's DEF gives where the two nets meet: the layer and length of their parallel run
   within 1 um, its spacing, and the crossings on adjacent layers.

Both layouts were rebuilt for this from commit 3fe1e38: 1.1 by ``make eco1``, and the trial by
the same script with the input nets' wires left on (the loop that takes them off left out). Both
reproduced their recorded compares exactly: 1.1 99 arcs, worst +156.77 ps (scan_out[2] at slow);
the trial 29 arcs, worst +53.09 ps (rst_core_n setup in the shift model). The tables of every
traced arc and every net whose load moved are generated files in runs/eco1_arc_causes/ (first
line of each names the generator): release_1_1.tsv, kept_wires.tsv and their ``_nets`` tables.

Release 1.1
-----------

Of the 71 distinct arcs beyond 10 ps, 26 trace to an input net that was routed again whole and
now runs beside a port buffer's net, 22 to a tie net, 17 to a net of 1.0 whose load moved with no
single new neighbour (the router moved 22 nets of 1.0, and a load also moves where crossings are
counted as ground), and 6 were not traced (their paths in the functional models are not reported
by the timer, and the same arcs of the shift models are traced).

=========================================== ======== ================================ ========== ============================ =====================
Arc (model)                                 Moves    Stage and net that moved          Net's load Neighbour (kind)             Where they meet
=========================================== ======== ================================ ========== ============================ =====================
scan_out[2] clock to output (shift, slow)   +156.8   rebuffer13206/X, +114.5 ps        +26.5 fF   test_mode (input), +32.3 fF  Metal5, 258 um at 0.22
scan_out[6] clock to output (shift, slow)   +101.2   rebuffer11580/X, +66.6 ps         +15.3 fF   test_mode (input), +19.0 fF  Metal5, 173 um at 0.22
reg_addr[2] setup (func, slow)              +59.4    input13884/X, +36.1 ps            +10.0 fF   reg_addr[6] (input), +13.9   Metal3, 112 um at 0.22
rst_core_n setup (shift, slow)              +54.4    rebuffer7412/X, +29.3 ps          +6.7 fF    spare_c66_k0_low2 (tie),     Metal5, 93 um at 0.22,
                                                                                                  +11.5 fF                     7 crossings
scan_in[7] setup (shift, slow)              +35.5    rebuffer11440/X, +7.1 ps          +1.7 fF    spare_c24_k2_low1 (tie)      Metal4, 50 um at 0.215
reg_wdata[7] setup (func, slow)             +29.2    input13920/X, +78.0 ps            +4.9 fF    spare_c24_k2_low1 (tie),     Metal5, 42 um at 0.22
                                                                                                  +5.2 fF
res_data[51] clock to output (shift, slow)  +23.2    res_data[51] flop Q, +17.6 ps     +3.9 fF    res_ready (input), +5.3 fF   Metal4, 84 um at 0.215
reg_wdata[21] setup (func, slow)            +22.6    input13904/X, +13.3 ps            +3.7 fF    spare_c22_k1_low1 (tie),     Metal3, 47 um at 0.215
                                                                                                  +5.4 fF
=========================================== ======== ================================ ========== ============================ =====================

Pin capacitances move with the inputs' own wires: scan_en's by -20.6 fF (its wire was routed
again shorter), and in all 17 inputs gained more than the 0.84 fF that the compare's 2 fF leaves
beside the diode's own 1.08 fF (rise) and 1.16 fF (fall, both from the kit's slow Liberty).

Trial with the inputs' wires kept
---------------------------------

Of its 25 distinct arcs beyond 10 ps, 23 trace to a tie net and 2 to a net of 1.0 whose load moved
with no single new neighbour. The tie nets are the aggressors: each kit's cells went into the free
sites nearest the cluster's centre one at a time, so a tie cell's eight inputs lay tens of microns
apart, and the router took the tie nets up to Metal3, Metal4 and Metal5 for 40 to 120 um, on the
track beside the port buffers' long output nets (net13920 and net13904 behind sg13g2_buf_1 port
buffers, of 89 and 81 fF) and beside long reset and scan nets (net7412). The worst loads of the
whole layout are of this kind: _016700_ +22.2 fF and _029284_ +16.3 fF, each from two tie nets
of clusters 71 and 74.

=========================================== ======== ================================ ========== ============================ ======================
Arc (model)                                 Moves    Stage and net that moved          Net's load Neighbour (kind)             Where they meet
=========================================== ======== ================================ ========== ============================ ======================
rst_core_n setup (shift, slow)              +53.1    rebuffer7412/X, +29.3 ps          +6.7 fF    spare_c66_k0_low2 (tie),     Metal5, 93 um at 0.22
                                                                                                  +11.5 fF
scan_in[7] setup (shift, slow)              +35.1    rebuffer11440/X, +7.7 ps          +1.8 fF    spare_c24_k2_low1 (tie)      Metal4, 50 um at 0.215
reg_wdata[7] setup (func, slow)             +29.2    input13920/X, +77.9 ps            +4.9 fF    spare_c24_k2_low1 (tie),     Metal5, 42 um at 0.22
                                                                                                  +5.2 fF
reg_wdata[21] setup (func, slow)            +22.9    input13904/X, +13.5 ps            +3.7 fF    spare_c22_k1_low1 (tie),     Metal3, 47 um at 0.215
                                                                                                  +5.4 fF
reg_wdata[23] setup (func, slow)            +20.7    input13906/X, +12.5 ps            +3.4 fF    spare_c22_k1_low2 (tie),     Metal5, 50 um at 0.22
                                                                                                  +4.7 fF
res_data[49] clock to output (func, slow)   +13.6    res_data[49] flop Q, +8.7 ps      +1.6 fF    spare_c80_k0_low2 (tie)      Metal4, 15 um at 0.215
=========================================== ======== ================================ ========== ============================ ======================

The input nets kept most of their wires, but the router still took up and redrew 49 nets of 1.0 in
part (``make eco1-wires`` on the trial's DEF: 49 nets lost shapes of 1.0, 19 others gained metal),
among them the inputs themselves where their diode's branch joined. The branches added 0.20 fF at
the median and up to 6.1 fF (rst_core_n), so 11 inputs broke the pin capacitance budget; rst_core_n's pin moved +7.26 fF.

What the fixes follow from
--------------------------

=============================================== ===============================================================
Cause in the tables                             Measure in the ECO script
=============================================== ===============================================================
Input nets routed again whole, beside the       Every net of 1.0 keeps every wire and via: it is a special net
port buffers' nets (1.1)                        while the router runs, which the router holds as fixed metal.
Diode branches routed by the router, redrawing  Each diode sits under its input's own wire and takes a via, or a
the input and its neighbours, up to 6.1 fF      stack with patches, drawn onto that wire by the script, or a
(trial)                                         jog of at most 10 um where no site lies under it. The jog is
                                                chosen by its length and by the other nets' metal beside it.
Tie nets of 40 to 120 um on Metal3 to Metal5    Each kit is three groups that abut their own tie cell in one
beside port and reset nets (1.1 and trial)      stretch of free sites, so a tie net spans a few cells, and the
                                                tie nets are routed on Metal1 to Metal3 only.
The router moving nets of 1.0 to make room      Follows from the first measure: with every net of 1.0 fixed, the
(22 nets in 1.1, 49 in the trial)               router can move none.
=============================================== ===============================================================

Third attempt
-------------

The script of release 1.5 (flow/eco1.tcl, scripts/eco1_keepout.py) carries the measures above.
Its layout, traced with the same target at a threshold of 3 ps, has 3 arcs beyond 3 ps and none
beyond 10 ps (runs/eco1_arc_causes/release_1_5.tsv). Each of the three traces to a tie net on
Metal3 beside a launching flop's output net for about 12 um, where a group's tie net spans its
cells:

=========================================== ======== ================================ ========== ============================ ======================
Arc (model)                                 Moves    Stage and net that moved          Net's load Neighbour (kind)             Where they meet
=========================================== ======== ================================ ========== ============================ ======================
res_data[48] clock to output (slow)         +9.13    res_data[48] flop Q, +6.4 ps      +1.16 fF   spare_c80_k0_low2 (tie)      Metal3, 12.3 um at 0.22
scan_out[4] clock to output (shift, slow)   +5.63    peak_score[4] flop Q, +4.3 ps     +1.01 fF   spare_c20_k2_low0 (tie)      Metal3, 10.9 um at 0.22
reg_rdata[11] clock to output (slow)        +3.91    reg_rdata[11] flop Q, +2.4 ps     +1.10 fF   spare_c24_k2_low2 (tie)      Metal3, 12.3 um at 0.22
=========================================== ======== ================================ ========== ============================ ======================

131 nets of 1.0 have a load that moved by 0.5 fF or more (994 in the trial, 1,090 in 1.1), the
largest by +2.38 fF (net4450); no tie net adds more than 1.39 fF to any one net. The widest pin
capacitance is res_ready's at +1.70 fF, with the diode's 1.16 fF (fall) and 0.54 fF of branch, a
5.2 um Metal3 jog from its Metal4 wire, which runs along the notch edge outside the rows.

Trials on the way to this script, all on 1.0's final database and judged by the model compare,
``make pin-diodes``, ``make spares-check`` and ``make eco1-wires`` (not kept, so not committed):

============================================ ==================================================================
Trial                                        Result
============================================ ==================================================================
Vias drawn at coordinates off the 5 nm grid, 29 router markers (off grid, Metal3 minimum area, Metal2 spacing
short Metal3 jogs, a Via2 next to another    where a Via2's 0.21 um pad met another via's pad on the same wire,
via of the same wire                         and supply vias under a jog). Places were then put on the grid,
                                             short jogs given a patch and both kinds of neighbour checked.
Jogs ranked by length alone                  Clean; worst arc +9.13 ps, and res_ready's pin +2.003 fF over the
                                             2 fF: its 4.8 um Metal3 extension ran between neighbours on both
                                             tracks. With the neighbours' metal in the rank, a 5.2 um jog
                                             beside fewer neighbours gave +1.70 fF.
A jog's via and wire written as one path     ``make pin-diodes`` found 12 diodes not joined: its DEF reader
                                             keeps a path's first layer after a via. Each segment and each via
                                             stack is now a path of its own, as the router writes them.
A branch starting on a router's patch        The sign-off command's parasitics check found rst_core_n open in
                                             its extraction, which follows the wire's points: the branch met
                                             the wire only in metal. Places now come from the wire's segments
                                             alone.
Clusters placed once, at their targets       ``make spares-check``: a flop 284.5 um from its cluster, since
                                             whole groups went to stretches off the target and moved the
                                             cluster's centre. Clusters are now added from the centres of
                                             the cells placed: 3 more, 1,269 spares, 235.3 um at most.
Spares kept 2 um clear of the 903 nets       281 clusters, 4.50% spares, over the 2% bound: the rows near the
within two stages of an input or three of    ports filled up.
an output port
The same at 1 um                             No cluster could come within 240 um of a flop at (1146.5,
                                             1404.3) um, by the notch.
Spares kept 2 um clear of the three nets     Groups that found no stretch within 60 um went cell by cell, with
of the table above                           long tie nets again: worst arc +18.17 ps.
============================================ ==================================================================

The three arcs of the table stay at +9.13 ps and below: within the compare's 10 ps, with the
smallest margin on res_data[48].
