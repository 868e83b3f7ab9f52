Integration of the disk registration engine
===========================================

This page is for the chip's integrator: what the block ``dre`` expects of the chip around it and
what it hands over. Port meanings are in the interface document, the behaviour in the
specification. Figures name the run that made them; the run table is in runs/.

Outline and pins
----------------

The block is an L: a bounding box of 2,820 x 2,010 um (5.668 mm2) with a notch of 1,660 x 1,030 um
in its northeast corner, left for the readout serializer and its bias reference. The die area is
the polygon (0,0), (0,2010), (1160,2010), (1160,980), (2820,980), (2820,0) in um, 3.958 mm2. The
core stands 10 um inside the outer edges and 5 um inside the notch edges.

==================== ============ ========== ================================================
Ports                Edge         Layer      Where
==================== ============ ========== ================================================
pix_*, clk_pix,      south        Metal2     in the 80 um gap between the two lower line
rst_pix_n                                    buffers, x = 2,051 to 2,082 um
res_*, clk_core,     notch, east  Metal3     on the notch's inner edge (x = 1,160 um);
rst_core_n           facing                  clk_core and rst_core_n at y = 986 um, within
                                             20 um of the inner corner, the results at
                                             y = 1,540 to 1,813 um
reg_*, clk_cfg,      west         Metal3     y = 121 to 408 um, below the patch store and
rst_cfg_n                                    above the test ports
scan_*, test_mode    west         Metal3     y = 30 to 98 um
VDD, VSS             top          TopMetal1  north-south straps, 6 um wide, 50.4 um pitch
                                             per net, over the whole L
==================== ============ ========== ================================================

Pins on the notch edge stand one Metal3 spacing (0.21 um) inside the edge, so that a wire of the
chip meets them without a spacing fault at the corner. No signal pin uses TopMetal1 or TopMetal2.

Supply and the chip's grid
--------------------------

The block has one supply, VDD at 1.2 V nominal with VSS, for cells and macros alike (the macros'
VDD!, VDDARRAY! and VSS! join VDD and VSS inside the block). Its grid is Metal1 rails, Metal5
straps every 20 rows that also cross the macros' Metal4 supply pins, and TopMetal1 straps, which
are the block's supply pins. TopMetal2 is left to the chip.

The chip is assumed to lay its TopMetal2 grid east to west across the block every 100 um,
alternating VDD (y = 100, 300, 500 ... um) and VSS (y = 200, 400 ... um), 200 um per net, and to
drop a via stack wherever a stripe crosses a TopMetal1 strap of its net. The IR check of the
sign-off run is fed at exactly these crossings (724 points, listed in the sign-off configuration
and generated from the layout's straps by scripts/power_sources.py). A chip grid that is sparser,
or that leaves out the stripes over the notch's south edge, raises the block's drop and must be
checked again.

The supply-drop budget is split 1.5% inside the block (from the TopMetal2 crossings to any cell)
and 1.0% in the chip (from the pads to the crossings). At the workload's activity (67.9 mW) the
block's own static drop was 0.117% (1.40 mV) on its worst net in the signed-off run of commit
05ec618.

Clocks
------

============ ========== ============= ====================================================
Clock        Period     Shift period  Pin
============ ========== ============= ====================================================
clk_core     8.695 ns   40 ns         notch edge, at the inner corner
clk_pix      10.0 ns    40 ns         south edge, pixel gap
clk_cfg      50.0 ns    40 ns         west edge, register pins
============ ========== ============= ====================================================

The three clocks are asynchronous; every crossing is inside the block. Each clock has its own
tree in the block. The block's insertion delay and skew, and the schedule that clocks the eight
SRAM macros ahead of the flops, are in the skew schedule document; the chip balances its own
clock at the block's pin and needs nothing of the block's inner latencies.

Constraints by mode
-------------------

The block is timed in two modes, each with its own constraint file:

* ``func`` (constraints/dre_func.sdc): the three clocks at their periods, ``scan_en`` and
  ``test_mode`` held at 0, port budgets on each interface in its own clock, and every crossing
  bounded with ``set_max_delay -ignore_clock_latency`` and freed of hold with
  ``set_false_path -hold``. Each exception carries its reason beside it.
* ``shift`` (constraints/dre_shift.sdc): all three clocks at 25 MHz from the tester, ``scan_en``
  and ``test_mode`` held at 1, a 16 ns budget on every port.

Port budgets are set from the clock's mean arrival at the block's sinks, so an integrator who
times the block flat needs only its own clock latency. The external delays assumed, of the
period, are: pixel inputs 4.5 ns, ``res_ready`` and the result outputs 3.5 ns, the register port
20 ns each way. Inputs are driven by a 4x buffer and outputs see 20 fF.

Scan
----

Ten chains, stitched by location: scan_in[0] to scan_in[7] and scan_out[0] to scan_out[7] on
``clk_core`` (about 1,028 flops each), scan_in[8] / scan_out[8] on ``clk_pix`` (254) and
scan_in[9] / scan_out[9] on ``clk_cfg`` (79). The tester holds ``test_mode`` at 1 through shift
and capture, which bypasses the reset synchronizers, and shifts all three clocks at 25 MHz.

Hand-off views
--------------

``make views`` writes the hand-off set into build/dre/views/. Every file is made from the final
database by make, so a changed layout gives new views without a hand step. The subfolders there
hold the work of each step and are not part of the hand-off.

================= ==============================================================================
File              Contents
================= ==============================================================================
dre.gds           the routed block with the kit's cell and SRAM layouts merged in
dre.lef           abstract: pins, obstructions cut to the L, and the L itself on the OVERLAP layer
dre.v             routed netlist without filler cells
dre.def           the routed block
dre_slow.spef     parasitics at the slow corner, 1.12 times the nominal capacitance
dre_fast.spef     parasitics at the fast corner, 0.88 times the nominal capacitance
dre_slow.lib      timing model at the slow corner (1.08 V, 125 C) on the slow parasitics
dre_fast.lib      timing model at the fast corner (1.32 V, -40 C, SRAMs at -55 C) on the fast ones
dre_func.sdc      functional constraints, stand-alone
dre_shift.sdc     scan shift constraints, stand-alone
================= ==============================================================================

Each corner is extracted in a session of its own from the final DEF with the platform's rules.
Its capacitance to ground and its coupling are then scaled by the corner's factor, and the
resistance is left as extracted, which is how the sign-off extraction makes its slow and fast
corners. The timing model of a corner is written from that corner's SPEF in a session that has
only that corner loaded, since with both loaded the fast model took the slow corner's
clock-to-output. The models are written from the functional constraints without their
``set_driving_cell`` line, so that the chip's own driver is not counted twice. The
place-and-route tool's abstract covers the bounding box, and scripts/lef_outline.py cuts its
obstructions to the L, so that the notch stays free for the chip's logic.

The two SDCs need no other file of this repository or of the sign-off tools. The timer reads the
final database with both corners' libraries and SPEFs, sources the block's constraint file of the
mode with the clock tree built, and writes what it then holds. Every port budget stands as a plain
number against a reference pin, the register of that clock nearest its mean arrival at both
corners (``u_ring.group_column[1]`` for ``clk_core`` on the layout of runs/handoff_views.rst).
Clocks are propagated, and case analysis, derates, drivers, loads and every exception are written
out. A header keeps the reason of each exception from the block's constraint file. The files are
meant for the block's netlist and SPEF, timed as sign-off times them with recovery, removal and
clock gating checks on.

``make views-check`` checks both kinds of view against the sign-off run of the same layout, whose
folder is given as ``VIEWS_RECORD`` (build/signoff/dre after ``make signoff``).

* ``views-check-sdc`` reads each SDC in a fresh timer session with only the hand-off netlist, one
  corner's SPEF and the kit's Liberty, at both corners. Any warning fails it. The worst setup and
  hold slacks must be within 2% of the sign-off run's figures of that mode and corner, and the
  constraints that the timer holds must match, statement by statement, those that the sign-off
  timer held from the block's own file. Each reference pin must be a register of its budget's
  clock, the header must give the reason of every exception, and no line may source a file. On
  commit 48afc03 the largest gap was 0.06% (func setup at the fast corner).
* ``views-check-lib`` loads each model as one instance, drives every input with ``sg13g2_buf_4``
  and loads every output with 20 fF, as the specification's limits give them. It compares setup
  and hold at the pixel, result and register inputs and the clock-to-output at their outputs with
  the block's own timing at that corner, within 30 ps. On commit 48afc03 the largest difference
  was 27 ps at the slow corner and 16 ps at the fast one, both on the register port.

Both checks have a self-test on bad inputs (``CHECK_OPTIONS=--selftest``), and
runs/handoff_views.rst has the figures of the last run.

Known limitations of the views:

* The SDCs carry one reference pin a clock for both corners, where sign-off picks one at each
  corner. Slack on a port path can differ from sign-off's by a few ps (2.3 ps on ``res_ready``
  at the fast corner).
* A model gives each clock port one lumped capacitance, so a driver on the port sees none of
  the port wire's resistance. With the 4x driver on ``clk_cfg`` (98 fF) the register port's setup
  and hold moved by up to 27 ps. With ideal clock ports the models agree with the block within
  7 ps.
* The models' setup and hold arcs already carry the block's 5% derate, and their
  clock-to-output arcs do not. Derate the model instance's cell delays by 5% as the chip's own
  cells are derated, and leave its checks underated.
* The models leave out path exceptions with ``-through`` or ``-to``, which makes them slightly
  tighter than the block's own timing. The crossings inside the block are timed there.
* The models cover the functional mode only. There is no typical corner in the views.
