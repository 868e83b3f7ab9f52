dre32: closure runs
===================

The whole flow of dre32 ran to GDS at the first attempt, with the flow of ``dre`` and dre32's own
outline, pin diodes and spares. Two faults were found on the way, one by the floorplan check and
one by the sign-off command, and each fix leaves release 1.0's layout byte for byte as it was.

Chain end on a port flop
------------------------

The first placement (commit ddd44ec) failed the floorplan check's chain item, because chain 9
ended on ``u_dre.u_bridge.reg_rdata[10]``, whose output also drives ``reg_rdata[10]`` through a
buffer. The scan stitch now ends each chain on the latest flop that reaches no port
(0b1e405). See runs/dre32_first_layout.rst.

Clock slew round a patch macro
------------------------------

``signoff run signoff/dre32.toml --only`` with the logic, layout and timing checks on the layout of
commit 0484d85 passed 16 checks and failed ``clocks``:

::

    FAIL  clocks       20 of 22 items passed
        fail slew/func/typ_1p20V_25C: 296.07 ps (at most 150), u_dre.u_patch_store.read_register[135]$_DFF_P_/CLK; 3 of 10016 pins over

The tree builder had put five read registers of the bank 0 channel and three of the bank 1
channel on one leaf, with its buffer in the first. Between them lie two patch macros, over which
only Metal5 runs, east to west, so the leaf's wire ran round them to the macros' east edge and
back. ``dre`` has a leaf of the same kind, but its worst clock slew at typical is 83 ps
(release run of 8ca5137). The clock tree stage now gives every sink across a macro from its leaf's
driver a buffer of its own on its side (``CTS_SPLIT_LEAVES``, set for dre32 only, so that release
1.0's tree stays as signed off). At dre32 it added two buffers (clock tree stage of 87e7d07; the leaf numbers change from build to
build):

::

    leaf clknet_leaf_75__000919_: 1 sinks across a macro get leaf_split20444 at (683.5 1464.5)
    leaf clknet_leaf_322_clk_core: 3 sinks across a macro get leaf_split20445 at (123.2 1371.6)

``--only clocks,slack,electrical`` on the layout of 87e7d07 then passed all three:

========================================== ============ ============
Figure                                     0484d85      87e7d07
========================================== ============ ============
Worst clock slew at a register, typical    296.07 ps    110.49 ps
Setup, func, slow                          +1.643 ns    +1.636 ns
Hold, fast                                 +0.131 ns    +0.130 ns
``clk_core`` flops' mean arrival, slow     n/a          2.158 ns
========================================== ============ ============

The drop in setup is one leaf buffer's worth on three read registers.

Clock pin diodes and moved spares
---------------------------------

The own checks on the layout of commit 0484d85 found two faults of the spares stage.

* ``make pin-diodes LEVEL=dre32`` protected 73 of 76 inputs. The diodes of ``clk_core``,
  ``clk_pix`` and ``clk_cfg`` had been placed on their ports' nets before the clock tree, and the
  tree builder took each for a sink and moved it onto a leaf (``clknet_leaf_285_clk_core`` and
  the like), so the clock pins had no diode. The long-wire pin reach then needed one jumper on
  ``clk_core``. The clock tree stage now moves each pin diode back onto its port's net once the tree
  is built.
* ``make spares-check LEVEL=dre32`` found 64 of the 1,912 rows of the hand-off spare and diode
  lists away from the final DEF's places: the later stages' legal placement had moved 62 spares and
  two diodes by up to 27 um. The spares stage now fixes its cells in place once they are legal.

On the layout of commit 81822a9 both checks pass: 76 of 76 inputs protected, and 0 of 1,912 list
rows off. Setup at slow after the ECO stage moved from +1.549 to +1.557 ns and hold at fast from
+0.148 to +0.135 ns (the flow's own timer).
