Release 1.2
===========

Release 1.2 is ``dre32``, the engine at 32 windows in its own L, on commit 18b69ee. That commit
was built and signed off at all three levels from a clean clone, with build/ empty, an empty HOME
and the locked limits beside it, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12"

The run took 75 minutes (4,517 s) and ended with exit status 2. Each level was synthesized, laid out to GDS
(ECO 1 on 1.0's final database for ``dre_eco1``), signed off with the release bars, and then
held to the own checks. The sign-off command passed at every level. The one own check that
failed is the model compare of 1.1, which signoff/pending lists, and it alone set the exit
status. A clean clone of the same commit ran ``.ci/run`` beside it with an empty HOME and passed
its 25 steps in 20.0 minutes (1,199 s) on 4 cores. After the divider bench had joined CI, a
clean clone of 939ebd8 passed its 27 steps in 1,198 s on the same 4 cores, with the machine
otherwise idle.

Verdicts
--------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib views-compare-pins views-compare-models
    dre: sign-off command exit 0, own checks exit 0

    SIGNOFF PASS dre_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own checks failed: views-compare-models
    dre_eco1: sign-off command exit 0, own checks exit 2

    SIGNOFF PASS dre32: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long
    dre32: sign-off command exit 0, own checks exit 0

    sign-off of dre exit 0, of dre_eco1 exit 2, of dre32 exit 0

Every record check compared the run's main figures with runs/signoff.csv and found them within
2% (``record  19 of 19 items passed`` at each level). The layouts of ``dre`` and ``dre_eco1`` are those of releases 1.0 and 1.1, and ``dre32``'s
figures equal those of the whole run of 81822a9 (below), since the RTL, constraints and flow
have not changed since then. The bench changed (a seventh frame in ``change``), which moved none
of the recorded figures, so no new record was written before this run.

dre32 against the whole run of 81822a9
--------------------------------------

The release run's figures of dre32 against those of the whole run of 81822a9, which recorded
them (runs/dre32_signoff.rst):

======================================== ============================ ================ ================
Figure                                   Limit                        81822a9, whole   18b69ee, release
======================================== ============================ ================ ================
Setup, func, slow                        >= 0                         +1.617 ns        +1.617 ns
Setup, func, typical and fast            >= 0                         +3.084, +3.737   +3.084, +3.737
Setup, shift, slow                       >= 0                         +16.348 ns       +16.348 ns
Hold, fast, func and shift               >= 0                         +0.104 ns        +0.104 ns
Hold, slow and typical                   >= 0                         +0.349, +0.207   +0.349, +0.207
Cells synthesized                        planned 66,500, ceiling      66,429           66,429
                                         133,000
Die area                                 <= 6,204,000 um2             6,204,000 um2    6,204,000 um2
                                                                      (own goal)       (locked goal)
Standard-cell area, routed               (none)                       1.263 mm2        1.263 mm2
Wire length                              (none)                       4.415 m          4.415 m
Static IR drop, worst net                <= 1.5%                      0.052%           0.052%
Power on the workload, typical           (none)                       76.24 mW         76.24 mW
DRC, LVS, antenna, routing               clean                        clean, extra     clean, main
                                                                      rules included   rules only
Clock slew at registers, typical         <= 150 ps                    78.7 ps          78.7 ps
Disk cycles, pass gap, dropped frames    <= 2,112, <= 96, 0           1,986, 75, 0     1,986, 75, 0
Windows with a record in every frame     >= 32                        32               32
Coverage, lines and branches             >= 90%                       99.6%, 99.2%     99.6%, 99.2%
Mutants caught, all and control          >= 85%, >= 70%               86.7%, 95.0%     90.0%, 95.0%
Twelve bench runs together               < 40 s                       32.0 s           28.1 s
RTL compare points on random cycles      (note)                       343 of 32,513    195 of 32,513
======================================== ============================ ================ ================

Mutant 8 is now caught by ``change``, which took the mutant score from 26 to 27 of 30. The bench
time is not a recorded figure, and it varies with the load of the machine.

Own checks of dre32
-------------------

``make own-checks LEVEL=dre32`` inside the same run, on the release build:

::

    slow   clk_core insertion, every sink (late)          2.512 ns       <= 2.700 ns  pass
    slow   clk_core skew among 9683 flops                 0.405 ns       <= 0.600 ns  pass
    slow   sram_clk, 12 pins, miss against the plan      +0.042 ns        +-0.100 ns  pass
    fast   sram_clk, 12 pins, miss against the plan      -0.027 ns        +-0.100 ns  pass
    -      hold buffers, 696 cells, 5414 of 1263896 um2      0.43%         < 10.00%  pass
    PASS utilization: 53.0% of the L's core (4.246 mm2): cells 1.263 mm2, macros 0.985 mm2
    PASS joint density: 42.0% of the free row area under the patch store, limit 70%
    PASS chains: 10 chains, lengths [1210, 1211, 1210, 1211, 1210, 1210, 1211, 1210, 254, 79]
    PASS full scan: 10016 scan flops, 0 off every chain, 0 plain flops, and 153 spare flops tied off
    signal inputs 76, protected 76: PASS
    spare cells 1377 (1.79%), tie cells 459, clusters 99
    flops 10016, farthest from a cluster 220.3 um, limit 250 um
    signal pins 184, joined by metal to their top port 184
    router antenna repair: 0 jumpers (layer changes) for 0 nets, 0 diodes

Scan shift, the four-state reset check, the IR feed points (805), the pin table, the hand-off
SDCs (``VIEWS SDC PASS``) and the timing models (``VIEWS LIB PASS``, with the six waived reset
figures of the shift models that the integration notes list) passed as well. Every figure
equals that of the own checks on 81822a9.

After the run, ``make views-check LEVEL=dre32`` on the same build rewrote the views of release 1.2
and ran the view checks of the level in 4.6 minutes::

    VIEWS SDC PASS
    VIEWS LIB PASS, with 6 groups waived as listed above
    view checks passed: views-check-sdc views-check-lib

What failed or went unchecked
-----------------------------

* ``views-compare-models`` of 1.1 failed as listed in signoff/pending: 99 of 1,442 arcs move more
  than 10 ps against 1.0, the largest +156.8 ps (``scan_out[2]`` at slow), and pin capacitances
  up to -20.6 fF (``scan_en``). It is the miss of release 1.1 (runs/eco1.rst) and has not
  changed.
* At a release of over 10,000 cells the sign-off command runs the kit's main DRC rules only
  (its note). The extra rules passed in the whole runs of 310a426 (1.0), 3d9a2c7 (1.1) and
  81822a9 (dre32), on the same layouts. Density is not checked, and the SRAM macros are black
  boxes in DRC and LVS.
* The RTL compare is not a full proof: 191 of 28,148 compare points at ``dre`` and ``dre_eco1``
  and 195 of 32,513 at ``dre32`` rest on 20,000 random cycles, by the sign-off command's note.
* Power leaves out glitches, and the IR check is static, at the assumed feed points. Dynamic
  drop was not analysed.
* The crossing entry of the shift mode's raw resets is listed with its reason and not verified.
* Surviving mutants: ``dre``'s 32 and 93 (also in ``dre_eco1``, whose RTL is 1.0's) and dre32's 0
  and 18 change no port by the testbench README's arguments, which are not proofs. dre32's 19 and
  110 survive the sign-off command's draw and are proved equal by ``make mutant-proofs``, 19
  given the specification's minimum reset length and a clock gate model that was written from the
  kit cell's function and not compared with the kit's Verilog (tests/proofs/README.rst).
* The compares of the hand-off views with 1.0 do not apply to dre32's outline, so
  ``make views-check LEVEL=dre32`` leaves them out.
