Release 1.4
===========

Release 1.4 adds the speed grade ``dre32_150`` (runs/dre32_150_first_layout.rst,
runs/dre32_150_signoff.rst) beside ``dre``, ``dre_eco1`` and ``dre32``, on commit fa47062. That
commit was built and judged at all four levels from a clean clone, with build/ empty, an empty
HOME and the locked limits beside it, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12" SIGNOFF_DRE32_150_OPTIONS="--release -j 12"

The run took 149 minutes (8,946 s) and ended with exit status 2. Each level was synthesized, laid
out to GDS (ECO 1 on 1.0's final database for ``dre_eco1``), judged with the release bars and then
held to the own checks. The sign-off command passed at ``dre``, ``dre_eco1`` and ``dre32``, and
failed at ``dre32_150`` on the locked testbench's item alone. Every own check passed at every level
but the model compare of 1.1, which signoff/pending lists::

    sign-off of dre exit 0, of dre_eco1 exit 2, of dre32 exit 0, of dre32_150 exit 2

A clean clone of the same commit ran ``.ci/run`` beside it with an empty HOME and passed its 40
steps in 12.6 minutes (754 s), the levels side by side.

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

The record checks of ``dre`` and ``dre_eco1`` compared 19 of 19 figures with runs/signoff.csv.
The one own check that failed is the model compare of 1.1, which signoff/pending lists.

dre32, as released at 1.3::

    SIGNOFF PASS dre32: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long gating-checks
    dre32: sign-off command exit 0, own checks exit 0

Its record check compared 19 of 19 figures, and its figures are 1.3's: setup +1.835 ns, hold
+0.129 ns, shift setup +16.715 ns, 59.98 mW, coverage 99.6%, mutants 90.0%; the twelve bench runs
took 25.5 s.

dre32_150, the speed grade::

    SIGNOFF FAIL dre32_150 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults

    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long gating-checks views-compare-grade reset-sweep
    dre32_150: sign-off command exit 1, own checks exit 0

With the release bars an open item counts as failed, so the four checks that the locked
testbench's ``reset_min`` run holds back (signoff/pending) fail here, as they stood open in the
whole run. Nothing else failed. The record check compared 19 of 19 figures with the whole run of
335dd5f. The final DEF and GDS of this run are those of that whole run (SHA-256 1b31ff6f... and
5b6eb12f...).

================================== ============================ ================ ================
Figure                             Limit or goal                dre32, 1.3       dre32_150
================================== ============================ ================ ================
``clk_core`` period                                             8.695 ns         6.666 ns
Setup, func, slow                  >= 0                         +1.835 ns        +0.085 ns
Setup, shift, slow                 >= 0                         +16.715 ns       +16.853 ns
Hold, fast, func and shift         >= 0                         +0.129 ns        +0.054 ns
Power on the workload, typical     61.0 / 82.0 mW (own goals)   59.98 mW         69.09 mW
Cells (sign-off count)             <= 133,000 / 122,000         55,795           54,666
Static IR drop                     <= 1.5%                      0.042%           0.051%
DRC (main rules), LVS, antennas    clean                        clean            clean
Coverage, lines and branches       >= 90%                       99.6%, 99.2%     not run
Mutants, all and control           >= 85%, >= 70%               90.0%, 95.0%     not run
Twelve bench runs                                               25.5 s           34.1 s, one
                                                                                 failing
================================== ============================ ================ ================

Layouts of the earlier levels against release 1.3
-------------------------------------------------

======================== ================================================================ ==================
File                     SHA-256 of this run                                              Against 1.3
======================== ================================================================ ==================
build/dre/final/dre.def  4c40cb064b816a36616e8b421714d72197ce878f5b332f343f6ac00baf0d9097  same SHA-256
build/dre/final/dre.gds  37d178a71fc2df157be3db7477da6b68549eb90202c33b9aaa7c013e0d5bce87  same SHA-256
build/dre_eco1/final/    cfce8af97b7af928f35b803bd751dfe438386758223e2f858d6e8e0a7948564a  same SHA-256
dre.def
build/dre_eco1/final/    c0dc813254fcc5d0a17ef8e1e82287823fa16317400b05715a768279b0210904  same SHA-256
dre.gds
build/dre32/final/       6019b21aa340dea4cef63e8e3cdfb17d53bf8099612449a04e1944d03710b898  same SHA-256
dre32.def
build/dre32/final/       92aff8668ec17dc82ebe57074b3c0de9d38f3cade722b696ff0a8c3f722afade  same SHA-256
dre32.gds
======================== ================================================================ ==================

Their figures equal those of 1.3's release run: setup +1.861 and +1.859 ns, hold +0.129 and
+0.130 ns, power 67.98 and 67.99 mW; the twelve bench runs took 21.2 and 31.0 s.

What failed or went unchecked
-----------------------------

* ``dre32_150`` is not signed off: bench, both gate-level runs, coverage and mutants, all on the
  locked testbench's ``reset_min`` sweep check (signoff/pending, runs/dre32_150_reset_sweep.rst).
  It has no coverage or mutant figure of its own; the same RTL has them at ``dre32``.
* The model compare of 1.1, as in every release since.
* The release bars run the kit's main DRC rules only; the extra rules passed in the whole run of
  335dd5f for ``dre32_150`` and of a38f59c for ``dre32``.
* The own checks' self-tests were not run on ``dre32_150``'s layout as a whole (``make
  own-checks-selftest``); those of the new checks were: views-compare-grade, reset-sweep, and the
  constraint derivation at a new core period, each seen to fail on its bad inputs.
