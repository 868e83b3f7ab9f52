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
scan_*, test_mode    west         Metal3     y = 30 to 101 um
VDD, VSS             top          TopMetal1  north-south straps, 6 um wide, 50.4 um pitch
                                             per net, over the whole L
==================== ============ ========== ================================================

Pins on the notch edge stand one Metal3 spacing (0.21 um) inside the edge, so that a wire of the
chip meets them without a spacing fault at the corner. No signal pin uses TopMetal1 or TopMetal2.
Every signal pin is 0.2 um wide and 0.72 um deep, measured across and into the edge, and lies on a
routing track of the block's grid (Metal2 every 0.48 um in x, Metal3 every 0.42 um in y).

Pin access
----------

``make pin-reach`` checks that the chip can reach every signal pin from outside the L.
It places the abstract (build/dre/views/dre.lef) fixed at (50.4, 50.4) um in a top of
2,920.8 x 2,110.8 um and gives the top one port per signal pin, on the pin's layer and facing it:

* south and west pins get a port on the top's die edge, 50.4 um away,
* notch pins get a port 20 um into the notch, which lies outside the L.

The router then routes the 184 nets (global route, then detailed route, Metal2 to Metal5, no
supply nets). The check passes only if the router's violation report is empty and the routed DEF
joins every block pin to its own port by metal (scripts/pin_reach_check.py). The router may add
an antenna diode to a top net, which the check allows and counts.

The abstract writer grows shapes until they merge and takes the notch for metal, so it closed the
0.21 um gap between each notch pin and the notch edge. With that abstract 67 of the 68 notch pins
could not be reached without a short. scripts/lef_outline.py now reopens a lane for every signal
pin: the pin and the strip from it to the edge it faces, widened by 0.21 um on both sides, are cut
out of the obstructions on the pin's layer. It first checks in the routed DEF that no metal of
another net and no placement row lies in a lane. A chip wire to a notch pin therefore crosses the
last 0.21 um of the L on Metal3, on the pin's track. On the layout of commit 7d225a4 the pin-reach
route had no violations and every one of the 184 pins was joined (runs/pin_reach.rst).
``make pin-reach-selftest`` shows that the check fails on a pin under an obstruction, a net
without wires and a port moved off its wire.

Several inputs use nearly all of their antenna allowance inside the block. The abstract gives
pix_data[7] a cumulative area ratio of 195.7 on Metal2, against the kit's 200, and other inputs
of the pixel and register ports come close. In the pin-reach route the router lifted ten of the
50 um top wires to a higher layer for a stretch and put an antenna diode on pix_data[7]. The
chip's router should be expected to do the same on these pins.

The table below is generated from the routed DEF by scripts/pin_table.py (``make pin-table``,
and ``make pin-table-check`` compares it with the layout). Coordinates are pin centres in the
block's frame. Where a bus stands in a row, one line gives its first and last pin and the step.

.. include:: pins.rst

Keep-out around the notch
-------------------------

The notch is the chip's. The block has no cell within 5 um of the notch edges and no wire
outside the L, and its abstract obstructs Metal1 to TopMetal1 over the whole L, apart from the
lanes that lead to the notch pins. The chip keeps its own cells at least 5 um from the L's edges,
so that 10 um separates the cells of the two, and routes over the block only on TopMetal2. Wires to
the notch pins enter on Metal3 along the pin's track (see Pin access).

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
and 1.0% in the chip (from the pads to the crossings). At the workload's activity (68.0 mW) the
block's own static drop was 0.105% (1.26 mV) on its worst net in the release run of commit
8ca5137.

Clocks
------

============ ========== ============= ====================================================
Clock        Period     Shift period  Pin
============ ========== ============= ====================================================
clk_core     8.695 ns   40 ns         notch edge, at the inner corner
clk_pix      10.0 ns    40 ns         south edge, pixel gap
clk_cfg      50.0 ns    40 ns         west edge, register pins
============ ========== ============= ====================================================

The three clocks are asynchronous, and every crossing is inside the block. Each clock has its own
tree in the block. The schedule that clocks the eight SRAM macros ahead of the flops is in the
skew schedule document.

The port budgets of the block count from the mean arrival of each clock at the block's own
registers, so the chip sees the block's ports as if they sat on registers clocked that much after
the block's clock pin. To line the block's port registers up with its own, the chip brings each
clock to the block's pin earlier than to its own registers by the block's mean insertion delay.
On the sign-off extraction of the release run of commit 8ca5137 these are:

============ ============ ============ ===========================================
Clock        Slow         Fast         Where it is measured
============ ============ ============ ===========================================
clk_core     2.218 ns     0.949 ns     mean over the 8,228 flops, from the pin
clk_pix      0.497 ns     0.214 ns     mean over the 254 flops
clk_cfg      0.564 ns     0.237 ns     mean over the 79 flops
============ ============ ============ ===========================================

The figures are the sign-off command's mean clock arrivals in that run. The
timing models carry the same latencies in their arcs, so a chip that times the block through its
Liberty model gets them without this table.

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

Resets and bring-up
-------------------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Its
minimum low time is 250 ns, and all three clocks must run while any reset is low. At power-up the
chip holds all three resets low together for at least 250 ns and may release them in any order. A
reset of one domain alone is allowed at any time, with the effects that the interface document
lists: ``rst_core_n`` clears the register file, both settings copies, the banks, the lane and the
result port, ``rst_pix_n`` aborts the frame being captured, and ``rst_cfg_n`` clears only the
register port's handshake. A register transfer started during ``rst_core_n`` waits until the reset
has ended. After ``rst_core_n`` the settings must be written and applied again.

Register programming
--------------------

Settings take effect only through APPLY, so that a frame never loads half of a new set:

#. After the resets, read ID (0x00, 0x44524531) and WINDOWS (0x09).
#. Write the settings: RADIUS, GRAD_SHIFT, MATRIX0, MATRIX1, WIN_ENABLE0 and WIN_ENABLE1, and
   WIN_ORIGIN k for each enabled window.
#. Write 1 to APPLY (0x02).
#. Write 1 to CTRL.ENABLE (0x01). Capture starts at the next ``pix_sof``.
#. Before the next set of settings, poll APPLY until it reads 0. APPLY_FRAME then gives the number
   of the first frame that uses the set. A settings write while APPLY is pending is ignored and
   sets STATUS.LOCKED_WRITE.
#. Read STATUS for FIFO_OVERFLOW, LINE_ERROR and LOCKED_WRITE, and clear them by writing 1.

Records leave in capture order, one for each enabled window of each fitted frame, and the reader
may hold ``res_ready`` low as long as it likes. Frames that then find no free bank are skipped
and counted in FRAME_SKIP.

Scan
----

Ten chains are stitched by location after the first placement, each from scan_in[n] to
scan_out[n]. Chains 0 to 7 run on ``clk_core`` with about 1,028 flops each, chain 8 on ``clk_pix``
(254) and chain 9 on ``clk_cfg`` (79). No chain mixes clocks, so the chains need no lockup latch,
and all three clocks shift at 25 MHz. The tester holds these pins:

=============== ======= =========
Pin             Shift   Capture
=============== ======= =========
``scan_en``     1       0
``test_mode``   1       1
``rst_core_n``  1       1
``rst_pix_n``   1       1
``rst_cfg_n``   1       1
=============== ======= =========

With ``test_mode`` at 1 each reset port drives the asynchronous resets of its domain directly,
past the synchronizers, so a reset taken low in shift clears the chains. The clock gates take
``scan_en`` as their test enable, so every gated branch shifts. The scan shift simulation
(``make scan-shift``) drives the shift values from the chain list below. The capture values are
not simulated.

Scan chain list
~~~~~~~~~~~~~~~

``make views`` writes the chain list ``dre_scan_chains.txt`` beside the netlist, and
``make scan-list`` writes it alone. flow/scan_list.tcl generates it from the final database. It
follows each chain from scan_in through the SCD pins, through every buffer, delay cell and
inverter that repair put on them and through any latch, to scan_out. It writes no list and fails
when a chain breaks, forks or loops, when a scan flop is on no chain, when a flop's clock or edge
differs from its chain's, when an SCE pin is not driven from ``scan_en``, and when a chain's length
differs from the stitch report of the first placement. ``make scan-list-selftest`` runs it on a
database with one SCD pin cut, one with a loop, one with a fork and on a stitch report with one
length wrong, each of which must fail, and on a database with a lockup latch inserted, which it
must list.

The list is plain text, one record a line, with fields separated by blanks. Lines that begin with
``#`` are comments.

=============== ===================================================================================
Record          Fields
=============== ===================================================================================
``format``      ``dre_scan_chains`` and the format version, 1
``design``      ``dre``
``shift_clock`` clock port, shift period in ns (from the shift constraints)
``hold``        pin, value in shift, value in capture
``chain``       index, scan-in port, scan-out port, clock port, active edge (``rising`` or
                ``falling``), length in flops, lockup latches, inverted at scan-out
``cell``        chain, position, kind (``flop`` or ``lockup``), inverted, cell, instance
``end``         total flops, the word ``flops``, total lockup latches, the word ``lockups``
=============== ===================================================================================

Positions count from scan-in, so position 1 is the cell whose scan input scan_in reaches. A lockup
latch has a position but takes no shift cycle, and a chain's length counts its flops only.
Instance names are those of dre.v, written without the backslash and the closing blank of an
escaped identifier: ``\u_sobel.bottom_sum[9]$_DFF_P_`` of the netlist is listed as
``u_sobel.bottom_sum[9]$_DFF_P_``. The ``inverted`` field is 1 where the path from scan_in to the
cell's scan input, or to scan_out on a chain record, passes an odd number of inverters, so that the
flop holds, or scan_out shows, the complement of the bit shifted in. The current list has no
inverted cell or chain.

Call the bit on scan_in before rising edge k b(k). After n edges the flop at position p holds
b(n - p + 1), and scan_out shows the flop at the last position. On chain 9 (79 flops) the first bit
shifted in therefore reaches position 79 after 79 edges, so a pattern is loaded with the bit for
position 79 first and the bit for position 1 last.

In the build of the flow at commit 7d225a4 the list holds 8,561 flops and no lockup latch, with
1,029 flops on chains 0, 2, 4 and 6, 1,028 on chains 1, 3, 5 and 7, 254 on chain 8 and 79 on
chain 9 (runs/scan_chain_list.rst).

Hand-off views
--------------

``make views`` writes the hand-off set of release 1.5, ECO 1 as revised, into build/dre_eco1/views/, and
``make views LAYOUT=dre`` that of release 1.0 into build/dre/views/. Every file is made from the
final database by make, so a changed layout gives new views without a hand step. The subfolders there
hold the work of each step and are not part of the hand-off.

==================== ===========================================================================
File                 Contents
==================== ===========================================================================
dre.gds              the routed block with the kit's cell and SRAM layouts merged in
dre.lef              abstract: pins, obstructions cut to the L and clear of the pins' lanes, and
                     the L itself on the OVERLAP layer
dre.v                routed netlist with the decap cells and without the plain fillers
dre.def              the routed block
dre_slow.spef        parasitics at the slow corner, 1.12 times the nominal capacitance
dre_fast.spef        parasitics at the fast corner, 0.88 times the nominal capacitance
dre_slow.lib         timing model at the slow corner (1.08 V, 125 C) on the slow parasitics
dre_fast.lib         timing model at the fast corner (1.32 V, -40 C, SRAMs at -55 C) on the fast
                     ones
dre_shift_slow.lib   scan shift timing model at the slow corner (library dre_shift_slow)
dre_shift_fast.lib   scan shift timing model at the fast corner (library dre_shift_fast)
dre_func.sdc         functional constraints, stand-alone
dre_shift.sdc        scan shift constraints, stand-alone
dre_scan_chains.txt  scan chain list, traced from the final database (see Scan chain list)
dre_spares.txt       ECO 1: every spare and tie cell with its cluster, cell and place
dre_pin_diodes.txt   ECO 1: every input's antenna diode, its place, its distance from the pin and the
                     kind of branch that joins it
==================== ===========================================================================

Each corner is extracted in a session of its own from the final DEF with the platform's rules.
Its capacitance to ground and its coupling are then scaled by the corner's factor, and the
resistance is left as extracted, which is how the sign-off extraction makes its slow and fast
corners. The timing model of a corner is written from that corner's SPEF in a session that has
only that corner loaded, since with both loaded the fast model took the slow corner's
clock-to-output. Each mode gets its own session as well. The functional models are written from
the functional constraints and the shift models from the shift constraints, both without their
``set_driving_cell`` line, so that the chip's own driver is not counted twice. The functional
files keep their release 1.0 names, and the shift files carry the mode in the file and library
name. The
place-and-route tool's abstract covers the bounding box, and scripts/lef_outline.py cuts its
obstructions to the L, so that the notch stays free for the chip's logic, and reopens each
signal pin's lane to the edge (see Pin access).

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
  the block's own timing at that corner, within 30 ps. It does so for the functional models on
  the pixel, result and register ports, and for the shift models on every port with a shift
  budget (the scan and reset ports too). The ports and periods of each mode come from the
  specification's limits. On commit 48afc03 the largest functional difference was 27 ps at the
  slow corner and 16 ps at the fast one, both on the register port. The run of the shift models
  is in runs/views_compare.rst.
* ``views-compare-pins`` holds every pin of dre.lef to the abstract of release 1.0
  (``REFERENCE_VIEWS``, build/dre/views by default). Direction, use and every port shape
  (layer and rectangle) must be equal, and a pin on one side only fails. The antenna figures are
  not compared, since an antenna diode at an input changes them.
* ``views-compare-models`` compares every timing arc of the four models with those of
  release 1.0 and fails where any delay, transition or constraint table moves by more than
  10 ps, so that the chip's timing of the block stays valid. Tables are compared on the points of
  both grids. Pin capacitances may move by 2 fF, which shifts the specification's driver
  (``sg13g2_buf_4``, about 1.3 ps per fF at the slow corner) by under 3 ps. An arc or pin on one
  side only, a missing model or a group the compare does not read fails.

Both compares are own checks of ``dre_eco1``. With ``LAYOUT=dre`` they stop with an error
before any view is built, because release 1.0 is the reference and a compare of it with itself
cannot fail.

Every check has a self-test on bad inputs (``CHECK_OPTIONS=--selftest``).
runs/handoff_views.rst and runs/views_compare.rst have the figures of the last runs.

Antenna protection of the inputs
--------------------------------

From release 1.1 every signal input, clocks, resets and test pins included, has an
sg13g2_antennanp, joined to the pin no higher than any gate behind it (``make pin-diodes`` holds
this on the routed DEF). From release 1.5 each diode sits under its input's own wire, anywhere
along it, and is joined by a via or a short stack of vias drawn onto that wire (Metal2, Metal3 or
Metal4), or, where no free site lies under the wire, by a jog of at most 10 um: 61 of the 76 take
a via or a stack, 15 a jog. The input's wire of release 1.0 is kept as it was, so its pin
capacitance grows by the diode's 1.08 fF (rise) or 1.16 fF (fall) and a branch of at most 0.54 fF
(``res_ready``). The abstract gives each input pin the
diode's 2.0154 um2 as ANTENNADIFFAREA on the layer where it joins, with the gate and metal areas
seen from the pin. With the kit's cumulative rule this allows about 36,000 um of minimum-width
Metal2 or Metal3 on each input before the chip needs a diode of its own, and the pin-reach route
with 1,000 um top wires needed no antenna repair (runs/pin_reach.rst, runs/eco1.rst). The chip's
antenna check should read the abstract's antenna data rather than assume none.

Spare cells and metal-only changes
----------------------------------

Release 1.5 holds 1,269 spare cells in 92 clusters over the L's standard-cell area, sized by the
logic around them, so that every flop is within 250 um (Manhattan) of a cluster (1.1 held 1,242
in 89). A kit of nine
spares is two sg13g2_inv_2 and one each of sg13g2_nand2_1, nor2_1, and2_1, or2_1, xor2_1, mux2_1
and sdfrbpq_1. Every input of a spare, the flop's CLK, D, SCD, SCE and RESET_B among them, is tied
low through an sg13g2_tielo of its kit (net ``spare_cN_kM_lowK``), and every output is open. From
release 1.5 a kit is three groups, each abutting its own tie cell in one stretch of sites: the two
inverters, NAND2, NOR2 and AND2 on ``low0``, OR2, XOR2 and MUX2 on ``low1``, the flop on ``low2``. The
spare flop therefore draws no clock power and holds 0. The cells are named
``spare_cN_kM_KIND``, and dre_spares.txt lists them with their places. Keep them dont_touch in any
flow that reads the netlist.

A logic change after tape-out takes the spares nearest its logic and is made in the metal and via
layers only, Metal1 to Metal5 and Via1 to Via4 of the block. The base layers and TopMetal1 stay as
they are. To use a spare:

* cut its input from the tie net and connect it to the new signal, and connect its output to the
  new load,
* for a spare flop, connect CLK to a leaf net of its clock domain next to it, after the tree, and
  RESET_B to the domain's synchronized reset (``u_rst_core.held`` and the like), as the other flops
  of the domain do,
* put a spare flop into scan by cutting SCD and SCE from the tie net and joining SCE to
  ``scan_en`` and SCD between two neighbouring flops of one chain, then correct the scan chain
  list; a flop left off the chains must keep SCE and CLK tied, or the scan checks count it as
  missing from its chain,
* run the block's sign-off again on the changed layout, with a [frozen] table that keeps
  base_layers, and hand off new views.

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
* In the shift models this matters at the reset ports. Each reset port also launches its
  domain's reset copy into a synchronizer of another domain, and the shift constraints bound that
  crossing with ``set_max_delay`` and ``set_false_path -hold`` to the synchronizer cells, which
  the models leave out. The model then asks up to 181 ps less setup on ``rst_core_n`` and
  ``rst_pix_n`` than the block, and 1.12 ns of hold on ``rst_pix_n`` at the slow corner where the
  block needs none (runs/views_compare.rst). After the 16 ns budget the setup figures still leave
  about 20 ns of the 40 ns shift period. A chip that times shift through the model will however
  see a hold requirement on ``rst_pix_n`` that the block does not have. ``views-check-lib`` lists
  these figures as waived.
* There is no typical corner in the views.

Derivative dre32
----------------

``dre32`` is the engine at 32 windows as a block of its own (specification, Derivative dre32). Its
ports, clocks, modes, registers, pin sides and pin order are those of ``dre``, and so is all of the
above unless this section says otherwise.

Release 1.2 is ``dre32`` as the release run of commit 18b69ee signed it off: setup +1.617 ns at
slow and hold +0.104 ns at fast in both modes, shift setup +16.35 ns, a static drop of 0.052%,
76.2 mW on the workload at the typical corner, and DRC, LVS, antennas and routing clean
(runs/release_1_2.rst). Its worst paths and their budgets are in runs/worst_paths.rst. A faster
``clk_core`` would first be limited at about 7.08 ns by the frame's window select, with three
paths of the lane within 60 ps of it. Its top module is ``dre32``, and the engine's cell names
carry the prefix ``u_dre.``.

Its outline is the polygon (0,0), (0,2200), (1295,2200), (1295,980), (2820,980), (2820,0) in um: a
bounding box of 2,820 x 2,200 um (6.204 mm2) with a notch of 1,525 x 1,220 um (30.0%), 4.344 mm2 in
all. The core and keep-outs stand as for ``dre``. The pins lie on the same edges in the same order.
The notch pins sit on its inner edge at x = 1,295 um, ``clk_core`` and ``rst_core_n`` at y = 986
and 990 um, the results from y = 1,730 to 2,003 um, and the register pins reach up to y = 600 um,
under the patch store. doc/pins_dre32.rst lists every pin (``make pin-table LEVEL=dre32``).

The supply is as for ``dre``, on TopMetal1 straps over the whole L. The IR check is fed at the 805
crossings of the assumed TopMetal2 grid with those straps (signoff/dre32_power.toml).

Pin diodes and spares are part of dre32's own flow from its first layout, by the rules of release
1.1 (Antenna protection of the inputs, Spare cells and metal-only changes). Every one of the 76
signal inputs has its sg13g2_antennanp within 14 um of its pin, and 1,377 spares and 459 tie cells
stand in 99 clusters, 1.79% of the final layout's standard cells, every flop within 221 um of a
cluster (``make spares-check LEVEL=dre32`` in the release run of 1.2). They are fixed in place and
dont_touch.

``make views LEVEL=dre32`` writes the same set of views as for release 1.1 into build/dre32/views/,
named after the top: dre32.gds, dre32.lef, dre32.v, dre32.def, dre32_slow.spef, dre32_fast.spef,
dre32_slow.lib, dre32_fast.lib, dre32_shift_slow.lib, dre32_shift_fast.lib, dre32_func.sdc,
dre32_shift.sdc, dre32_scan_chains.txt, dre32_spares.txt and dre32_pin_diodes.txt. The view checks
are ``views-check-sdc`` and ``views-check-lib``, which ``make views-check LEVEL=dre32`` runs. The
compares with release 1.0 do not apply, since the outline differs. Both checks passed on the views
of release 1.2 (runs/release_1_2.rst).

The clock latencies to allow for are the sign-off command's mean clock arrivals in the release run
of 1.2 on commit 18b69ee, equal to those of the whole run of 81822a9:

============ ============ ============ ===========================================
Clock        Slow         Fast         Where it is measured
============ ============ ============ ===========================================
clk_core     2.110 ns     0.908 ns     mean over the 10,016 flops, from the pin
clk_pix      0.527 ns     0.227 ns     mean over the 254 flops
clk_cfg      0.622 ns     0.283 ns     mean over the 79 flops
============ ============ ============ ===========================================

The skew schedule's dre32 section gives the SRAM branches' latencies.

What changes at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is ``dre32`` with 1,176 clock gates inferred by synthesis on the enables of the RTL
(specification, Power recovery of dre32). For the chip:

* Outline, pins, pin order and supply are those of 1.2. The 1.3 abstract's pins were compared
  with those of 1.2's abstract, rebuilt from commit 18b69ee (``scripts/compare_lef_pins.py
  --macro dre32``): all 186 pins and 295 port shapes are equal. The antenna figures of 182 pins
  moved, since the wires inside changed; the chip's router reads them from the new abstract.
* The netlist is new: 55,795 cells against 66,429, and the gate cells are the kit's
  ``sg13g2_slgcp_1``, whose test enable is on ``scan_en`` like the five unit gates'. Scan keeps
  its ten chains, counts and clock domains (1,210 or 1,211 flops on each ``clk_core`` chain, 254
  and 79), so a chip's test program for 1.2 shifts 1.3 unchanged. Its patterns must be made
  again from the new netlist.
* The timing models and parasitics are new (``make views LEVEL=dre32``). Take the 1.3 models
  with the 1.3 netlist; the port budgets are those of 1.2.
* Power on the workload at the typical corner falls from 76.24 mW to 59.98 mW (an estimate, see
  runs/power.rst). The clock pins' latencies move a little; the mean arrivals below are those of
  1.3.

============ ============ ============ ===========================================
Clock        Slow         Fast         Where it is measured
============ ============ ============ ===========================================
clk_core     2.202 ns     0.941 ns     mean over the 9,683 flops, from the pin (own
                                       clock report on sign-off's extraction)
============ ============ ============ ===========================================

Speed grade dre32_150
---------------------

``dre32_150`` is release 1.3 of ``dre32`` with ``clk_core`` at 150 MHz (specification, Speed grade
dre32_150). Its top module is ``dre32_150``, its engine again ``u_dre``. For the chip:

* Outline, pins, pin order, supply straps, pin diodes and keep-outs are those of ``dre32``. The
  pin table check holds the final layout to doc/pins_dre32.rst, and ``make views-compare-grade
  LEVEL=dre32_150`` holds its abstract's 186 pins and 295 port shapes to those of ``dre32``'s
  abstract. Only the antenna figures of the pins differ, since the wires inside differ.
* The chip's ``clk_core`` constraint changes: 6.666 ns with 0.20 ns of setup uncertainty and
  0.05 ns of hold. Every bound of one core period in the block's constraints (the reset ports and
  the crossings of the FIFO and the register bridge) is 6.666 ns too. ``clk_pix``, ``clk_cfg``,
  scan shift at 25 MHz and every port budget are those of ``dre32``.
* The netlist, timing models and parasitics are its own (``make views LEVEL=dre32_150``, named
  after the top: dre32_150.lef, dre32_150_slow.lib and so on). Take them together; a model of
  ``dre32`` must not stand in for this grade. Scan keeps the ten chains, counts and clock domains of
  ``dre32``, so the test program shifts it unchanged, but its patterns must be made from its own
  netlist.
* Power on the workload at the typical corner is 69.09 mW (an estimate, runs/power.rst), against
  59.98 mW for 1.3, so the chip's core supply must allow for about 9 mW more.

The whole sign-off run of its layout (commit 335dd5f, runs/dre32_150_signoff.rst) gave setup
+0.085 ns at slow and hold +0.054 ns at fast in both modes, shift setup +16.85 ns, a static drop of
0.051%, and DRC, LVS, antennas and routing clean. It ended SIGNOFF OPEN: the testbench's check that its FIFO
reset sweep met every core cycle failed at this period with the bench's seed, and the coverage and
mutant runs stopped behind it. Release 1.4.1 changes only the testbench's sweep and its clock
period, and the same layout, byte for byte, is signed off from it (runs/release_1_4_1.rst). Its worst paths, with what would limit a
faster grade, are in runs/worst_paths.rst. The mean clock arrivals to allow for:

============ ============ ============ ===========================================
Clock        Slow         Fast         Where it is measured
============ ============ ============ ===========================================
clk_core     2.137 ns     0.908 ns     mean over the 9,683 flops, from the pin (own
                                       clock report on sign-off's extraction)
============ ============ ============ ===========================================

Releases
--------

Each release is a layout that ``make`` rebuilds from the commit named here, and the views of each
are written by ``make views`` with the setting in the table. The layout of 1.0 has not changed
since it was released: every later commit rebuilds its final DEF byte for byte. 1.1's layout was
rebuilt so up to 1.4.1 and is replaced in build/dre_eco1 by 1.5's; 1.1 stays buildable from its
commits. Since 1.3 the GDS carries no build dates, so
that a rebuild gives the same bytes; 1.0's and 1.1's GDS equal the builds of 1.2 in every record but
their dated headers (runs/release_1_3.rst).

======== ============== ================ ================================ ===============================
Release  Top            Build folder     Views                            Release runs
======== ============== ================ ================================ ===============================
1.0      ``dre``        build/dre        ``make views LAYOUT=dre``        8ca5137, and again on 18b69ee
1.1      ``dre``        build/dre_eco1   ``make views``                   843278f, and again on 18b69ee
1.2      ``dre32``      build/dre32      ``make views LEVEL=dre32``       18b69ee (build from that commit)
1.3      ``dre32``      build/dre32      ``make views LEVEL=dre32``       d158d59, and again on fa47062
1.4      ``dre32_150``  build/dre32_150  ``make views LEVEL=dre32_150``   fa47062, not signed off
1.4.1    ``dre32_150``  build/dre32_150  ``make views LEVEL=dre32_150``   06a2fa8
1.5      ``dre``        build/dre_eco1   ``make views``                   bef7b25
======== ============== ================ ================================ ===============================

Release 1.0 is the engine at 17 windows. Its release run froze the outline in the locked limits
and brought the ECO stage on the routed database, decap cells in the rows, the hand-over latency
specified and checked, the reset tests from random start states and across the FIFO's crossing,
and the hand-off views of this page (runs/release_1_0.rst).

Release 1.1 is ECO 1 on 1.0's final database. It adds an antenna diode beside each of the 76 signal
inputs and 1,242 spare cells in 89 clusters, with no cell of 1.0 moved, resized or removed. Its
models move against 1.0's by up to 157 ps on some output arcs, so a chip that takes 1.1 times the
block with the 1.1 models (runs/eco1.rst).

Release 1.5 is ECO 1 again on the same database, routed as a change of its own connections alone,
and it replaces 1.1. Every wire and via of 1.0 stays as it was (``make eco1-wires``), each input
gains only its diode's branch, and the spares' tie nets are short and on Metal1 to Metal3, away
from the port buffers' nets that 1.1's rerouted inputs and long tie nets ran beside
(runs/eco1_diagnosis.rst). Every arc of its four models is within 10 ps of 1.0's (the largest
+9.13 ps, ``res_data[48]``'s clock to output at slow) and every pin capacitance within 2 fF (the
largest +1.70 fF, ``res_ready``), and its abstract's pins equal 1.0's. A chip closed with 1.0's
models therefore keeps that timing with 1.5's: it takes 1.5's GDS, netlist, abstract, SPEF and
spare and diode lists, and may keep 1.0's timing models or take 1.5's, which differ from them
only within those tolerances. The stand-alone constraints are 1.0's byte for byte. The antenna figures of the abstract's input pins
are 1.5's own, since each diode now joins its input elsewhere along the wire.

Release 1.2 is ``dre32``, the engine at 32 windows in an outline of its own (Derivative dre32
below), with the pin diodes and spares of 1.1 designed into its flow. It was signed off from a
clean checkout of commit 18b69ee by ``make signoff`` with the release bars
(runs/release_1_2.rst).

Release 1.3 is ``dre32`` with inferred clock gates, in the same outline and with the same pins
(What changes at release 1.3, above). It was signed off from a clean checkout of commit d158d59
by ``make signoff`` with the release bars (runs/release_1_3.rst).

Release 1.4 adds the speed grade ``dre32_150`` (Speed grade dre32_150, above), built beside the
other levels, whose layouts it leaves byte for byte as they were. Its release run left it open on
the one testbench item, so it is not signed off (runs/release_1_4.rst).

Release 1.4.1 signs off the layout of 1.4's ``dre32_150``, byte for byte the same, with a testbench
whose FIFO reset sweep meets every core cycle at any clock ratio and whose ``clk_core`` runs the
design file's period exactly. The RTL, constraints, flow and all four layouts are 1.4's, so the
views, models and patterns of 1.4 stand (runs/release_1_4_1.rst).

Known limitations
-----------------

* Static drop was analysed with the chip's TopMetal2 grid assumed above. Dynamic drop was not
  analysed, so the decap cells in the rows are not credited anywhere.
* The sign-off DRC of the block leaves out the density rules, which belong to the chip's fill,
  and the inside of the kit's SRAM macros, which are black boxes.
* Several pixel and register inputs use nearly all of their antenna allowance inside the block
  (see Pin access). The chip's router has to break or diode long wires to them.
* Power (68.0 mW for ``dre`` and 60.0 mW for ``dre32`` 1.3, 76.2 mW for 1.2, runs/power.rst)
  comes from the workload's activity at the typical corner and leaves out glitches.
* The place-and-route tool's timer reads hold up to about 26 ps more hopeful than the sign-off
  timer on scan data inputs, which is why the ECO stage repairs hold with a margin of 0.11 ns
  (runs/eco_hold.rst). The chip should time the block with its own sign-off timer.
