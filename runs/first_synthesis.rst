First synthesis and the choice of WINDOWS
=========================================

The first synthesis of the full RTL (commit e66c40a, slow corner, no scan) was run at five values
of WINDOWS with ``make synth BUILD=build/wsweep/wN WINDOWS=N``. Cells are every mapped cell; the
count without buffers and inverters is given too, since synthesis adds many of them.

======= ======== ================ =========== ==================
WINDOWS Cells    Without buf/inv  Registers   Area (mm2)
======= ======== ================ =========== ==================
17      56,453   44,201           8,561       1.847
20      58,399                    8,852       1.877
24      61,004                    9,240       1.917
28      63,611                    9,628       1.956
32      66,494   52,008           10,016      1.996
======= ======== ================ =========== ==================

The areas include the eight macros (0.985 mm2). Cells per unit at WINDOWS 17 (cells that
synthesis names anew are counted with the unit they connect to most):

================ ======== =========== ===================
Unit             Cells    Registers   Plan's estimate
================ ======== =========== ===================
u_lane           20,500   2,155       10,300
u_ring           12,934   2,138       9,000
u_track          10,079   1,440       5,700
u_frame          6,125    1,135       (in the plan's
                                      tracker and regs)
u_regs           1,642    464         3,000 with the
u_bridge         1,441    123         bridge
u_sobel          1,354    344         1,500
u_fifo           1,264    299         600
u_patch_store    576      326         1,500
u_result         532      131         500
total            56,453   8,561       32,000
================ ======== =========== ===================

Every value from 17 to 32 is above the planned 32,000 cells, so 17 comes nearest and WINDOWS is 17.
At 32 the count is also above the specification's ceiling of 64,000 cells. The planned size is
corrected to about 56,500 cells. Nothing was padded or cut.

The lane is twice its estimate. The spec's residual e = u^2 + v^2 - r^2 uses u and v after they are
truncated to Q.6, so u^2, uv and v^2 cannot be stepped along a row by additions and need five
per-pixel multipliers, besides the eight multipliers by the weight. The tracker and the frame
sequencer carry the per-window peak registers of both banks, the pending flags of overlapping
windows and two settings copies, which the plan did not have.

Placement at WINDOWS 17
-----------------------

With the first cut of the L (2,550 x 1,820 um) the placed scan netlist filled 63.5% of the L's core,
so the outline was scaled to 2,820 x 2,010 um (see the specification's floorplan section). The run
``make place BUILD=build/w17 WINDOWS=17 NUM=4`` (commit 820dd98) then gave:

============ ============== ============== ===========================================
Clock        Setup (ns)     Hold (ns)      Note
============ ============== ============== ===========================================
clk_core     +1.225         -0.652         ideal clocks, slow corner, 5% derates
clk_pix      +2.732         +0.421
clk_cfg      +26.134        +0.438
============ ============== ============== ===========================================

Utilization in the L was 52.0% (cells 1.026 mm2, macros 0.985 mm2, core 3.865 mm2), and every item
of the floorplan check passed. Hold is not repaired before the clock tree, so its figure here is
not a result. The 256 capacitance violations left are on the single-port macro's A_DOUT pins, whose
Liberty limit of 0.064 fF no cell meets.
