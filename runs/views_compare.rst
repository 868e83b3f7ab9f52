Shift models and the compares with release 1.0
==============================================

ECO 1 changes the released layout, so the chip needs to know that the views of 1.1 still fit the
chip's own timing and routing of the block. Timing models of the scan shift mode and two
compares with the views of release 1.0 were added and run on the layout of release 1.0 (8ca5137). The
views were built with ``make views LAYOUT=dre NUM=4``, the checks were run with
``make views-check LAYOUT=dre NUM=4`` and their self-tests with ``CHECK_OPTIONS=--selftest``, all
with the scripts as they stand in commit da928f6. The ECO layout did not exist yet, so no compare
of 1.1 with 1.0 was run.

Shift models
------------

dre_shift_slow.lib and dre_shift_fast.lib are written as the functional models are, one session
a corner, from the corner's own SPEF and the shift constraints without ``set_driving_cell``.
The functional models and the abstract that the same script then wrote were byte for byte those
of the earlier build, so their consumers see no change. Each shift model holds 374 arcs, against
347 in a functional one. The extra arcs are the setup and hold of the ten scan inputs and of the
reset ports, which in shift drive their domain's resets straight through ``test_mode``.

``views-check-lib`` now takes the ports and periods of each mode from the specification's limits.
In shift these are every port with a budget and 40 ns on all three clocks, which gives 179 ports
(every port but the clocks, ``scan_en`` and ``test_mode``, which are held by case analysis). The
largest differences, model minus block, were:

================== ============================= =============================
Ports              Slow                          Fast
================== ============================= =============================
pix_*              +14.1 ps (pix_data[4] hold)   +6.7 ps (pix_data[4] hold)
res_*              +4.9 ps (res_data[41])        +2.3 ps (res_data[51])
reg_*              +23.4 ps (reg_wdata[1] hold)  +14.8 ps (reg_wdata[8] hold)
scan_*             +20.7 ps (scan_in[2] setup)   +13.2 ps (scan_out[9] late)
rst_cfg_n          -22.6 ps (setup)              -12.2 ps (setup)
rst_core_n         -108.1 ps (setup), waived     -180.6 ps (setup), waived
rst_pix_n          +1244.9 ps (hold), waived     +534.8 ps (hold), waived
================== ============================= =============================

The functional figures stayed as they were before this change, port by port (worst +23.4 ps on
``reg_wdata[1]`` hold at slow). The tolerance is 30 ps in both modes.

The first run failed on six figures of ``rst_core_n`` and ``rst_pix_n``. Each reset port also
reaches a synchronizer of another domain through its reset copy (``u_fifo.u_core_alive_sync`` and
``u_fifo.u_pixel_alive_sync``), and the shift constraints bound these crossings with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` to the synchronizer cells.
The model writer leaves out exceptions with ``-to``, as its log says. The block was timed again
with those exceptions removed (all 12 of them in shift have ``-to``), and the model then agreed
with it within 10 ps::

    shift slow   rst_core_n     setup     -0.1081 ns with them,  -0.0097 ns without
    shift slow   rst_pix_n      setup     -0.1457 ns with them,  -0.0090 ns without
    shift slow   rst_pix_n      hold      +1.2449 ns with them,  -0.0029 ns without
    shift fast   rst_core_n     setup     -0.1806 ns with them,  -0.0040 ns without
    shift fast   rst_pix_n      setup     -0.0754 ns with them,  -0.0058 ns without
    shift fast   rst_pix_n      hold      +0.5348 ns with them,  -0.0000 ns without

The model tables are therefore right, and the gap is the crossing bounds, which a Liberty model
cannot carry. The check now times every block a second time without those exceptions. A figure of
a reset port in shift that fails against the block but agrees without them is listed as waived,
and the check fails on any other difference. The last run ended with
``VIEWS LIB PASS, with 6 groups waived as listed above``. The hold requirement of 1.12 ns that
the slow shift model puts on ``rst_pix_n`` is pessimistic for the chip, and the integration notes
say so.

Compares with release 1.0
-------------------------

``make views-compare-pins`` compares direction, use and port shapes of every pin of the abstract
with REFERENCE_VIEWS (build/dre/views). ``make views-compare-models`` compares every arc of the
four models, table by table on the points of both grids, within 10 ps, and the pin capacitances
within 2 fF. With ``LAYOUT=dre`` both compare release 1.0 with itself and print a line that says
so. On that run:

======================== ======================================================================
Compare                  Result on release 1.0 against itself
======================== ======================================================================
views-compare-pins       186 pins, 295 port shapes, no difference, ``LEF PINS PASS``
views-compare-models     1,442 arcs (347, 347, 374, 374), 4,594 tables, 2,208 capacitances,
                         largest difference 0.00 ps and 0.000 fF, ``MODELS PASS``
======================== ======================================================================

The self-tests failed on every bad copy, as they must::

    one pin moved by one track: fails
      pix_data[7]: port shapes differ (1 ports, reference 1): has Metal2 RECT 2068.7 0 2068.9 0.72; reference has Metal2 RECT 2068.22 0 2068.42 0.72
    one pin with its direction reversed: fails
    one pin left out: fails
    a port with a statement the compare does not read: fails
    abstract missing: fails

    dre_slow.lib pix_data[7] setup_rising shifted by 11 ps: fails
      pix_data[7] setup_rising from clk_pix fall_constraint moves +11.00 ps
    dre_slow.lib pix_data[7] setup_rising shifted by 9 ps: passes
    dre_slow.lib pix_data[7] setup_rising left out: fails
    dre_slow.lib pix_data[7] setup_rising with a table group the compare does not read: fails
    dre_slow.lib pix_data[7] capacitance raised by 3 fF: fails
    dre_shift_fast.lib missing: fails

The self-test of ``views-check-lib`` compares each corner's block with the other corner's model.
It failed in both modes at both corners (124 failing groups).

Not checked
-----------

``views-check-sdc`` failed in this run, because this build holds no sign-off record of the
release layout (build/signoff/dre/report.json). It was not changed here. The compares of the ECO
layout with release 1.0 were not run, since that layout does not exist yet. On 1.0 against itself
they show only that they read every file, and the figures above say nothing about ECO 1. The pin
compare does not look at the antenna figures, the obstructions or the macro size. The model
compare does not look at ``max_transition`` or ``max_capacitance``. The 2 fF capacitance tolerance
comes from the slope of the specification's driver and was not tried on the ECO's diodes.
