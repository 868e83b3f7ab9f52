Pin reach of the abstract
=========================

``make pin-reach NUM=4`` on commit d88f887, with the routed layout of commit 7d225a4 (the pin
placement in flow/pins.tcl is the same in both) and the abstract of ``make views``. The abstract
sits fixed at (50.4, 50.4) um in a top of 2,920.8 x 2,110.8 um, and each of its 184 signal pins
gets one top port outside the L on the pin's own layer. South and west ports are on the top's die
edge, notch ports 20 um into the notch. The router ran global route and then detailed route on
Metal2 to Metal5, with no supply nets, on 4 threads.

=================== ====== ======== ===================================================
Side                Pins   Layer    Ports
=================== ====== ======== ===================================================
south (pixel gap)   17     Metal2   on the top's south edge, 50.4 um below the pins
west                99     Metal3   on the top's west edge, 50.4 um left of the pins
notch (inner edge)  68     Metal3   20 um east of the notch edge, level with the pins
=================== ====== ======== ===================================================

Result
------

=================================== ================== ==================
Figure                              Abstract before    Abstract after
                                    the lane cut       the lane cut
=================================== ================== ==================
Router violations                   263                0
Pins whose nets have a violation    67 (all notch)     0
Pins joined by metal to their port  184                184
Global route overflow               0                  0
Wire, vias                          not kept           7,217 um, 21
Place-and-route session wall time   1.58 s             0.56 s
Check                               FAIL               PASS
=================================== ================== ==================

The overflow is 0 because global route stops with an error on overflow, and it did not.
``make pin-reach`` took 13.3 s of wall time after the lane cut, most of it in ``make views``.

The check report of the run after the cut (build/dre/pin_reach/check.rpt)::

    notch    68 pins on Metal3, wires on Metal3
    south    17 pins on Metal2, wires on Metal1, Metal2, Metal3
    west     99 pins on Metal3, wires on Metal3, Metal4
    signal pins 184, joined by metal to their top port 184
    antenna diodes put on the top's nets by the router 1
    router violations 0, on the nets of no pins
    PASS

Before the cut, the router's report held 258 shorts and 5 spacing faults, 132 on Metal3 and 131
on Metal4, all against the block's obstruction at the notch pins::

    violation type: Short
        srcs: net:res_data[63] inst:u_dre
        bbox = (1209.4550, 1855.0400) - (1210.1900, 1855.2400) on Layer Metal3
    violation type: Metal Spacing
        srcs: net:res_data[63] inst:u_dre
        bbox = (1209.7000, 1854.9950) - (1209.8750, 1855.2850) on Layer Metal4

Cause and fix
-------------

The notch pins stand one Metal3 spacing (0.21 um) inside the notch edge, as flow/pins.tcl places
them. The place-and-route tool's abstract writer takes the notch for metal and grows shapes until
they merge, so the 0.21 um between each notch pin and the edge came out as obstruction. Cutting
the obstructions to the L left that strip inside the L. On Metal3 one rectangle ran from
x = 1,159.1 to 1,160 um and y = 1,535 to 1,813.24 um over the result pins and their gaps, and
another (x = 1,156.655 to 1,160 um, y = 980 to 1,015.665 um) covered clk_core and rst_core_n
whole. The router could then only drop vias through the obstruction.
res_valid, the top pin of the row, was the one notch pin reached cleanly, from above the strip.
The south and west pins touch the die edge, where the writer leaves a free band, and routed clean
in both runs.

The fix is in scripts/lef_outline.py and leaves the layout alone. For every signal pin it finds
the outline edge that the pin faces and cuts the pin and the strip to that edge, widened by the
layer's spacing (0.21 um on Metal2 and Metal3 for runs under 1 um), out of the obstructions on
the pin's layer. Before that it reads every wire and via of the routed DEF and stops if metal of
another net, or a placement row, lies in a lane, so that the abstract hides no real metal. On this
layout 17 obstruction rectangles were cut back. flow/pins.tcl is unchanged, so no new layout was
built.

Bad inputs
----------

``make pin-reach-selftest`` on d88f887 passed its four cases:

* res_data[5] covered by a Metal3 obstruction 1 um larger than the pin: the route ends with 4
  shorts on res_data[5], and the check fails,
* the good route with the wires of res_data[5] taken off: the check fails with
  "res_data[5]: not routed",
* the good route with the res_data[5] port moved 5 um east: the check fails with "res_data[5]:
  open between the top port and the block's pin",
* the lane check with a res_data[4] wire drawn across the lane of res_data[5]: lef_outline.py
  stops with "metal of net res_data[4] lies in the lane of pin res_data[5] on Metal3".

The pin table check was seen to fail once, by hand, on a copy of doc/pins.rst with one coordinate
changed.

Antenna margin at the inputs
----------------------------

In the clean run the router lifted 10 top nets to a higher layer for a stretch and put one
antenna diode on pix_data[7], after the global router found 11 antenna violations on the 50 um
wires. These inputs already carry almost their whole allowance inside the block: the abstract
gives pix_data[7] a cumulative area ratio of 195.7 on Metal2 against the kit's 200, and
reg_addr[5] 199.0 on Metal4. The chip's router will have to do the same on these pins. The nets were
pix_data[1], pix_data[4], pix_data[7], pix_valid, reg_addr[1], reg_addr[7], reg_wdata[6],
reg_wdata[13], reg_wdata[26], reg_wdata[29] and reg_wdata[30].

Not checked
-----------

* Each pin was reached straight from the side that it faces, with the top's tracks on the
  block's own grid. An approach along the edge, or tracks at another offset, was not tried.
* The supply pins and the chip's grid over the block were left out of the top.
* The obstructions away from the lanes were not compared with the layout. The lane check trusts
  the DEF's wires and vias and takes the rows as the only place for cells.
* The router's own checker leaves out some LEF58_ENCLOSURE rules, as in the block's route.

Long wires and the input diodes
-------------------------------

The change request asks that every signal input be protected at its pin, so that a chip wire of
at least 1,000 um reaches it with no diode and no layer change from the chip's router.
``make pin-reach-long`` builds that case. The block sits at (1,001.28, 1,001.28) um (298 common
pitches of Metal2 and Metal3) in a top of 4,822.56 x 4,012.56 um. South and west ports stand on
the die edge, about 1,000.6 um of wire from their pins, and notch ports stand 1,000 um east of
the notch edge, inside the 1,660 um wide notch. The check passes only when every pin is joined,
the router leaves no violation, the router found no antenna violation and added no diode and no
jumper, and ``check_antennas`` on the routed top reports 0.

In this router version ``global_route`` repairs no antennas. ``detailed_route`` checks the routed
nets at the end, lifts stretches of wire to another layer (jumpers) or adds diodes, routes the
touched nets again and checks once more. The check reads these lines from the log (they are
listed in tools/README.rst), fails on any antenna line that it does not know, and compares the
count of ``check_antennas`` with its verbose report and its log line.

All runs below are on commit 6f5b96b with the layout of release 1.0 (8ca5137), ``NUM=4``.

=============================================== ================== ================== ==================
Figure                                          Release 1.0        Scratch ECO        Hand-made
                                                abstract           abstract           abstract
=============================================== ================== ================== ==================
Pins joined by metal to their top port          184                184                184
Router violations                               0                  0                  0
Antenna violations found by the router          69                 2                  0
Jumpers (layer changes) for antennas            63, for 69 nets    2, for 2 nets      0
Diodes added by the router                      23                 0                  0
``check_antennas`` after the router's cure      0                  0                  0
Worst cumulative area ratio, of its limit       199.39 of 200      93.51 of 200       1,308.86 of 40,308
                                                (res_ready,        (pix_data[5],      (reg_wdata[7],
                                                Metal5)            Metal2)            Metal5)
Wire, vias                                      184,193 um, 912    184,171 um, 704    184,171 um, 700
Check                                           FAIL               FAIL               PASS
=============================================== ================== ================== ==================

Neither diode abstract is the ECO's. The scratch ECO abstract was made in a scratch session, which
the repository does not keep, on a copy of release 1.0's final database: a sg13g2_antennanp
took the place of the nearest fill or decap cell at least 1.44 um wide beside each of the 76
signal input pins, the fillers were placed again, and incremental global and detailed route
left 0 router and 0 antenna violations. The clock nets are dont_touch, so that was lifted for the
connection. The abstract writer then wrote the abstract and scripts/lef_outline.py cut it as
``make views`` does. The hand-made abstract is release 1.0's abstract with ``ANTENNADIFFAREA
2.0154 LAYER`` on the pin's own layer added to each input pin. The ECO's own abstract will be
run later with ``make pin-reach-long`` (LAYOUT=dre_eco1).

The check report of the release 1.0 run (build/dre/pin_reach_long/check.rpt) ends with::

    router antenna violations found 69, after repair 0
    router antenna repair: 63 jumpers (layer changes) for 69 nets, 23 diodes
    antenna check violations 0, worst cumulative area ratio 199.39 of 200.00 on u_dre/res_ready Metal5, limits 200, 40308
    router: found 69 antenna violations on the top's wires
    router: 63 jumpers for antennas, on 69 nets
    router: 23 diodes for antennas, 23 on the top's nets
    FAIL: 3 faults

Release 1.0 fails because its inputs have no diode (the one exception, reg_wdata[9], carries the
block's own repair diode). With the hand-made abstract the router found nothing to cure, and the
limit it applied was 40,308 where it had been 200.

The scratch ECO still failed on pix_data[4] and pix_data[5]. Their gates join the pin on Metal2,
but the scratch route joined their diodes through Metal3, so the writer gave the diode area on
Metal3. The router's checker takes a diode into account only from its own layer up, so a top
wire on Metal2 saw the gates alone (cumulative area ratios of 1,183 and 1,201 against 200 in the
same route without the cure). The writer gave the diode above the lowest gate layer on eight
pins in all: pix_data[0], [1], [2], [4], [5], [6] and [11] (Metal3 over Metal2) and clk_core
(Metal4 over Metal3). The ECO must therefore join each diode to its pin no higher than the lowest
layer on which the pin's gates join, and joining it on the pin's own layer is enough.

Diode area in the abstract
--------------------------

The abstract writer does give the diode area. In a scratch session with one diode on reg_write,
its pin got ``ANTENNADIFFAREA 2.015400 LAYER Metal3`` and kept its gate area (0.1807 um2 on Metal5)
and its partial metal areas. With a diode on every input, 24 input pins also got changed partial
metal areas and ratios from the diodes' wires (clk_core's largest ratio went from 12.80 to 17.91
on Metal5), and reg_wdata[9], which then has two diodes, got 2.0154 um2 on Metal3 and 4.0308 um2
on Metal4. scripts/lef_outline.py therefore adds nothing. It stops unless every signal input pin
carries, as its largest value, the diode area of the antenna cells that its net joins in the
routed DEF (2.0154 um2 each from the cell LEF), on its own layer or above, and a gate area. On
release 1.0 it passes with reg_wdata[9] as the one pin with a diode. Its self-test takes that pin's
diode area off and halves it, and both copies fail. The abstract of the scratch ECO passes it
against its own DEF and fails against release 1.0's DEF ("input pin clk_cfg: the abstract gives
2.0154 um2 of diode area, and its net joins antenna cells of 0 um2 in the DEF").

Longest wire that the diode allows
----------------------------------

The router's checker adds the abstract's ratio inside the block (its largest
ANTENNAMAXAREACAR) to the top's metal area over the pin's gate area. In the release 1.0 run,
reg_write reads 1,303.69 on Metal5, which is 195.67 from the abstract plus 200.2 um2 of top wire
over 0.1807 um2. The metal layers have only a cumulative rule. Without a diode the limit is
ANTENNACUMAREARATIO 200. With one diode of 2.0154 um2 it is ANTENNACUMDIFFAREARATIO, interpolated
between (0.16, 3,200) and (100, 2,000,000)::

    R = 3,200 + (2.0154 - 0.16) x (2,000,000 - 3,200) / (100 - 0.16) = 40,308

which is also the limit that the router reported. A minimum-width wire (0.20 um on Metal2 and
Metal3) then reaches

    L = (R - ratio inside) x gate area / 0.20 um

The worst pin of each layer is the one with the smallest margin, taken from release 1.0's
abstract. The scratch ECO abstract gives the same worst pins and figures.

======== =================== ============== =========== ============== ============ ============
Layer    Pins                Worst pin      Gate area   Ratio inside   No diode     One diode
======== =================== ============== =========== ============== ============ ============
Metal2   17 south            pix_valid      0.1807 um2  129.55         63.7 um      36,301 um
Metal3   59 west and notch   reg_wdata[7]   0.1807 um2  199.07         0.8 um       36,238 um
======== =================== ============== =========== ============== ============ ============

If the whole partial metal area of a pin is counted instead of the writer's ratio, the worst
pins are pix_valid (23.70 um2, 36,300 um) and reg_write (59.85 um2, 36,119 um). The via layers
have ANTENNAAREARATIO 20, or 1,007.7 from their ANTENNADIFFAREARATIO at 2.0154 um2. A top wire
on the pin's own layer has no via, and one 0.19 um cut adds 0.2 to the ratio at a gate of
0.1807 um2, so the via rule does not bind. One diode at each input therefore carries the target
of 1,000 um with a margin of about 36 times, provided that it joins the pin as said above.

Not checked
-----------

* The ECO's own abstract has not been run yet. ``make own-checks LAYOUT=dre`` now fails on
  ``pin-reach-long``, because release 1.0 has no input diodes.
* The scratch ECO database was not checked for DRC, LVS or timing, and it is not kept.
* The top wires were of minimum width on the block's own tracks, and the longest-wire figures
  assume the checker's sum as seen in these runs. Wider or longer wires were not routed.
* The chip's own antenna checker may add the block's inside metal differently.
