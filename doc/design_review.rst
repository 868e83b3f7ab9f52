Design review
=============

The plan was reviewed before any design work, by working concrete cases through it, and again
through a second set of cases against the specification. Each row below is a fault that was shown
with a failing case, the fix that the specification now carries, and the test or run that covers
it. Severity is high where ordinary use breaks function or a target, medium where it breaks only
at limits or in closure. The testbench runs are named as in tb/README.rst.

First review
------------

==== ============================================ ====== ============================================ ==========================================
Row  Failing case                                 Sev.   Fix                                          Covered by
==== ============================================ ====== ============================================ ==========================================
R1   With one peak table, the next frame's scores high    One peak table per bank, kept with the       bench ``workload``: three back-to-back
     restart the entries of windows in low rows           bank until it is free.                       frames, 32 windows over all rows, every
     before the lane has read them.                                                                    record compared with the model.
R2   Chord sums that add the entering byte for    high   Each row adds the byte at column 7+w and     bench ``review`` (frame edge), records
     every row score only the left half of the           subtracts the byte at column 6-w, selected   with their peak score compared with the
     annulus.                                            statically from the radius settings.         model.
R3   The last score row leaves the correlator     high   257 closing steps after the last pixel. A    bench ``change``: an isolated frame with a
     only with the next frame's pixels, so an            bank is complete when its score stream       window at origin (234, 234), all records
     isolated frame never finishes.                      ends.                                        without further pixels.
R4   Running sums carry a radius change across    high   Settings load per frame at the load point,   bench ``change`` (work then work_b), the
     frames, and undefined macro contents make           sums and window clear at every line start,   four-state reset simulation of the RTL    
     every score unknown in four-state                   rows above row 0 are masked to zero.         and the final netlist (own check).
     simulation.
R5   Above 35 windows the lane misses every       medium The lane takes a complete bank whenever it   bench ``skip``: one frame skipped,
     other bank swap.                                    is idle; a frame is skipped only when no     FRAME_SKIP is 1, later records right.
                                                         bank is free at its start.                   ``workload`` prints dropped_frames.
                                                                                                      The hand-over check in every run, and
                                                                                                      ``races``: a bank that completes while
                                                                                                      the lane is busy is taken as soon as the
                                                                                                      lane is free.
R6   WINDOWS chosen over 16 to 48 can need ten    medium WINDOWS is chosen within 17 to 32.           First synthesis, runs/.
     macros, which do not fit the west leg.
R7   A lane with about 18 full multipliers per    medium Nine weighted moments, M and r applied in    First synthesis, cells per unit in runs/.
     pixel is too large and too dense.                   the solve, u and v stepped along the row.
R8   A clipped ring or a hot pixel drives the     high   Band weight of about 2 px, step limited to   bench ``review`` (frame clip), compared
     fit out of the patch with a clean status.           1 px a pass, stops on center outside the     with the model.
                                                         window and radius outside 1 to 8 px.
R9   An asynchronous clear from another domain    high   Reset copies pass a two-flop synchronizer    bench ``reset_core``, ``reset_pix``,
     lands inside a live domain's setup window;          and clear synchronously; bridge hold flops   ``reset_cfg``, ``reset_min`` (with its
     a write lands half applied.                         have no reset.                               sweep of ``rst_pix_n`` and ``rst_core_n``
                                                                                                      across a pixel word's FIFO crossing),
                                                                                                      ``random_start`` (``make bench-random``,
                                                                                                      each reset at 250 ns from a random
                                                                                                      start state).
R10  Gating the front end while disabled lets     high   The FIFO's read side is never gated and      bench ``disable``.
     the FIFO overwrite unread pixels.                   discards while disabled.
R11  An early macro clock of 0.8 ns does not      medium Planned lead of about 1.0 ns at slow,        Own skew-schedule and hold-buffer scripts,
     cover DIN hold at the slow corner.                  stated at both corners, delay cells on       sign-off hold in both modes at slow and
                                                         inputs still short.                          fast, first whole run in runs/.   
R12  The whole 2.5% drop limit given to the       medium The block takes 1.5%, the chip grid 1.0%.    Sign-off IR check fed at the assumed chip
     block leaves nothing for the chip's grid.                                                         grid crossings, first whole run in runs/.
==== ============================================ ====== ============================================ ==========================================

Second review
-------------

==== ============================================ ====== ============================================ ==========================================
Row  Failing case                                 Sev.   Fix                                          Covered by
==== ============================================ ====== ============================================ ==========================================
C1   The lane fitted frame N with the settings    high   Every bank keeps its own settings copy,      bench ``change``: new matrix and origins
     loaded for frame N+1.                               loaded at its frame's load point; the lane   applied while frame N is captured, frame N
                                                         reads only that copy.                        fitted with the old ones.
C2   Windows closer than 16 px were dropped as    high   Windows may overlap. Every window has its    bench ``change`` on the lattice frame with
     overlapping, so a lattice of small disks            own peak register, and each patch macro has  the overlap settings, 16 windows at one
     lost most of its windows.                           pending flags for every window half.         OX; the tracker's wait and age assertions.
C3   New settings took effect before the          high   The load point waits until the closing       bench ``change``: a window at origin row
     previous frame's last score row was                 steps that run at the frame's start have     234 with settings changed for the next
     captured.                                           left the frame sequencer.                    frame, back to back.
C4   A capture cut short by a pixel reset or a    high   A pixel reset, a disable, an early start of  bench ``reset_pix``, ``disable``,
     disable left its bank never complete.               frame or a line error aborts the capture     ``frame_errors``, ``reset_min`` (FIFO
                                                         and frees its bank at once, with no record.  sweep: no bank left busy after each
                                                                                                      ``rst_pix_n``), ``random_start``;
                                                                                                      ``races``: 28 trial frames aborted in
                                                                                                      bank 1 while bank 0 is fitted, early
                                                                                                      ``pix_sof`` in mid-row.
C5   A start of frame could load half of a        high   APPLY: a frame loads the programmed copy     bench ``regs`` and ``change``;
     two-register matrix update.                         only when APPLY is pending; writes while it  ``races``: APPLY read and written across
                                                         is pending are ignored and flagged.          the take, cycle by cycle.
C6   A core reset dropped reg_ack while reg_req   high   A core reset clears only the crossing        bench ``reset_core``, ``reset_min``,
     was high and could replay a changed request         state; reg_ack stays high until reg_req      ``random_start``, and the bridge's
     to a wrong address.                                 falls; an unacknowledged request is issued   protocol assertions.
                                                         again after the reset, once.
==== ============================================ ====== ============================================ ==========================================

Review of the derivative dre32
------------------------------

==== ============================================ ====== ============================================ ==========================================
Row  Failing case                                 Sev.   Fix                                          Covered by
==== ============================================ ====== ============================================ ==========================================
D1   The testbench fixed the expected window      high   Bench defines set the module under test and  ``signoff run signoff/dre32.toml --only
     count at 17 and instantiated ``dre``. Built         the expected window count, ``dre`` and 17    lock,design,bench`` in CI, with ``regs``
     against dre32, ``regs`` reads WINDOWS = 32          by default; dre32's design file sets         reading 32; dre's bench unchanged and
     and fails, and so do mutants and gate               ``dre32`` and 32.                            passing in CI; dre32's whole sign-off
     simulation.                                                                                      (bench, coverage, mutants, gate
                                                                                                      simulation).
D2   66,494 cells at 32 windows exceed dre's      high   dre32's planned size is about 66,500 cells   Sign-off size check of dre32; the README's
     ceiling of 64,000 before any spare.                 and its ceiling twice that, in its own       dre32 table against its own planned size.
                                                         limits; dre keeps 64,000.
D3   The extra level of hierarchy turns           medium dre32's constraints are derived from dre's   ``make sdc-match`` at both levels in CI,
     ``u_fifo.u_write_pointer_sync.meta[0]``             with the prefix ``u_dre.`` on every cell     which fails on a name that matches nothing
     into ``u_dre.u_fifo...``, so every cell             name (``make level-sdc-check``), and its     (its self-test reads the other level's
     name in the constraints, the crossing               crossing table carries the prefix.           constraints); sign-off crossings and
     table and the bench's probe matches                                                              exceptions of dre32.
     nothing.
D4   Scaling the whole L evenly gives the joint   medium The legs keep the widths that their macros   First placement of dre32
     0.048 of the 0.368 mm2 of new area, while           set, the joint is 190 um taller and the      (runs/dre32_first_layout.rst): utilization
     the tracker and frame sequencer there take          notch is set back to 30%, and the floorplan  and joint density from the floorplan check,
     all 0.177 mm2 of new cells: 94% density in          check holds the joint's density too.         congestion map and placed timing at slow.
     the joint.
==== ============================================ ====== ============================================ ==========================================

Review of the power recovery of dre32
-------------------------------------

==== ============================================ ====== ============================================ ==========================================
Row  Failing case                                 Sev.   Fix                                          Covered by
==== ============================================ ====== ============================================ ==========================================
P1   Inference gates every register that is       high   The Sobel unit and the correlator are left   Clock tree stage's latest sink and skew at
     written under a condition, so a gate and            out of inference. The clock plan gives the   slow in the run record
     its local tree (0.3 to 0.5 ns at slow)              latest sink and the skew with the gates      (runs/dre32_power_recovery.rst); the
     land on branches that have 188 ps left to           in before routing, with the patch store's    project's clock report at sign-off
     the 2.7 ns limit. 1.2's latest sink is the          read registers and the tracker and lane      (``make clock-report LEVEL=dre32``):
     patch store's read register in the west             cascades first.                              latest sink at most 2.7 ns, flop skew at
     leg (2.512 ns), so a gate stage there                                                            most 0.6 ns, ``sram_clk`` within 100 ps
     fails the limit unless the balancer takes                                                        of plan.
     it out of the buffering above. The Sobel
     unit and correlator advance on every
     pixel, under unit gates that also feed the
     line buffers' scheduled branches, so gating
     them buys little.
P2   About 5,800 flops lose their enable          medium For 1.3 the floorplan check holds the core   Floorplan check in CI on the placed dre32,
     multiplexer (about 18 um2 each), so cell            to a ceiling of 54% and the joint to its     seen to fail once on an input above the
     area falls by about 0.1 mm2 and the frozen          own limit, and records the figure. The       ceiling; utilization in the run record
     core drops to about 49.7%. The floorplan            outline stays frozen and nothing is added    (runs/dre32_power_recovery.rst).
     check's band of 52% +- 2% then fails in CI          to fill it.
     on every landing with nothing wrong.
P3   The estimate counted savings from the        low    The estimate leaves out the FIFO, the        Power by unit of 1.3 against 1.2 in the
     FIFO's write side and the register file,            crossing flops and the register file (about  power record (runs/power.rst); sign-off
     but the FIFO words are the crossing, which          57 mW instead of 55). Both sides of the      crossings check of dre32.
     stays ungated, and the register file                FIFO and every crossing flop keep their
     already sits behind its write-strobe gate.          clocks.
     About 1 mW of the promised saving cannot
     appear, and the report by unit would miss
     it.
==== ============================================ ====== ============================================ ==========================================

Review of the speed grade dre32_150
-----------------------------------

The level at 150 MHz got its own review, with the kit's SRAM Liberty and 1.3's sign-off reports
at hand, and the specification's section "Speed grade dre32_150" carries the fixes.

==== ============================================ ====== ============================================ ==========================================
Row  Failing case                                 Sev.   Fix                                          Covered by
==== ============================================ ====== ============================================ ==========================================
S1   The testbench is locked and the level named  high   Every bench run of dre32_150 (RTL, netlists, Sign-off bench, gate simulation and power
     no core period for it. At the bench's               coverage, mutants, scan shift and the power  checks of dre32_150, each with
     default of 8.695 ns the power workload of           workload) passes ``+period_ns=6.666``, which ``+period_ns=6.666`` on its command line;
     dre32_150 reports about 60 mW and passes the        the locked bench already reads.              power near 78 mW in the level's run
     goal of 82.0 mW, although the level draws                                                        record.
     about 78 mW at 150 MHz. The netlist runs,
     the FIFO at 1.5 core cycles per pixel and
     the resets inside a crossing never run at
     the new clock ratio.
S2   An RTL change put behind a parameter of the  medium A changed module is a file of its own        ``signoff run --only lock`` in CI; the
     engine edits a file of rtl/. Those 22 files         outside rtl/, listed only by the design file final DEFs of dre and dre32 byte for byte
     are locked byte for byte, so the lock check         of dre32_150. rtl/ stays byte for byte.      those of release 1.3.
     fails on the first such change, and the
     netlists of dre and dre32 can move with a
     renamed block or net.
S3   The lane's slacks were taken from 1.2 (+1.65 medium The budgets come from 1.3's own sign-off run First placement of dre32_150 at slow with
     to +1.68 ns), before 1.3 put inferred gates         and gating checks, with the endpoints below  the paths by class in its run record;
     on the lane. With an enable due 0.3 to 0.5          +1.969, +2.2 and +2.5 ns counted by unit and ``make gating-checks LEVEL=dre32_150``.
     ns early, that gives a lane deficit of up to        register (``make slack-classes``).
     -0.52 ns at 150 MHz. 1.3's own sign-off run
     gives +1.952 ns (geometry) and +1.972 ns
     (divider) and +2.100 ns at the worst gate
     enable, so the deficit is smaller, but 86
     endpoints lie within 0.23 ns of failing.
S4   A register stage in the window select spends high   An RTL change keeps every cycle count. It    The locked bench's latency checks, and the
     pass gap (75 of 96), and a split divider            restructures logic within a cycle,           throughput figures 1,986 and 75 in the
     compare spends disk cycles (1,986 of 2,112).        duplicates a register or computes a value a  sign-off bench check of dre32_150.
     Since 1,986 is 6 x (256 + 75), both draw on         cycle earlier where its inputs allow, and
     one reserve of 21 cycles per pass, and              adds no stage on a counted path.
     together they give a gap of 97 and 2,118
     cycles per disk. The locked bench is
     stricter still, since it checks the record
     latencies exactly (S+276, T+387, 331 per
     pass).
S5   The bench's FIFO reset sweep stands at fixed high   Each trial is placed from both clocks'       The sign-off bench item reset_min at every
     4.1 ns steps from the word's ``clk_pix``            edges: the word waits for the ``clk_pix``    level, on the RTL and both netlists; two
     edge. Near two-thirds of ``clk_pix`` the            edge farthest from every ``clk_core`` edge,  [[fault]]s at dre32 and dre32_150 (fixed
     core meets two phases only, so which cycles         and the reset falls at a quarter and three   steps, one point a cycle) that must fail
     the sweep reaches depends on the seed, and          quarters of its placed cycle. A trial out of it; ``make sweep-table`` over 16 seeds at
     reset_min fails at dre32_150 with a right           its cycle, or a cycle met fewer than twice   both levels and at 6.0, 7.5 and 10.0 ns.
     design. The bench also ran ``clk_core`` at          or at one point, fails the run. ``clk_core``
     6.668 ns for 6.666.                                 runs the design file's period exactly.
==== ============================================ ====== ============================================ ==========================================

What the runs of dre32_150 showed, row by row (runs/dre32_150_first_layout.rst and
runs/dre32_150_signoff.rst):

* S1: in the whole sign-off run of 335dd5f the bench, the gate-level runs and the power workload
  ran with ``+period_ns=6.666`` on their command lines. Power came out at 69.09 mW, not near 78 mW,
  because the macros' and the gated registers' activity does not scale with the clock
  (runs/power.rst). The runs at the new clock ratio found one fault of their own: the then locked
  bench's check that its FIFO reset sweep met every core cycle failed with its seed at this period
  (runs/dre32_150_reset_sweep.rst). The sweep of release 1.4.1 places two trials of each reset in
  every core cycle at any ratio and runs the exact period, and the whole run of cffe9c9 passed
  (runs/dre32_150_signoff.rst).
* S2: rtl/ is unchanged, and no module of the level is changed; the lock check passes, and the
  final DEFs of dre, dre_eco1 and dre32 are byte for byte those of release 1.3 (runs/release_1_4.rst).
* S3: at the first placement every logic class met its path; the gating checks of the final
  layout are none negative, the worst +0.055 ns at slow.
* S4: no RTL change was needed. The bench's latency checks passed in the eleven runs that reached
  them, and the workload gave 1,986 and 75.
* S5: with the sweep of cffe9c9, reset_min passed at all four levels on the RTL and at dre32_150
  on both netlists, both faults were caught by reset_min in the whole run of dre32_150, and all 80
  runs of ``make sweep-table`` met every core cycle twice at different points
  (runs/reset_sweep_table.rst). The bench's FIFO fault of the bad-input table is now caught in
  Verilator as well as in the four-state simulator (tb/README.rst).
