dre32_150: closure and sign-off at 150 MHz
==========================================

The layout of commit 335dd5f: 1.3's RTL and flow, synthesis at high effort, and the ECO stage
giving hold cells only to ends under its margin (runs/dre32_150_first_layout.rst,
runs/dre32_hold_buffers.rst). Final DEF SHA-256 1b31ff6f432e48fb..., GDS from it.

Whole sign-off run
------------------

``signoff run signoff/dre32_150.toml --record -j 8`` in the build of 335dd5f, 57 minutes, with the
kit's extra DRC rules:

::

    SIGNOFF OPEN dre32_150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the four that the locked testbench's ``reset_min`` run holds back. That run
fails on the testbench's own check that its FIFO reset sweep met every core cycle (signoff/pending,
runs/dre32_150_reset_sweep.rst): the 32 trials all give an allowed outcome, but with the bench's
seed none of them lands in core cycle 2 of ``rst_pix_n``. The two gate-level runs of ``reset_min``
fail the same way, and coverage and mutants cannot run, since each needs that run to pass first.
The other eleven bench runs pass on the RTL and on both netlists at 6.666 ns.

======================================= ================ =================== ====================
Figure (report.json)                    dre32_150        dre32 1.3           Limit or goal
======================================= ================ =================== ====================
Setup, func, slow                       +0.085 ns        +1.835 ns           >= 0
Hold, func and shift, fast              +0.054 ns        +0.129 ns           >= 0
Setup, shift, slow                      +16.85 ns        +16.72 ns           >= 0
Cells synthesized                       54,666           55,795              <= 122,000
Standard-cell area                      1.217 mm2        1.233 mm2
Static IR drop                          0.051%           0.042%              <= 1.5%
Power on the workload, typical          69.09 mW         59.98 mW            <= 82.0 mW
Disk, pass gap, dropped, windows        1,986, 75, 0, 32 1,986, 75, 0, 32    2,112, 96, 0, 32
Testbench, twelve runs                  40.2 s           21.8 s (whole run)
======================================= ================ =================== ====================

The bench time is the sign-off command's ``rtl_simulation_s``, measured while the release run
of another build shared the machine; it is no limit of the command.

The worst setup path is a gate enable of the tracker, ``u_track.in_copy`` through six buffer
stages and the peak compare into ``clockgate$_959``; the patch read follows at +0.117 ns, with
the read register clocked 0.75 ns after its macro. The worst hold is a scan path between two bits
of the patch read register on different clock branches. runs/worst_paths.rst gives the paths by
group and what limits the next grade (about 6.58 ns, the same gate enable).

Own checks
----------

Each run with ``make ... LEVEL=dre32_150`` on the same build, the clock report on the whole run's
extraction:

========================== ============================================================== ======
Check                      Figure                                                         Result
========================== ============================================================== ======
clock-report               latest sink 2.409 ns (2.7), skew 0.276 ns (0.6), sram_clk       pass
                           +0.074 / +0.030 ns (0.1), hold cells 223, 0.15% of cell area
check-floorplan(-final)    core 50.1% placed, 51.9% routed (ceiling 56%); joint 38.1% and  pass
                           41.3% (70%)
gating-checks              1,181 gates, both modes, slow and fast, none negative; worst    pass
                           setup +0.055 ns (the ``in_copy`` enables, flow's extraction),
                           worst hold +0.161 ns
scan-shift                 ten chains, every flop, counts as dre32's                       pass
reset-xcheck               RTL and netlist, each reset at its minimum length, at 6.666 ns  pass
spares-check               1,269 spares (1.90%), 423 ties, 98 clusters, farthest flop      pass
                           204.1 um (250)
pin-diodes                 76 of 76 inputs                                                 pass
pin-reach, pin-reach-long  184 pins; 1,000 um wires with no antenna repair                 pass
pin-table-check            184 pins equal doc/pins_dre32.rst                               pass
views-check                SDCs and models against the block; abstract's 186 pins and 295  pass
                           shapes equal dre32's (views-compare-grade)
power-sources-check        805 feed points match the straps                                pass
reset-sweep                eight seeds: the sweep covers every core cycle over the seeds,  pass
                           and no trial or later check fails in any seed
========================== ============================================================== ======

Hold
----

The ECO stage added 36 cells where the padding of 1.3's flow would have added 1,536, and setup
stayed at +0.026 ns by the flow's timer. Sign-off's hold at fast is +0.054 ns against +0.135 ns
with the padding (first whole run, 6175a5c's build), and both setup runs gave +0.085 ns, so the
padded cells bought hold margin but no setup was lost to them. The +0.054 ns end is a scan path,
which costs no functional setup; the flow's extraction read it about 0.06 ns more hopefully than
sign-off's does.

Whole run with the sweep of 1.4.1
---------------------------------

The testbench left the lock for release 1.4.1, and commit cffe9c9 places the FIFO reset sweep
from both clocks' edges and runs ``clk_core`` at exactly 6.666 ns (runs/dre32_150_reset_sweep.rst,
tb/README.rst). The layout is the one above, with the same DEF and GDS. ``signoff run
signoff/dre32_150.toml --record -j 8`` in that build took 59 minutes, with the kit's extra DRC
rules, while ``--only`` runs of the other levels shared the machine::

    PASS  bench        17 of 17 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  gatesim      24 of 24 items passed, 3149 s
    PASS  mutants      2 of 2 items passed, 3422 s
            note: survivor 0 (all): rtl/dre_frame.sv:441: u_dre.u_frame.copy_outer is never reset
            note: survivor 18 (all): rtl/dre_sram_2p256x32.sv:16: u_dre.u_ring.u_clk_gate.gclk inverted at pin A_CLK of u_dre.u_ring.u_lb_ring2.u_macro
            note: survivor 19 (all): rtl/dre_sync.sv:14: u_dre.u_bridge.u_request_sync.q is never reset
            note: survivor 110 (control): rtl/dre_lane_div.sv:113: bit 3 of the value after 'end else if (start) begin' inverted, ...
    PASS  faults       2 of 2 items passed, 125 s
    SIGNOFF PASS dre32_150: 30 passed; not applicable: frozen, rebuilt, levels, record

The level is signed off on this run. Its own coverage is 99.6% of lines and 99.2% of branches, and
its own mutant figures are 90.0% of all and 95.0% of control mutants. The draw is dre32's, since
the two designs differ only in the top module's name, and the survivors are dre32's four. Mutants
19 and 110 are proved equal by ``make mutant-proofs`` (tests/proofs/README.rst), and 0 and 18
stay open with the arguments in tb/README.rst. Both faults of the sweep's placement were caught by
``reset_min``, the first by "fell in core cycle 2, placed in 1" and the second by "met core cycle 1
at one point only". The twelve bench runs took 31.3 s. Power on the workload moved from 69.09 to
69.11 mW (+0.015%), of the order that a workload clocked 0.03% faster gives, since the bench ran
6.668 ns before. Every other recorded figure is unchanged. The run wrote its figures to runs/signoff.csv.
