Release 1.3
===========

Release 1.3 is ``dre32`` with clock gates inferred by synthesis, in release 1.2's outline and
pins (runs/dre32_power_recovery.rst), on commit d158d59. That commit was built and signed off at
all three levels from a clean clone, with build/ empty, an empty HOME and the locked limits beside
it, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12"

The run took 90 minutes (5,407 s) and ended with exit status 2. Each level was synthesized, laid
out to GDS (ECO 1 on 1.0's final database for ``dre_eco1``), signed off with the release bars, and
then held to the own checks. The sign-off command passed at every level. The one own check that
failed is the model compare of 1.1, which signoff/pending lists, and it alone set the exit status.

A clean clone of the same commit ran ``.ci/run`` beside it with an empty HOME and passed its 29
steps in 21.7 minutes (1,301 s) on 4 cores, over the aim of 20 minutes by the share of the machine
that the release run took. A clean clone of a38f59c, run beside the whole sign-off run of dre32,
had passed the same 29 steps in 1,536 s on 3 cores.

Verdicts
--------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    dre: sign-off command exit 0, own checks exit 0

    SIGNOFF PASS dre_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own checks failed: views-compare-models
    dre_eco1: sign-off command exit 0, own checks exit 2

    SIGNOFF PASS dre32: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long gating-checks
    dre32: sign-off command exit 0, own checks exit 0

    sign-off of dre exit 0, of dre_eco1 exit 2, of dre32 exit 0

Every record check compared the run's main figures with runs/signoff.csv and found them within
2% (``record  19 of 19 items passed`` at ``dre`` and ``dre_eco1`` and at ``dre32``, against the record of its whole run).

dre and dre_eco1 against release 1.2
------------------------------------

Their RTL, constraints and flow are those of release 1.2; only the GDS writer changed, which now
writes no build dates. The final DEFs of this run are byte for byte those of a build of 18b69ee
made from a clean clone on the same day, and the GDS are equal to that build's in every record but
the dates in their library and structure headers (``python3 scripts/gds_compare.py``):

======================== ================================================================ ===========================
File                     SHA-256 of this run                                              Against the build of 18b69ee
======================== ================================================================ ===========================
build/dre/final/dre.def  4c40cb064b816a36616e8b421714d72197ce878f5b332f343f6ac00baf0d9097  same SHA-256
build/dre_eco1/final/    cfce8af97b7af928f35b803bd751dfe438386758223e2f858d6e8e0a7948564a  same SHA-256
dre.def
build/dre/final/dre.gds  37d178a71fc2df157be3db7477da6b68549eb90202c33b9aaa7c013e0d5bce87  9c1b5fc5...; equal without
                                                                                           the dates of 356 headers
build/dre_eco1/final/    c0dc813254fcc5d0a17ef8e1e82287823fa16317400b05715a768279b0210904  451d99fa...; equal without
dre.gds                                                                                    the dates of 357 headers
======================== ================================================================ ===========================

The SHA-256 of 1.2's GDS with the dates set to zero is the SHA-256 of this run's GDS, since this
run's headers carry zero dates. Their sign-off figures are those of 1.2's release run: setup
+1.861 and +1.859 ns, hold +0.129 and +0.130 ns, power 67.98 and 67.99 mW; the twelve bench runs
took 21.2 and 29.7 s.

dre32 against release 1.2
-------------------------

The release run's figures of dre32 against those of release 1.2's release run
(runs/release_1_2.rst) and of 1.3's whole run on the same layout (runs/dre32_power_recovery.rst).
The final DEF of this run has the SHA-256 of the whole run's layout (6019b21a...), and its figures
equal the whole run's:

======================================== ============================ ================ ================
Figure                                   Limit or goal                1.2, 18b69ee     1.3, d158d59
======================================== ============================ ================ ================
Setup, func, slow                        >= 0                         +1.617 ns        +1.835 ns
Setup, func, typical and fast            >= 0                         +3.084, +3.737   +3.444, +4.028
Setup, shift, slow                       >= 0                         +16.348 ns       +16.715 ns
Hold, fast, func and shift               >= 0                         +0.104 ns        +0.129 ns
Power on the workload, typical           61.0 mW (own goal from 1.3)  76.24 mW         59.98 mW
Cells (sign-off count)                   <= 133,000                   66,429           55,795
Standard-cell area                                                    1.263 mm2        1.233 mm2
Wire length                                                           4.415 m          4.244 m
Static IR drop                           <= 1.5%                      0.052%           0.042%
DRC (590 main rules), LVS, antennas      clean                        clean            clean
Coverage, lines and branches             >= 90%                       99.6%, 99.2%     99.6%, 99.2%
Mutants, all and control                 >= 85%, >= 70%               90.0%, 95.0%     90.0%, 95.0%
Twelve bench runs                        < 40 s                       28.1 s           23.8 s
======================================== ============================ ================ ================

The own checks' figures of dre32 (own clock report on sign-off's extraction, floorplan check,
spares): latest ``clk_core`` sink 2.541 ns at slow, flop skew 0.335 ns, ``sram_clk`` +0.039 /
-0.033 ns at slow and -0.022 / +0.005 ns at fast, hold buffers 1.20%, 52.2% of the core routed
(ceiling 54%), spares 1.81% with the farthest flop 219.2 um, 76 of 76 inputs with their diode, and
1,181 gating checks of each kind with none negative. ``views-check`` passed on the views of this run (``make views LEVEL=dre32`` is part of
the own checks).

Figures checked against the report
----------------------------------

The figures of dre32 at 1.3 that the README, this record, the recovery record
(runs/dre32_power_recovery.rst), runs/power.rst, the specification (Power recovery of dre32) and
the integration notes give by hand were compared with build/signoff/dre32/report.json of the
whole run of a38f59c, whose inputs name the released final DEF (6019b21a...), and with the own
checks' outputs on that layout, the own clock report evaluated again from its arrivals of that
layout (``--dump``). The unit tables of runs/power.rst were generated again from that run's
instance table with ``scripts/power_breakdown.py --gates`` and came out equal. Three figures
differed and were corrected to the report's value, rounded as the text rounds:

=================== ========================== ====================== ======================================== ======================
Figure              Where written              Written                Report key or own output, value          Result
=================== ========================== ====================== ======================================== ======================
Setup, shift, slow  README, this record,       +18.23 ns, +18.232 ns  ``setup_slack_shift_slow_1p08V_125C_ns`` corrected to +16.72 ns
                    recovery record                                   16.715196                                and +16.715 ns
Power, workload     README, recovery record,   59.99 mW               ``power_mw`` 59.984607                   corrected to 59.98 mW
                    integration notes
Cell area           recovery record            1.232 mm2              ``cell_area_um2`` 1232864.8              corrected to 1.233 mm2
                    (Synthesis)
Setup and hold      README, both records       +1.835, +3.444,        ``setup_slack_func_*_ns``,               match
                                               +4.028, +0.129 ns      ``hold_slack_ns``
Size, wire, drop    README, both records,      55,795 cells, 1.233    ``synth_cells``, ``cell_area_um2``,      match
                    specification, integration mm2, 4.244 m, 0.042%,  ``wire_length_um``, ``ir_drop_pct``,
                    notes                      6,204,000 um2          ``die_area_um2``
Bench, coverage,    README, both records       1,986, 75, 0, 32;      ``bench_*``, ``lines_percent``,          match
mutants                                        99.6%, 99.2%; 90.0%,   ``branches_percent``,
                                               95.0%                  ``mutants_percent``,
                                                                      ``control_mutants_percent``
Power by group      runs/power.rst             16.62, 26.72, 4.24,    ``clock_``, ``sequential_``,             match
                                               12.40 mW               ``combinational_`` and
                                                                      ``macro_power_mw``
Mean clk_core       integration notes          2.202, 0.941 ns        ``clock_arrival_clk_core_func_*_ns``     match
arrival                                                               2.2016, 0.9407
Clock tree          README, both records,      2.541, 0.335 ns;       own clock report; ``clock_skew_ns``      match
                    specification              +0.039, -0.022 ns;     0.334943
                                               1.20%; 1,181 gates
Gating checks       both records               2.014, 0.202, 20.47 ns gating checks on the final layout        match
Floorplan, scan,    README, both records,      52.2%, 50.1%, 36.8%;   floorplan, chain, spares, pin diode and  match
spares, pins        specification, integration 10 chains; 1.81%,      pin reach checks
                    notes                      219.2 um; 76; 184
Twelve bench runs   README, this record        23.8 s                 ``rtl_simulation_s`` 21.754              not checked
=================== ========================== ====================== ======================================== ======================

The shift setup figure of +18.23 ns was the ``setup/shift/slow_1p08V_125C`` line of the
report's slack check (18.232 ns, ``rst_core_n`` to ``u_dre.u_fifo.u_core_alive_sync.meta``),
which holds the data setup checks alone. The figure ``setup_slack_shift_slow_1p08V_125C_ns`` is
the least of the setup, recovery and output setup lines, and at slow in shift mode that is a
recovery check of 16.715 ns from ``rst_core_n`` to the reset pin of
``u_dre.u_lane.u_geom.u_sum[30]``. Neither the flow's own shift report of the final stage
(+17.000 ns) nor the whole run on the layout of 81d5682 (17.188 ns, 18.464 ns on its setup line)
gives 18.23 ns. The power of 59.99 mW is the run's 59.985 mW (record of 72f58cb) rounded a
second time, and 1.232 mm2 is the cell area of the whole run on 81d5682's layout.

The bench time of 23.8 s is the wall time of the release run, whose report was not at hand, so
it was not checked. The release run's count of 30 checks, with ``record`` passing, comes from
its console and was not checked against this report either, which has 29 passed and ``record``
not applicable. Release 1.2's figures in the tables were not checked again, so whether its shift
setup of +16.348 ns counts the recovery checks as well is not known.

Unchecked and open
------------------

* The model compare of 1.1 (signoff/pending), unchanged: 99 of 1,442 arcs beyond 10 ps.
* The release bars run the kit's main DRC rules only; the extra rules passed on the released
  layout of dre32 in its whole run (runs/dre32_power_recovery.rst). Density is not checked, the
  SRAM macros are black boxes, part of the RTL compare rests on random cycles, and glitch power
  is left out, as the sign-off command's notes say.
* The own self-tests of dre32 (``make own-checks-selftest LEVEL=dre32``) ran on the build of
  d158d59 in the working tree, not in this run. All passed but the gating checks' self-test, which
  on the final database failed for an extraction fault of its rewired copy; it passes on the clock
  tree stage's database, where it now runs (commit after d158d59).
* Dynamic drop was not analysed.
