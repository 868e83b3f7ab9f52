ECO stage for hold at the fast corner
=====================================

The signed-off layout of 05ec618 met hold at the fast corner by 51 ps, and the route stage's last
repairs ran on the router's own estimates at nominal extraction. An ECO stage was added on the
routed database (flow/eco.tcl, ``make eco``) that repairs on extracted wires at the sign-off
corners, and it was used on that weakness with a target of +0.10 ns at fast on the sign-off
command's extraction.

What the stage does
-------------------

It extracts the routed block once with the kit's rules and reads the result at 1.12 times the
capacitance for slow and 0.88 times for fast, which is how the sign-off command reads its
corners. In the functional mode it repairs slew, capacitance, fanout and setup, then hold with a
margin of 0.11 ns, and then hold in the shift mode. Clock cells and clock nets are dont_touch and
repair moves no placed cell, so the tree and the SRAM branches stay as built. The fillers and
decap cells are taken out, the new cells legalized, the fillers put back, and the touched nets
routed again. The stage fails if a clock cell changed master or place, or on any router or
antenna violation. flow/eco_report.tcl times both modes at both corners on the same extraction,
before and after, into build/dre/eco/eco.rpt.

Runs
----

All figures of the sign-off command come from ``signoff run ... --only slack,clocks,...`` on the
named commit. The first row is the layout of 7d225a4 without the ECO stage.

========== ============================ =============== =============== ===========================
Commit     Layout                       Setup at slow   Hold at fast    Worst hold end at fast
========== ============================ =============== =============== ===========================
7d225a4    route stage only             +1.453 ns       +0.074 ns       ``u_track.peak_score[496]``
                                                                        SCD, from ``u_frame.drain[1]``
ff8849f    with the ECO stage           +1.453 ns       +0.113 ns       n/a
59e97cc    ECO, SRAM branches repeated  +1.615 ns       +0.131 ns       ``u_lane.u_seq.flight_valid_2``
           every 1,000 um
========== ============================ =============== =============== ===========================

On 59e97cc the ECO report gives:

::

    stage  mode  corner setup WNS setup TNS  failing  hold WNS  hold TNS  failing
    before func  fast       3.740     0.000        0     0.097     0.000        0
    after  func  fast       3.739     0.000        0     0.145     0.000        0
    before shift fast      20.428     0.000        0     0.097     0.000        0
    after  shift fast      20.435     0.000        0     0.137     0.000        0
    cells added 838, resized 23
    clock cells 1404, changed 0
    router violations 0, antenna violations 0

The stage takes about 19 s, and the two reports 16 to 18 s each, on eight threads. The 838 cells
are 820 ``sg13g2_buf_1``, 5 ``sg13g2_buf_2`` and 13 delay cells, and of the 23 resized cells 16 are
hold buffers of the clock tree stage made slower, the rest repair's own inverters and one buffer. The hold buffers of
the clock tree stage and the ECO together are 0.75% of the cell area (own clock report on the
sign-off extraction of 59e97cc).

Notes
-----

On the worst path before the ECO (a scan data input, timed in the functional mode as well), the
place-and-route tool's timer read +0.100 ns where the sign-off command read +0.074 ns on the
same extraction, so its view of hold is about 26 ps more hopeful there. The margin of 0.11 ns
covers that difference, and the sign-off figure is the one that counts. The worst path moved from
the write-data paths of the register bridge on 05ec618 to scan data paths once the RTL of
7d225a4 changed the netlist.

The clock latency, skew and SRAM schedule were measured again on 59e97cc and are recorded in the
skew schedule with the figures of the release run.
