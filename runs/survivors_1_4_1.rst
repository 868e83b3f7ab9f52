Surviving mutants after release 1.4
===================================

One more short attempt was made at each of the four open survivors of the sign-off mutant check:
dre's mutants 32 and 93 and dre32's mutants 0 and 18. Each attempt was either a proof with the
mutant proof framework (tests/proofs, Yosys ``read_slang`` miter and ABC ``dprove``, from all-zero
flops with any inputs) or a probe in a copy of the RTL under build/. Every engine had a limit of
240 s. Each proof ran on one thread, at most four at a time, on a machine that other jobs kept at a
load of about 12.

A fault in the framework was found on the way. The miter was built with ``-ignore_gold_x``, whose
test for an unknown gold bit compares that bit with an x constant, and in the AIG that constant
became 0. Every output bit at which the RTL copy read 0 was therefore left out. With the option,
the bad mutation of ``frame_outer_reset`` (also the window enables of copy 0 without their reset)
proved equal in 3.1 s, although the RTL clears those enables at a reset and the mutant does not.
Yosys ``sat`` on a miter with only the enables changed showed them differing at the reset while
the miter's trigger stayed low. Without the option that miter gives a counterexample in 0.2 s, and
the three proofs that stood before pass again (table below), so none of them rested on the fault.
Commit 5204d41 removes the option.

Results
-------

========= ==================== ============================================ ======== ===============
Mutant    Proof or probe       Unit and model                               Time     Verdict
========= ==================== ============================================ ======== ===============
dre 32    frame_step_capture   frame sequencer, 17 windows                  1.6 s    proved
dre 32    sobel_capture_row0   Sobel unit, latch clock gate, SRAM cut       0.5 s    proved
dre 32    ring_capture_idle    correlator, latch clock gate, SRAMs cut      3.5 s    proved
dre 32    track_capture_idle   tracker, 17 windows, latch clock gate        21.6 s   proved
dre 93    frame_fit_next       frame sequencer with completion and lane     240 s    undecided
                               models, completion while the bank captures
                               and no longer streams
dre 93    (draft)              completion at any time                       44 s     counterexample
                                                                                     (7 cycles)
dre 93    (draft)              completion only of a capturing bank          48 s     counterexample
                                                                                     (9 cycles)
dre 93    (draft)              completion only after the bank's last        240 s    undecided
                               closing step
dre32 0   frame_outer_reset    frame sequencer, 32 windows                  3.4 s    proved at the
                                                                                     frame's ports
dre32 18  probe                copy of the RTL, twelve bench runs at dre32  9 s      no collision
========= ==================== ============================================ ======== ===============

Mutant 32 is proved in four stages. The frame sequencer's proof compares ``step_capture`` only
off row 0, the Sobel unit's proof lets the tag take any value on row 0 and compares the gradient's
tag only beside its valid bit, and the correlator's and the tracker's proofs let the tag take any
value beside a low valid bit. Each tag is read only by the next unit, so the four together show
that the tracker's outputs do not change. The frame stage samples the reset at the clock edges,
which assumes that every ``rst_core_n`` pulse spans a ``clk_core`` edge.

The two drafts of mutant 93 that failed did so on completions that the tracker cannot give. In the
second one, traced with Verilator on the counterexample's inputs, bank 0 completed one cycle after
its frame started, and the next frame start then aborted the complete bank while the stream was
still active. The model with completions only after the bank's last closing step needs a whole
frame of pixels before any completion, and PDR stopped at frame 135. The model in the repository
lets a completion come at any time while the bank captures and the sequencer no longer streams
into it. PDR reached frame 209 in the first run and 105 in the final one (the process was stopped
at 270 s, the limit and its margin), with no counterexample, so the proof stays open. Its bad
mutation is not shown to fail, because it needs bank 1, which is used only after a whole frame. ``scorr`` followed by ``pdr``, ``int`` or a retimed ``pdr``, and ``dprove -F 16``,
were also undecided after 200 s on the first of these models.

Mutant 0 is proved at the frame sequencer's ports, where the mutant changes OUTER only of a copy
that enables no window. That this OUTER never reaches an engine port is argued in the testbench
README and not proved, so the mutant stays open at that step.

Mutant 18 was probed, not proved. The copy of dre_ring.sv in build/scratch/m18 (RTL without the
mutant, bench of commit d212595) counts the gated cycles with both a line buffer read and a write,
those in which both have one address, and the core resets that fall between a falling edge with a
write and the next rising edge. All twelve runs passed. Some of its lines::

    workload      BENCH PASS | PROBE SUMMARY both 167237 same 0 reset 0
    reset_core    BENCH PASS | PROBE SUMMARY both 81021 same 0 reset 2
    reset_min     BENCH PASS | PROBE SUMMARY both 55882 same 0 reset 1
    change        BENCH PASS | PROBE SUMMARY both 390218 same 0 reset 0

Over the twelve runs there were 1,999,705 such cycles, none with one address, and three resets
after a half-cycle write. The word written there is masked and rewritten at row 0 of the next
frame (testbench README).

No survivor list of level dre32_150 was at hand. Its mutated netlist in the sign-off
command's build folder differs from dre32's only in the top module's name, so its draw is dre32's,
and the results above for mutants 0 and 18 apply to it. Its own mutant verdicts were not there to
read (no mutants.csv when it was looked at).

Commands
--------

::

    python3 tests/proofs/prove.py --out build/proofs --seconds 240 frame_fit_next
    python3 tests/proofs/prove.py --out build/proofs --seconds 240 frame_outer_reset
    python3 tests/proofs/prove.py --out build/proofs --seconds 240 frame_step_capture sobel_capture_row0
    python3 tests/proofs/prove.py --out build/proofs --seconds 240 ring_capture_idle
    python3 tests/proofs/prove.py --out build/proofs --seconds 240 track_capture_idle
    python3 tests/proofs/prove.py --bad --out build/proofs_selftest --seconds 240 NAME
    make mutant-proofs
    make mutant-proofs-selftest

The probe bench was built with the Makefile's Verilator command for the bench (``LEVEL=dre32``
defines) on the copy of rtl/ and run with ``+test=NAME`` for each of the twelve runs.

The final runs of both targets on commit 5204d41:

==================== ========== ==========
Proof                Proof      Self-test
==================== ========== ==========
div_count_bit3       0.6 s      0.2 s
bridge_request_reset 38.0 s     0.1 s
regs_clock_gate      4.1 s      0.2 s
frame_outer_reset    3.4 s      0.3 s
frame_step_capture   1.6 s      0.2 s
sobel_capture_row0   0.5 s      0.2 s
ring_capture_idle    3.5 s      0.4 s
track_capture_idle   21.6 s     0.8 s
==================== ========== ==========

Both targets ended in ``all 8 gave proved`` and ``all 8 gave counterexample``, and took 6 minutes
28 s and 5 minutes 14 s of wall time side by side. ``frame_fit_next``, run by name on the same
commit, was undecided (stopped at 270 s)::

    FAIL frame_fit_next: undecided in 270.1 s

Not done
--------

No proof of mutant 18 was tried, and the step of mutant 0 from the frame sequencer's ports to the
engine's ports has no proof. ``frame_fit_next`` and ``frame_start_step`` run only when named, and
neither target runs them. The clock gate model of the three clocked stages is the one written for
``regs_clock_gate`` and was not compared with the kit's Verilog.
