Release 1.5
===========

Release 1.5 is ECO 1 made again on release 1.0's final database, as a change of its own
connections alone, so that its timing models stay within 10 ps of 1.0's and ``make signoff``
passes every own check (runs/eco1.rst, runs/eco1_diagnosis.rst). The RTL, constraints, settings
and flow of ``dre``, ``dre32`` and ``dre32_150`` are 1.4.1's, and so are their layouts. The lock
was copied again with no file changed, and ``signoff lock`` passed. The release commit is bef7b25;
the commits after it change only records and documents. That commit was built and judged at all
four levels from a clean clone, with build/ empty, an empty HOME and the locked limits beside it,
by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12" SIGNOFF_DRE32_150_OPTIONS="--release -j 12"

The run took 134 minutes (8,033 s) and ended with exit status 0. Each level was
synthesized, laid out to GDS (ECO 1 on 1.0's final database for ``dre_eco1``), judged with the
release bars and then held to the own checks, and the mutant proofs ran last::

    sign-off of dre exit 0, of dre_eco1 exit 0, of dre32 exit 0, of dre32_150 exit 0, mutant proofs exit 0

Verdicts
--------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final
      power-sources-check pin-reach pin-table-check views-check-sdc views-check-lib
    dre: sign-off command exit 0, own checks exit 0

    SIGNOFF PASS dre_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final
      power-sources-check pin-reach pin-table-check views-check-sdc views-check-lib
      views-compare-pins views-compare-models eco1-wires pin-diodes spares-check pin-reach-long
    dre_eco1: sign-off command exit 0, own checks exit 0

    SIGNOFF PASS dre32: 31 passed; not applicable: frozen, rebuilt, levels
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final
      power-sources-check pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan
      pin-diodes spares-check pin-reach-long gating-checks
    dre32: sign-off command exit 0, own checks exit 0

    SIGNOFF PASS dre32_150: 31 passed; not applicable: frozen, rebuilt, levels
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final
      power-sources-check pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan
      pin-diodes spares-check pin-reach-long gating-checks views-compare-grade
    dre32_150: sign-off command exit 0, own checks exit 0

Each record check compared 19 of 19 figures with runs/signoff.csv, for ``dre_eco1`` with the row
written by its whole run on 54e760d. ``dre`` no longer runs the two compares with release 1.0,
which at that layout compared 1.0 with itself. ``dre_eco1`` runs the new ``eco1-wires``.

================================== ============================ ============ ============ ============ ============
Figure (report.json)               Limit or goal                dre          dre_eco1     dre32        dre32_150
================================== ============================ ============ ============ ============ ============
Setup, func, slow                  >= 0                         +1.861 ns    +1.861 ns    +1.835 ns    +0.085 ns
Setup, shift, slow                 >= 0                         +17.002 ns   +16.998 ns   +16.715 ns   +16.853 ns
Hold, fast, func and shift         >= 0                         +0.129 ns    +0.129 ns    +0.129 ns    +0.054 ns
Power on the workload, typical     dre32 61.0, dre32_150 82.0   67.982 mW    67.983 mW    59.987 mW    69.105 mW
Static IR drop                     <= 1.5%                      0.105%       0.105%       0.042%       0.051%
Coverage, lines and branches       >= 90%                       99.6, 99.2%  99.6, 99.2%  99.6, 99.2%  99.6, 99.2%
Mutants, all and control           >= 85%, >= 70%               96.7, 95.0%  96.7, 95.0%  90.0, 95.0%  90.0, 95.0%
Cells moved, removed, resized      0 (ECO goals)                -            0, 0, 0      -            -
Cells added                        659 to 1,758 (ECO goal)      -            1,692        -            -
Nets rerouted                      499 (ECO goal)               -            499          -            -
================================== ============================ ============ ============ ============ ============

Layouts against release 1.4.1
-----------------------------

============================== ================================================================ ============
File                           SHA-256 of this run                                              Against 1.4.1
============================== ================================================================ ============
build/dre/final/dre.def        4c40cb064b816a36616e8b421714d72197ce878f5b332f343f6ac00baf0d9097  same
build/dre/final/dre.gds        37d178a71fc2df157be3db7477da6b68549eb90202c33b9aaa7c013e0d5bce87  same
build/dre_eco1/final/dre.def   b8451047a3c40cb9046161d1f826cc9f6fd96195d16357bff499ce84206177bf  new (1.1: cfce8af9...)
build/dre_eco1/final/dre.gds   2197bbe62541652e966454e751e0596d318850c2d4a097cf8964fee9d3500ba9  new (1.1: c0dc8132...)
build/dre32/final/dre32.def    6019b21aa340dea4cef63e8e3cdfb17d53bf8099612449a04e1944d03710b898  same
build/dre32/final/dre32.gds    92aff8668ec17dc82ebe57074b3c0de9d38f3cade722b696ff0a8c3f722afade  same
build/dre32_150/final/         1b31ff6f432e48fbdf8b1407caae40be7fb870b5f4658123f6e3b371410a1ad7  same
dre32_150.def
build/dre32_150/final/         5b6eb12faaac736bb11bc5a12b4ea1a80b53c336eb9c43f188bb97a7803b2851  same
dre32_150.gds
============================== ================================================================ ============

``dre_eco1``'s DEF and GDS are those of the whole run on 54e760d and of the build in the working
tree, byte for byte.

dre_eco1 against 1.1 and 1.0
----------------------------

=================================== ================ ================ ================ =====================
Figure                              1.0              1.1              1.5              Bound
=================================== ================ ================ ================ =====================
Setup, func, slow                   +1.861 ns        +1.859 ns        +1.861 ns        record's 2%
Hold, fast                          +0.129 ns        +0.130 ns        +0.129 ns        >= +0.10 ns
Setup, shift, slow                  +17.00 ns        +16.94 ns        +17.00 ns        >= 0
clk_core insertion, skew, slow      2.474, 0.238 ns  2.477, 0.240 ns  2.477, 0.238 ns  <= 2.7, <= 0.6 ns
Hold buffers                        0.76%            0.74%            0.74%            < 10%
Power on the workload               67.98 mW         67.99 mW         67.98 mW         none
Spares, share, farthest flop        -                1.88%, 197.8 um  1.92%, 235.3 um  1% to 2%, 250 um
Cells added, nets rerouted          -                1,656, 512       1,692, 499       1,758, 499
Nets of 1.0 that lost metal         -                not counted      0                0
Model arcs beyond 10 ps, worst      -                99, +156.8 ps    0, +9.13 ps      0
Widest pin capacitance move         -                -20.6 fF         +1.70 fF         2 fF
=================================== ================ ================ ================ =====================

The 1.1 column is 1.1's release run (runs/eco1.rst); its model figures are from its layout rebuilt
on 3fe1e38 (runs/eco1_diagnosis.rst). The 1.5 column is this run, the clock figures from its
``clock-report`` own check and the model figures from its ``views-compare-models``.

CI
--

``.ci/run`` ran from a clean clone of 986d221 (the release commit with documents only after it)
with an empty HOME at its default thread count (``CI_JOBS`` 4), alone on the machine (15 cores),
after this run: 40 of 40 steps passed in 589 s (9.8 minutes). Its groups ended after 520 s
(sources-dre), 589 s (dre), 319 s (dre32), 342 s (dre32_150) and 514 s (checks). The mutant
proofs and their self-test, which took about 12 minutes of CI in 1.4.1, now run in ``make signoff``
(``signoff-proofs``), and passed in this run.

Not checked
-----------

* The mutant proofs passed in ``make signoff`` (8 proved, 8 bad mutations with a counterexample),
  where they now run instead of in CI.
* ``make own-checks-selftest LAYOUT=dre_eco1`` was not run as a whole for this release; the new
  check's self-test (``make eco1-wires-selftest``) and those of the compares, the diodes and the
  spares were run on their own.
* ECO 1's smallest margin is +9.13 ps against the 10 ps (runs/eco1_diagnosis.rst).
* The sign-off command's own notes stand as before: main DRC rules only here (the extra rules
  passed in the whole run of 54e760d), no density, SRAMs as black boxes, random cycles in part of
  the RTL compare, no glitch power; no dynamic drop.
