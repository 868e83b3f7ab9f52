Release 1.0
===========

Release 1.0 is commit 8ca5137. It was built and signed off from a clean clone of
that commit, with build/ empty, by::

    make signoff NUM=8 SIGNOFF_OPTIONS="--release -j 12"

with an empty HOME. The run took 18.5 minutes: synthesis, the flow to GDS, the sign-off command
with the release bars and then every own check.

Verdict
-------

::

    SIGNOFF PASS dre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own checks passed: scan-shift reset-xcheck clock-report check-floorplan-final power-sources-check
      pin-reach pin-table-check views-check-sdc views-check-lib
    sign-off command exit 0, own checks exit 0

The record check compared the run's main figures with runs/signoff.csv, written by the whole run
of 310a426, and every one of them came out the same. The layout of the clean build is the same as
that of 310a426, since the commits between them changed documents, the own clock report's hold
share and CI only.

Figures
-------

======================================== ====================
Figure                                   Release run
======================================== ====================
setup, func, slow                        +1.861 ns
hold, func and shift, fast               +0.129 ns
setup, shift, slow                       +17.002 ns
clock latency (clk_core mean, slow)      2.218 ns
clock skew (slow)                        0.238 ns
static drop                              0.105% (1.26 mV)
power on the workload                    67.98 mW
cells synthesized                        56,403
standard-cell area                       1.0594 mm2
die area (bounding box of the L)         5,668,200 um2
DRC, LVS, router, antenna                0, clean, 0, 0
line and branch coverage                 99.6%, 99.2%
mutants caught, all and control          96.7%, 95.0%
RTL simulation, twelve runs              26.2 s
======================================== ====================

The own checks on the same build gave: the latest ``clk_core`` sink at 2.474 ns at slow, flops'
skew 0.238 ns, the worst ``sram_clk`` pin 0.055 ns early at slow and 0.027 ns at fast, hold
buffers 0.76% of the standard-cell area, all ten scan chains shifted, no unknown control output
after reset, 184 pins reached with no router violation, the hand-off SDCs within 0.02% of the
sign-off slacks with the same 568 and 574 statements, and the timing models within 23 ps of the
block's own port timing at slow and 15 ps at fast.

What the release bars leave out
-------------------------------

The sign-off command's notes on the DRC check: at a release of over 10,000 cells it runs the
kit's main rules (590 KLayout rules here) but not its extra ones, and it checks neither density
nor the inside of the SRAM macros. The extra rules ran and passed in the whole runs of b3c6162
and 310a426 (closure_signoff.rst). The mutant check passed with survivors 32 and 93, both argued
in the testbench README.
