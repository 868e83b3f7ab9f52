dre32: first synthesis, outline and first placement
===================================================

Synthesis at 32 windows
-----------------------

``make synth LEVEL=dre32`` on commit 0b1e405 (today's RTL, slow corner, no scan) gave 66,437 cells,
10,016 registers and 1.995 mm2 with the eight macros. The same commit gives 56,411 cells at level
``dre``, and its netlist is byte for byte the one of release 1.0. Cells per unit, with cells that
synthesis names anew counted with the unit they connect to most:

================ ============= ============= ============= =============
Unit             Cells at 17   Cells at 32   Area at 17    Area at 32
                                             (um2)         (um2)
================ ============= ============= ============= =============
u_lane           20,575        20,425        280,421       279,901
u_track          10,273        16,174        151,178       233,721
u_ring           12,899        13,042        491,626       492,175
u_frame          5,761         8,305         96,575        138,762
u_regs           2,132         3,083         37,239        55,214
u_bridge         1,079         1,700         14,768        20,891
u_sobel          1,369         1,341         122,550       122,475
u_fifo           1,217         1,309         22,673        23,333
u_patch_store    582           580           618,816       618,765
u_result         518           472           9,764         9,552
resets           6             6             294           294
total            56,411        66,437        1,845,903     1,995,082
================ ============= ============= ============= =============

The tracker, the frame sequencer, the register file and the bridge's read mux grow with the
windows, 10,000 cells in all. The lane and the front end stay as they are.

Outline
-------

The outline keeps ``dre``'s south leg and width. The joint under the patch store is 190 um taller,
which moves the patch store to y = 630 to 1,690 um, and the notch's west edge then moves 135 um
east to bring the notch back to 30% (1,525 x 1,220 um of 2,820 x 2,200 um, 29.99%). The
specification's dre32 section gives the derivation.

First placement
---------------

``make place LEVEL=dre32`` on commit 0b1e405 (scan flops swapped in, chains stitched by location,
port buffers, repair at slow). ``scripts/check_floorplan.py`` on the placed DEF:

::

    PASS utilization: 51.5% of the L's core (4.246 mm2): cells 1.201 mm2, macros 0.985 mm2, target 52% +/- 2
    PASS line buffer orientation: lower pair pins up, upper pair pins down, channel 683 um
    PASS chains: 10 chains, lengths [1210, 1211, 1210, 1211, 1210, 1210, 1211, 1210, 254, 79]
    PASS full scan: 10016 scan flops, 0 off every chain, 0 plain flops

The first placement failed the chain check: chain 9 ended on ``u_bridge.reg_rdata[10]``, a flop
that also drives a port through a buffer, so ``scan_out[9]`` shared its net with ``reg_rdata[10]``.
The stitch now moves such a flop back in the chain and ends on the latest flop that drives no port
(``u_bridge.hold_write_data[30]``). At ``dre`` no chain ended on such a flop, and its layout is
unchanged.

Joint density, as standard-cell area over the free rows of the joint (x up to the notch edge's core
line, y from the core's bottom edge to 10 um under the patch store):

======== =============== ============= ==========
Level    Joint           Cells (mm2)   Density
======== =============== ============= ==========
dre      1,145 x 420 um  0.158         32.8%
dre32    1,280 x 610 um  0.312         40.0%
======== =============== ============= ==========

The joint holds twice the cells of ``dre``'s and is denser, but far from the 94% that an evenly
scaled L would have given.

Placed timing at slow, with scan flops, clock gates, 5% derates and the specification's
uncertainty, clocks still ideal:

========== ============ ============ ============ ============
Clock      Setup dre32  Hold dre32   Setup dre    Hold dre
========== ============ ============ ============ ============
clk_core   +1.343 ns    -0.638 ns    +1.341 ns    -0.585 ns
clk_pix    +2.736 ns    +0.480 ns    +2.836 ns    +0.480 ns
clk_cfg    +25.548 ns   +0.480 ns    +25.224 ns   +0.480 ns
========== ============ ============ ============ ============

Hold is repaired after the clock tree, as in ``dre``, and setup at placement is within 2 ps of
``dre``'s.

Congestion
----------

runs/dre32_congestion.png maps the congested cells that the flow's global route reported on the
layout of commit 87e7d07 (``make congestion-map LEVEL=dre32``): 842 cells, 672 one track over,
68 two over and 102 three or more, with no overflow left for the detailed router. They crowd the
east mouths of the patch store's pair channels and the joint below the patch store, where the
tracker's write buses and the read registers meet the bank mux. The detailed route finished with
no violation.
