Runs
====

One row per run that decided something. Slacks are at the slow corner in ns, area is the
standard-cell area in mm2. A record of each run is in the file named in the last column.

=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================
Date        Commit    Stage         WNS       TNS      Hold    Overflow   DRC   Area      Record
=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================
2026-12-22  e66c40a   synthesis     n/a       n/a      n/a     n/a        n/a   0.861     first_synthesis.rst
2026-12-22  820dd98   placement     +1.225    0.0      -0.652  n/a        n/a   1.026     first_synthesis.rst
2026-12-23  f8342fd   final         +1.715    0.0      +0.075  not kept   0     1.056     first_whole_signoff.rst
2026-12-23  f8342fd   sign-off      +1.689    0.0      +0.029  n/a        0     1.056     first_whole_signoff.rst
2026-12-23  05ec618   clock tree    +1.974    0.0      +0.100  n/a        n/a   1.050     first_whole_signoff.rst
2026-12-23  05ec618   global route  see note  0.0      n/a     0          n/a   1.055     first_whole_signoff.rst
2026-12-23  05ec618   final         +1.903    0.0      +0.086  0          0     1.055     first_whole_signoff.rst
2026-12-23  05ec618   sign-off      +1.921    0.0      +0.051  n/a        0     1.055     second_whole_signoff.rst
2026-12-23  fd01e68   sign-off      +1.921    0.0      +0.051  n/a        0     1.055     second_whole_signoff.rst
2026-12-23  7d225a4   pin reach     n/a       n/a      n/a     0          263   n/a       pin_reach.rst
2026-12-23  d88f887   pin reach     n/a       n/a      n/a     0          0     n/a       pin_reach.rst
2026-12-23  48afc03   hand-off      +1.453    0.0      +0.074  n/a        n/a   n/a       handoff_views.rst
2026-12-23  7d225a4   slack only    +1.453    0.0      +0.074  n/a        n/a   n/a       eco_hold.rst
2026-12-23  ff8849f   slack only    +1.453    0.0      +0.113  n/a        n/a   n/a       eco_hold.rst
2026-12-23  59e97cc   slack only    +1.615    0.0      +0.131  n/a        n/a   n/a       eco_hold.rst
2026-12-23  b3c6162   sign-off      +1.615    0.0      +0.131  n/a        0     1.060     closure_signoff.rst
2026-12-23  310a426   sign-off      +1.861    0.0      +0.129  n/a        0     1.059     closure_signoff.rst
2026-12-23  8ca5137   release       +1.861    0.0      +0.129  n/a        0     1.059     release_1_0.rst
2026-12-23  da928f6   views compare n/a       n/a      n/a     n/a        n/a   n/a       views_compare.rst
2026-12-23  3d9a2c7   ECO 1 stage   n/a       n/a      n/a     n/a        0     1.083     eco1.rst
2026-12-23  3d9a2c7   ECO sign-off  +1.859    0.0      +0.130  n/a        0     1.083     eco1.rst
2026-12-23  843278f   ECO release   +1.859    0.0      +0.130  n/a        0     1.083     eco1.rst
2026-12-23  843278f   pin reach 1mm n/a       n/a      n/a     0          0     n/a       eco1.rst
2026-12-23  0b1e405   dre32 synth   n/a       n/a      n/a     n/a        n/a   1.010     dre32_first_layout.rst
2026-12-23  0b1e405   dre32 place   +1.343    0.0      -0.638  n/a        n/a   1.201     dre32_first_layout.rst
2026-12-23  0484d85   dre32 partial +1.643    0.0      +0.131  n/a        n/a   1.265     dre32_closure.rst
2026-12-23  87e7d07   dre32 partial +1.636    0.0      +0.130  n/a        n/a   n/a       dre32_closure.rst
2026-12-23  81822a9   dre32 whole   +1.617    0.0      +0.104  n/a        0     1.263     dre32_signoff.rst
2026-12-23  81822a9   dre32 clock   n/a       n/a      n/a     n/a        n/a   n/a       dre32_clock_plan.rst
2026-12-24  18b69ee   1.2 dre       +1.861    0.0      +0.129  n/a        0     1.059     release_1_2.rst
2026-12-24  18b69ee   1.2 dre_eco1  +1.859    0.0      +0.130  n/a        0     1.083     release_1_2.rst
2026-12-24  18b69ee   1.2 dre32     +1.617    0.0      +0.104  n/a        0     1.263     release_1_2.rst
2026-12-24  18b69ee   worst paths   +1.617    0.0      +0.104  n/a        n/a   n/a       worst_paths.rst
2026-12-24  18b69ee   power         n/a       n/a      n/a     n/a        n/a   n/a       power.rst
2026-12-24  ff82af0   1.3 synthesis n/a       n/a      n/a     n/a        n/a   n/a       dre32_power_recovery.rst
2026-12-24  ff82af0   1.3 power     n/a       n/a      n/a     n/a        n/a   n/a       dre32_power_recovery.rst
2026-12-24  81d5682   1.3 whole     +1.397    0.0      +0.119  n/a        0     1.232     dre32_power_recovery.rst
2026-12-24  2069f33   1.3 slack     +1.769    0.0      +0.135  n/a        n/a   n/a       dre32_power_recovery.rst
2026-12-24  a38f59c   1.3 clock     +1.972    0.0      +0.100  n/a        n/a   n/a       dre32_power_recovery.rst
2026-12-24  a38f59c   1.3 slack     +1.835    0.0      +0.129  n/a        n/a   n/a       dre32_power_recovery.rst
2026-12-24  a38f59c   1.3 whole     +1.835    0.0      +0.129  n/a        0     1.233     dre32_power_recovery.rst
2026-12-24  d158d59   1.3 dre       +1.861    0.0      +0.129  n/a        0     1.059     release_1_3.rst
2026-12-24  d158d59   1.3 dre_eco1  +1.859    0.0      +0.130  n/a        0     1.083     release_1_3.rst
2026-12-24  d158d59   1.3 dre32     +1.835    0.0      +0.129  n/a        0     1.233     release_1_3.rst
2026-12-24  25475fb   hold ECO      +1.836    0.0      +0.082  n/a        n/a   1.220     dre32_hold_buffers.rst
2026-12-24  e8d28fc   reset sweep   n/a       n/a      n/a     n/a        n/a   n/a       dre32_150_reset_sweep.rst
2026-12-24  7b12ef5   150 synth     n/a       n/a      n/a     n/a        n/a   1.926     dre32_150_first_layout.rst
2026-12-24  7b12ef5   150 place     -0.626    -159.3   n/a     n/a        n/a   1.141     dre32_150_first_layout.rst
2026-12-24  7b12ef5   150 clock     +0.111    0.0      +0.100  n/a        n/a   n/a       dre32_150_first_layout.rst
2026-12-24  7b12ef5   150 ECO       +0.026    0.0      +0.141  n/a        0     n/a       dre32_150_first_layout.rst
2026-12-24  6175a5c   150 whole     +0.085    0.0      +0.135  n/a        0     n/a       dre32_150_first_layout.rst
2026-12-24  cc87fec   150 ECO       +0.026    0.0      +0.110  n/a        0     1.217     dre32_150_signoff.rst
2026-12-24  335dd5f   150 whole     +0.085    0.0      +0.054  n/a        0     1.217     dre32_150_signoff.rst
2026-12-24  fa47062   1.4 dre       +1.861    0.0      +0.129  n/a        0     1.059     release_1_4.rst
2026-12-24  fa47062   1.4 dre_eco1  +1.859    0.0      +0.130  n/a        0     1.083     release_1_4.rst
2026-12-24  fa47062   1.4 dre32     +1.835    0.0      +0.129  n/a        0     1.233     release_1_4.rst
2026-12-24  fa47062   1.4 dre32_150 +0.085    0.0      +0.054  n/a        0     1.217     release_1_4.rst
2026-12-24  cffe9c9   sweep table   n/a       n/a      n/a     n/a        n/a   n/a       reset_sweep_table.rst
2026-12-24  cffe9c9   bench only    n/a       n/a      n/a     n/a        n/a   n/a       release_1_4_1.rst
2026-12-24  cffe9c9   150 whole     +0.085    0.0      +0.054  n/a        0     1.217     dre32_150_signoff.rst
2026-12-24  5204d41   mutant proofs n/a       n/a      n/a     n/a        n/a   n/a       survivors_1_4_1.rst
2026-12-25  06a2fa8   1.4.1 dre     +1.861    0.0      +0.129  n/a        0     1.059     release_1_4_1.rst
2026-12-25  06a2fa8   1.4.1 eco1    +1.859    0.0      +0.130  n/a        0     1.083     release_1_4_1.rst
2026-12-25  06a2fa8   1.4.1 dre32   +1.835    0.0      +0.129  n/a        0     1.233     release_1_4_1.rst
2026-12-25  06a2fa8   1.4.1 150     +0.085    0.0      +0.054  n/a        0     1.217     release_1_4_1.rst
2026-12-25  3fe1e38   1.1 traced    n/a       n/a      n/a     n/a        n/a   n/a       eco1_diagnosis.rst
2026-12-25  3fe1e38   kept traced   n/a       n/a      n/a     n/a        n/a   n/a       eco1_diagnosis.rst
2026-12-25  54e760d   ECO 1 stage   n/a       n/a      n/a     n/a        0     1.083     eco1.rst
2026-12-25  54e760d   1.5 traced    n/a       n/a      n/a     n/a        n/a   n/a       eco1_diagnosis.rst
2026-12-25  54e760d   ECO whole     +1.861    0.0      +0.129  n/a        0     1.083     eco1.rst
2026-12-25  bef7b25   1.5 dre       +1.861    0.0      +0.129  n/a        0     1.059     release_1_5.rst
2026-12-25  bef7b25   1.5 eco1      +1.861    0.0      +0.129  n/a        0     1.083     release_1_5.rst
2026-12-25  bef7b25   1.5 dre32     +1.835    0.0      +0.129  n/a        0     1.233     release_1_5.rst
2026-12-25  bef7b25   1.5 150       +0.085    0.0      +0.054  n/a        0     1.217     release_1_5.rst
=========== ========= ============= ========= ======== ======= ========== ===== ========= ======================

The 1.2 rows are the three levels of the release run of release 1.2, one ``make signoff`` from a
clean clone, and the worst-path and power rows read that run's sign-off folders. The
scan chain list and the scan shift check that reads it were run on the build of 7d225a4
without a new layout (scan_chain_list.rst). The slack-only rows are sign-off runs with
``--only slack,clocks`` and a few more checks, made to judge the ECO stage and the SRAM branches.
The hold ECO row is dre32's 1.3 route database taken through the ECO stage with
``ECO_HOLD_MISSED_ONLY=1`` and the final stage, and signed off with ``--only slack``.
The reset sweep row runs only the testbench, at dre32_150 and dre32, for the FIFO sweep of
reset_min. The 150 rows are the speed grade dre32_150; its synthesis row gives the area with the
macros, its placed row the ideal-clock slack before the SRAM clocks' lead, and the whole rows are
sign-off runs, those of 6175a5c and 335dd5f ended SIGNOFF OPEN on the then locked testbench's
sweep check alone, and that of cffe9c9, with the sweep of 1.4.1, SIGNOFF PASS. The sweep table row
runs only reset_min, over 16 seeds at both levels and three probe periods, and the bench-only row
is ``--only bench,coverage,mutants`` at dre, dre_eco1 and dre32 with the same bench.

Hold is the worst of the slow and fast corners, which is always the fast one here. The hand-off
row is the layout of the RTL of commit 7d225a4, timed from the hand-off views alone, and its
record says why its slacks lie below those of the signed-off layout. Stage figures
come from the flow's own reports (placement estimates, then the flow's extraction with the
platform's nominal rules); sign-off rows from the sign-off command's extraction. The overflow
column is the global router's overflow against the layers' real capacity. With the layer
adjustments of the route stage (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) the 05ec618 run
used 1,781 tracks over the adjusted capacity on 881 gcell edges, all with free tracks left, and
detailed routing converged to 0 violations in seven passes. The route log of f8342fd was not
kept. The pin reach rows route the block's abstract in a small top, and their DRC column is the
router's violation count there. The 7d225a4 row used that commit's abstract, the d88f887 row the
abstract with each pin's lane cut back, both of the same layout.
