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
