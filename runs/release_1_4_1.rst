Release 1.4.1
=============

Release 1.4.1 signs off the speed grade ``dre32_150`` of release 1.4, whose layout it leaves byte
for byte as it was. 1.4 stopped short of sign-off on the testbench alone: the FIFO reset sweep of
``reset_min`` stood at fixed steps from the word's ``clk_pix`` edge and missed a core cycle at
6.666 ns with the bench's seed (runs/dre32_150_reset_sweep.rst). For this release the testbench
left the lock, the sweep was changed at its cause, and nothing else of the project moved: the RTL,
constraints, settings and flow of every level are 1.4's. The release commit is 06a2fa8. That
commit was built and judged at all four levels from a clean clone, with build/ empty, an empty
HOME and the locked limits beside it, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12" SIGNOFF_ECO1_OPTIONS="--release -j 12" \
      SIGNOFF_DRE32_OPTIONS="--release -j 12" SIGNOFF_DRE32_150_OPTIONS="--release -j 12"

The run took 144 minutes (8,638 s) and ended with exit status 2. Each level was synthesized, laid
out to GDS (ECO 1 on 1.0's final database for ``dre_eco1``), judged with the release bars and then
held to the own checks. The sign-off command passed at all four levels, and every own check passed
at every level but the model compare of 1.1, which signoff/pending lists and which gives the exit
status::

    sign-off of dre exit 0, of dre_eco1 exit 2, of dre32 exit 0, of dre32_150 exit 0

Verdicts
--------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib views-compare-pins views-compare-models

    SIGNOFF PASS dre_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own checks failed: views-compare-models
    dre_eco1: sign-off command exit 0, own checks exit 2

    SIGNOFF PASS dre32: 31 passed; not applicable: frozen, rebuilt, levels
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long gating-checks

    SIGNOFF PASS dre32_150: 31 passed; not applicable: frozen, rebuilt, levels
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib check-floorplan pin-diodes spares-check
      pin-reach-long gating-checks views-compare-grade

Each record check compared 19 of 19 figures with runs/signoff.csv. dre32 and dre32_150 count 31
checks, one more than at 1.4, because their configurations now list the two faults of the sweep,
which the faults check caught at both. The one own check that failed is the model compare of 1.1.

================================== ============================ ================ ================
Figure (report.json)               Limit or goal                dre32, 1.3       dre32_150
================================== ============================ ================ ================
``clk_core`` period                                             8.695 ns         6.666 ns
Setup, func, slow                  >= 0                         +1.835 ns        +0.085 ns
Setup, shift, slow                 >= 0                         +16.715 ns       +16.853 ns
Hold, fast, func and shift         >= 0                         +0.129 ns        +0.054 ns
Power on the workload, typical     61.0 / 82.0 mW (own goals)   59.99 mW         69.11 mW
Cells (sign-off count)             <= 133,000 / 122,000         55,795           54,666
Static IR drop                     <= 1.5%                      0.042%           0.051%
DRC (main rules), LVS, antennas    clean                        clean            clean
Coverage, lines and branches       >= 90%                       99.6%, 99.2%     99.6%, 99.2%
Mutants, all and control           >= 85%, >= 70%               90.0%, 95.0%     90.0%, 95.0%
Twelve bench runs                                               27.9 s           29.6 s
================================== ============================ ================ ================

At dre and dre_eco1 setup is +1.861 and +1.859 ns, hold +0.129 and +0.130 ns, coverage 99.6% and
99.2%, mutants 96.7% and 95.0%, and the twelve bench runs took 24.4 and 25.2 s. Power on the
workload moved in the third decimal at every level (dre 67.982, dre_eco1 67.998, dre32 59.987
mW, against 1.4's 67.98, 67.99 and 59.98), because the bench's ``clk_core`` now runs 1 ps shorter.

Layouts against release 1.4
---------------------------

============================== ================================================================ ============
File                           SHA-256 of this run                                              Against 1.4
============================== ================================================================ ============
build/dre/final/dre.def        4c40cb064b816a36616e8b421714d72197ce878f5b332f343f6ac00baf0d9097  same
build/dre/final/dre.gds        37d178a71fc2df157be3db7477da6b68549eb90202c33b9aaa7c013e0d5bce87  same
build/dre_eco1/final/dre.def   cfce8af97b7af928f35b803bd751dfe438386758223e2f858d6e8e0a7948564a  same
build/dre_eco1/final/dre.gds   c0dc813254fcc5d0a17ef8e1e82287823fa16317400b05715a768279b0210904  same
build/dre32/final/dre32.def    6019b21aa340dea4cef63e8e3cdfb17d53bf8099612449a04e1944d03710b898  same
build/dre32/final/dre32.gds    92aff8668ec17dc82ebe57074b3c0de9d38f3cade722b696ff0a8c3f722afade  same
build/dre32_150/final/         1b31ff6f432e48fbdf8b1407caae40be7fb870b5f4658123f6e3b371410a1ad7  same
dre32_150.def
build/dre32_150/final/         5b6eb12faaac736bb11bc5a12b4ea1a80b53c336eb9c43f188bb97a7803b2851  same
dre32_150.gds
============================== ================================================================ ============

What changed in the testbench
-----------------------------

tb/dre_tb.sv differs from 1.4's in three places (``git diff fa47062 06a2fa8 -- tb/dre_tb.sv``,
101 lines added and 25 removed). The monitors, the cases and every other file of the bench are
unchanged.

* Every run: ``clk_core`` takes ``+period_ns`` to the picosecond. 1.4 added 0.5 to half the period
  before a cast that already rounds, so it ran 6.668 ns for 6.666 and 8.696 ns for 8.695. The high
  phase now takes the extra picosecond of an odd period (4,348 and 4,347 ps at 8.695 ns), and each
  run prints ``clk_core period 6666 ps, high 3333 ps``. The bench's own edge arithmetic
  (``core_edges_at``, the races' access cycles, the reset placement's edge guard) uses the same
  period. Every run's stimulus therefore moves by 1 to 2 ps a core cycle against 1.4, and nothing
  else in it changes.
* Every run: the reset placement keeps clear of a clock edge exactly 40 ps away, where it took
  that point before and the measurement, in real time, read 39.999 ps and failed. The probe at
  6.0 ns met this case. At the levels' periods no reset of any of the twelve runs moved: their logs
  at dre, dre32 and dre32_150 are identical line for line with and without the change, apart from
  the simulator's timing lines.
* ``reset_min``: the FIFO sweep. Each reset still has 16 trials of 250 ns with every check of a
  trial as before, but a trial now waits for the ``clk_pix`` edge, of the next 16, farthest from
  every ``clk_core`` rising edge, and the reset falls a quarter or three quarters of the way
  through its placed core cycle (0 to 7, two trials each). A trial outside its placed cycle fails
  the run, and so does a cycle that a reset meets fewer than twice or at one point only. The
  "missed core cycle" check now covers cycles 0 to 7, and the sweep table and the nearest-edge note
  are kept. Each trial's note also gives its place in the cycle. The 64 register-reset trials of
  ``reset_min`` are unchanged.

The other eleven runs (``workload``, ``regs``, ``reset_core``, ``reset_pix``, ``reset_cfg``,
``skip``, ``disable``, ``review``, ``change``, ``frame_errors``, ``races``) change only by the clock.

The sweep at any ratio
----------------------

``make sweep-table`` ran ``reset_min`` with seeds 1 to 16 at dre32 (8.695 ns), at dre32_150
(6.666 ns), and as a probe on dre32_150's bench at 6.0, 7.5 and 10.0 ns, where 10.0 ns equals
``clk_pix`` and the phase does not drift. All 80 runs passed, and every run gave each reset exactly
two trials in every core cycle from 0 to 7 (runs/reset_sweep_table.rst)::

    PASS sweep table: 80 of 80 runs pass with two trials at different points in each core cycle 0 to 7 of both resets

Its self-test fails on six bad copies of a log (a cycle with one trial, two trials at one point, a
BENCH FAIL line, another period, exit status 1, a trial note cut). The bench fails the run when no
``clk_pix`` edge of the next 16 lies 200 ps from every ``clk_core`` rising edge. A ratio that drifts
always offers one. A whole-number ratio with the bench's first edges can leave too little
(``clk_core`` at exactly 2.5 ns); no level runs such a period.

The placement was seen to fail. tests/faults holds two patches of the bench, and the sign-off
configurations of dre32 and dre32_150 list both as a ``[[fault]]`` that must fail
``bench:run/test=reset_min``:

========================== ============================================ ========================================
Patch                      Bench as patched                             reset_min fails with
========================== ============================================ ========================================
sweep_fixed_steps.patch    1.4's fixed 4.1 ns steps from the next       "fell in core cycle 1, placed in 0" at
                           ``clk_pix`` edge                             both levels; past that, "met core cycle
                                                                        0 at one point only" at dre32 and seven
                                                                        such fails at dre32_150
sweep_one_phase.patch      both trials of a cycle at its first quarter  "met core cycle 1 at one point only"
                                                                        (dre32), "core cycle 2" (dre32_150)
========================== ============================================ ========================================

These lines come from the patched bench built by ``make`` at each level. In the sign-off
command's faults check of the whole run of dre32_150 on cffe9c9 both were caught by reset_min
("fell in core cycle 2, placed in 1" and "met core cycle 1 at one point only").

The bench's bad-input table (tb/README.rst) had one FIFO fault of the RTL that only the four-state
simulator caught with 1.4's sweep. With the new sweep at dre it fails trials 4 and 5 in core cycle
2 in Verilator and in the four-state simulator alike.

Figures that the new bench moves
--------------------------------

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants`` on cffe9c9, each with its own
``--out`` (dre with ``-j 4``, dre_eco1 and dre32 with ``-j 3``, side by side with the whole run of
dre32_150), against the release run of 1.4. The bench times are ``rtl_simulation_s`` and follow the
machine's load as much as the bench:

=========== ======================== ====================== ====================== ======================
Level       Figure                   1.4 release run        1.4.1, cffe9c9         Limit
=========== ======================== ====================== ====================== ======================
dre         coverage, lines/branches 99.6%, 99.2%           99.6%, 99.2%           >= 90%
dre         mutants, all/control     96.7%, 95.0%           96.7%, 95.0%           >= 85%, >= 70%
dre         twelve bench runs        21.2 s                 25.0 s
dre_eco1    coverage                 99.6%, 99.2%           99.6%, 99.2%           >= 90%
dre_eco1    mutants                  96.7%, 95.0%           96.7%, 95.0%           >= 85%, >= 70%
dre_eco1    twelve bench runs        31.0 s                 29.5 s
dre32       coverage                 99.6%, 99.2%           99.6%, 99.2%           >= 90%
dre32       mutants                  90.0%, 95.0%           90.0%, 95.0%           >= 85%, >= 70%
dre32       twelve bench runs        25.5 s                 28.1 s
dre32_150   coverage                 not run                99.6%, 99.2% (whole)   >= 90%
dre32_150   mutants                  not run                90.0%, 95.0% (whole)   >= 85%, >= 70%
dre32_150   twelve bench runs        34.1 s, one failing    31.3 s (whole)
=========== ======================== ====================== ====================== ======================

The survivors are the same: dre's 32 and 93, dre32's and dre32_150's 0, 18, 19 and 110. The whole
run of dre32_150 is in runs/dre32_150_signoff.rst.

Survivors
---------

One more short attempt was made at each open survivor (runs/survivors_1_4_1.rst). It found a fault
of the proof framework first: the miter was built with ``-ignore_gold_x``, which in the AIG left out
every output bit at which the RTL copy read 0, so a wrong mutant could prove equal. Commit 5204d41
removes the option, and the three proofs that stood before still prove. dre's mutant 32 is now
proved equal in four stages, frame sequencer to tracker. dre32's mutant 0 is proved only at the
frame sequencer's ports, and the step from there to the engine's ports is argued. dre's mutant 93
stays undecided after 240 s, and dre32's mutant 18 was probed in simulation but not proved.
dre32_150's draw is dre32's, so its survivors are those four with the same proofs and arguments.
None of this changes the sign-off command's figures, which count a survivor as a survivor.

Self-tests
----------

``make LEVEL=dre32_150 NUM=4 own-checks-selftest`` ran as a whole on the build of cffe9c9's layout,
the one that this release rebuilds, in 16 minutes with exit 0: the scan shift, reset X check, clock
report, both view checks, the pin compare against dre32's abstract, scan list, pin diodes, spares,
floorplan and gating checks each failed on their bad inputs.

CI
--

A clean clone of 06a2fa8 ran ``.ci/run`` beside the release run with an empty HOME and passed its
42 steps in 23.3 minutes (1,395 s), over the 20-minute aim. The two new steps are the sweep table
and its self-test. The mutant proofs and their self-test now take about 6.5 and 5 minutes, against
under a minute before, since the full comparison of the miter and the new staged proofs.

What failed or went unchecked
-----------------------------

* The model compare of 1.1, as in every release since.
* Survivors: dre's mutant 93 (proof undecided after 240 s), and dre32's and dre32_150's mutants 0
  (proved only at the frame sequencer's ports) and 18 (probed, not proved), with their arguments
  in tb/README.rst. The proof of 93 and the earlier proof of 32 on the whole front end run only
  when named.
* The release bars run the kit's main DRC rules only; the extra rules passed in the whole run of
  cffe9c9 for ``dre32_150`` and of a38f59c for ``dre32``.
* The sweep needs a ``clk_pix`` edge 200 ps clear of every ``clk_core`` rising edge, so a
  whole-number clock ratio with an unlucky fixed phase fails it although the RTL is right. No
  level runs such a period, and the probes at 6.0, 7.5 and 10.0 ns pass.
* CI took 23.3 minutes, over the 20-minute aim.
* The gate-level runs of the new bench at dre, dre_eco1 and dre32 were made only in this release
  run (they passed there); the ``--only`` runs above left them out.
