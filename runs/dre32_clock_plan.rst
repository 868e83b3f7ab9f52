dre32: clock plan against the built tree
========================================

The specification's dre32 section budgets the tree from release 1.0's figures and dre32's geometry.
The clock tree stage of commit 81822a9 and the clock report on the whole sign-off run's extraction
(``make clock-report LEVEL=dre32``) give:

=============================================== ============== ============== ============
Figure (slow unless named)                      Budget         Achieved       Limit
=============================================== ============== ============== ============
Root delay, clock tree stage                    <= 0.68 ns     0.557 ns       (none)
Flops' mean latency                             2.32 ns        2.110 ns       (none)
Latest ``clk_core`` sink                        2.58 ns        2.512 ns       2.7 ns
Flop skew                                       (none)         0.405 ns       0.6 ns
``sram_clk`` offset                             -1.00 ns       -0.998 ns      plan +-0.1 ns
``sram_clk`` worst pin, slow and fast           (none)         +0.042, -0.027 within 0.1 ns
Hold buffers, share of cell area                (none)         0.43%          < 10%
=============================================== ============== ============== ============

The flops' tree came out earlier than budgeted: the root delay fell by 0.12 ns as the clock pins
moved 135 um nearer the line buffers, and the larger tree added less than the 0.1 ns allowed. The
latest sink is a patch read register behind a leaf buffer for sinks across a macro
(runs/dre32_closure.rst), 0.40 ns after the mean. That is more than the 0.26 ns of release 1.0,
and the margin to the limit is 0.19 ns.
