Scan chain list
===============

The test team needs a list of the chains beside the hand-off netlist. Until now the only chain
table was the one the stitcher writes at global placement, and the scan shift check read it,
although repair and the clock tree change the netlist after that point. The list is now traced
from the final database by flow/scan_list.tcl, written into build/dre/views/ by ``make views``,
and the scan shift check reads it in place of the stitch report.

These runs were made on commit ddb962c, with ``NUM=4``, on the routed build of the flow at commit
7d225a4. Make found every stage stamp current and rebuilt no stage. The list was deleted first so
that it was generated again.

Result
------

``make scan-list`` (0.8 s) found the ten chains, all rising-edge, with no lockup latch and no
inversion::

    chain  clock      edge        flops  lockups  inverted
    0      clk_core   rising       1029        0         0
    1      clk_core   rising       1028        0         0
    ...
    8      clk_pix    rising        254        0         0
    9      clk_cfg    rising         79        0         0
    scan list: 8561 flops and 0 lockups on 10 chains, build/dre/views/dre_scan_chains.txt

``make scan-list-selftest`` (3.3 s) wrote bad copies of the final database and of the stitch
report and ran the generator on each. Each run failed and wrote no list::

    scan list: chain 3 breaks after 513 flops at net u_ring.window[5][8][3]
    scan list: 101 scan flops form a loop on no chain, such as u_ring.annulus[1][0]$_DFF_P_
    scan list: chain 3 forks after 499 flops at net u_ring.window[9][8][4] into u_ring.outer_width[9][2]$_DFF_P_, u_ring.window[2][3][2]$_DFFE_PP_
    scan list: chain 5 has 1028 flops, stitched with 1029

The cut copy has the SCD pin of position 514 of chain 3 open. The loop copy closes positions 600
to 700 of chain 3 on themselves, so it also fails on the chain's length (927 flops). The fork copy
puts position 500 of chain 4 on the scan net of chain 3. A fifth, good copy has a latch
(``sg13g2_dllrq_1``) between positions 100 and 101 of chain 8, and the list showed it as a lockup
at position 101 with the length still 254.

``make scan-shift`` (4.8 s) passed against the list. The netlist trace agreed with the list at
every position, and the simulation found no wrong bit::

    chain clock     listed traced out bits flop bits errors  result
        0 clk_core    1029   1029     1046     16464      0  pass
        ...
        9 clk_cfg       79     79     1996      1264      0  pass
    SCAN SHIFT PASS

``make scan-shift CHECK_OPTIONS=--selftest`` (24.8 s) failed the trace and the simulation on each
of the four bad inputs and passed on the netlist and list with the lockup latch::

    structure: chain 6: position 300 is flop u_lane.u_solve.divisor[12]$_DFFE_PP0P_ in the netlist, flop u_lane.u_solve.divisor[7]$_DFFE_PP0P_ in the list
    simulation: chain 6: 0 of 1046 output bits and 18 of 16464 flop bits wrong
    structure: chain 8: 254 cells traced, 253 listed
    simulation: chain 8: 897 of 1822 output bits and 0 of 4048 flop bits wrong
    SELF-TEST PASS: all 4 bad inputs failed the trace and the simulation, and the netlist with a lockup latch passed

``make views`` found the list and the Liberty views current and copied the netlist and the other
views beside the list. An earlier ``make views`` on this branch (21 s) had written both Liberty
views again, because the final database was newer than them.

Fixes on the way
----------------

The first self-test runs of the generator showed two faults of its own. The loop search counted
the last flop of a chain as a loop of one whenever the chain before it was broken, because the
walk stopped on a flop that was still marked as on its path. It now reports a loop only where
the walk steps onto its own path. The first loop copy also moved a single SCD pin, which gives a
fork and a break but no loop, since a pin has one driver. The loop copy now closes a run of flops
on itself and joins the flops on either side of it.

Scan shift before and after
---------------------------

========================== ================================== =======================================
Item                       Before (stitch report)             After (chain list)
========================== ================================== =======================================
Chain source               stitch report of global placement  list traced from the final database
Held against the netlist   length, last flop, clock           flop at every position, inversions,
                                                              scan ports, clock and edge
Flop bits read             once, after 1,037 shifts           after each of shifts 1,030 to 1,045
Held pins in the bench     fixed in the bench                 shift column of the list
Self-test inputs           two swapped netlists               two swapped netlists, two bad lists,
                                                              one good lockup case
Run time                   5.7 s                              4.8 s, self-test 24.8 s
========================== ================================== =======================================

A bench that reads the flops once cannot tell two neighbouring flops apart when their two bits
happen to be equal, which is an even chance. With 16 reads the list-order case above showed 18
wrong bits of 32, and the chance that a swap of two flops goes unseen is 2 to the power -16.

Not checked
-----------

* The capture column of the held pins is not simulated, and the generator takes both columns from
  the specification. It checks that every SCE pin is driven from ``scan_en`` without inversion,
  but does not trace the reset ports to the flops' RESET_B pins. The shift column is driven by the
  scan shift bench, which passes.
* The real layout has no lockup latch, so the latch branch of both traces has run only on the
  inserted test latch, which is not placed.
* The bad inputs of the generator are database copies edited by flow/scan_defects.tcl. No DEF or
  netlist copy was cut.
