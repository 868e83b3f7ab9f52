dre32: whole sign-off
=====================

``signoff run signoff/dre32.toml --record -j 10`` on commit 81822a9, from the layout that
``make final LEVEL=dre32`` builds there, gave ``SIGNOFF PASS`` with 29 checks passed, the kit's extra
DRC rules included (``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and
``record`` wrote its 17 figures to runs/signoff.csv). The run took 52 minutes on 10 cores, DRC
46 of them. An earlier whole run on commit 0a697e4 was stopped after about 12 minutes, once the own checks
had found the clock pin diodes on tree leaves (runs/dre32_closure.rst).

::

    SIGNOFF PASS dre32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================== ============================ ==============================
Figure                                   Limit                        dre32
======================================== ============================ ==============================
Setup, func, slow                        >= 0                         +1.617 ns
Setup, func, typical and fast            >= 0                         +3.084 ns, +3.737 ns
Setup, shift, slow                       >= 0                         +16.348 ns
Hold, fast, func and shift               >= 0                         +0.104 ns
Hold, slow and typical                   >= 0                         +0.349 ns, +0.207 ns
Cells synthesized                        planned 66,500, ceiling      66,429 (61,875 without
                                         133,000                      buffers and ties)
Die area                                 <= 6,204,000 um2 (goal)      6,204,000 um2
Standard-cell area, routed               (none)                       1.263 mm2
Wire length                              (none)                       4.415 m
Static IR drop, worst net                <= 1.5%                      0.052% (VDD, 0.62 mV)
Power on the workload, typical           (none)                       76.24 mW
DRC, LVS, antenna, routing               clean                        clean
Clock slew at registers, typical         <= 150 ps                    78.7 ps
Disk cycles, pass gap, dropped frames    <= 2,112, <= 96, 0           1,986, 75, 0
Windows with a record in every frame     >= 32                        32
Coverage, lines and branches             >= 90%                       99.6%, 99.2%
Mutants caught, all and control          >= 85%, >= 70%               86.7% (26 of 30), 95% (19 of 20)
Twelve bench runs together               < 40 s                       32.0 s
======================================== ============================ ==============================

The own checks ran after it on the same build (``make own-checks LEVEL=dre32``). The clock report
on the run's extraction:

::

    slow   clk_core insertion, every sink (late)        2.512 ns       <= 2.700 ns  pass
    slow   clk_core skew among 9683 flops               0.405 ns       <= 0.600 ns  pass
    slow   sram_clk, 12 pins, miss against the plan     +0.042 ns        +-0.100 ns  pass
    fast   sram_clk, 12 pins, miss against the plan     -0.027 ns        +-0.100 ns  pass
    -      hold buffers, 696 cells, 5414 of 1263896 um2     0.43%         < 10.00%  pass

The latest sink, 2.512 ns, is within the specification's budget of 2.58 ns, and the flops' mean at
slow, 2.110 ns, is 0.11 ns under its budget.

Left out or only estimated, by the sign-off command's own notes:

* 343 of 32,513 RTL compare points rest on 20,000 random cycles rather than a proof.
* DRC density is not checked, and the SRAM macros are black boxes in DRC and LVS.
* Power leaves out glitches. The IR check is static, at the 805 assumed feed points.
* The crossing entry of the shift mode's raw resets is listed with its reason and not verified.
* The router's checker skips some LEF58_ENCLOSURE rules.

Mutants 0, 8, 18, 19 and 110 of dre32's draw survive. The testbench README gives the reasoning for
each, which is not a proof, and notes that mutant 8 changes an exact division by one LSB in three
entries of a matrix inverse without reaching any record of the cases.

Releases 1.0 and 1.1 on the same main
-------------------------------------

The final layouts of ``dre`` and ``dre_eco1`` were rebuilt after the last flow change of dre32
and are byte for byte those signed off before. The first release run of ``dre`` on this main failed
only its record check, because the workload run now also prints ``FIGURE windows``:

::

    FAIL  record       17 of 18 items passed
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_windows

``--only bench --record`` added ``bench_windows`` = 17 for both, and on commit 207630e the release
runs gave ``SIGNOFF PASS dre: 30 passed`` and ``SIGNOFF PASS dre_eco1: 31 passed``.
