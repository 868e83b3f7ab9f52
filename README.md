# dre: Bragg disk registration engine

`dre` finds and refines the Bragg disks of a 4D-STEM diffraction pattern as the pattern is read
out. It sits behind one 256 x 256 hybrid-pixel sensor tile, takes 12-bit counts at one pixel per
100 MHz `clk_pix` cycle, and returns a 64-bit record for each programmed 16 x 16 window with the
disk's center to 1/64 px, its radius, its peak ring score and a status. A Sobel gradient and a
ring correlator find each disk's coarse position, the window's gradient patch is captured into
one of two SRAM banks, and a refinement lane fits a circle to it while the next pattern streams
in. Each level is one flat block in IHP SG13G2 with eight SRAM macros, three asynchronous clocks
(`clk_core` 115 MHz, 150 MHz at `dre32_150`; `clk_pix` 100 MHz, `clk_cfg` 20 MHz), full scan with
ten chains, clock gating (fine-grained at `dre32` from 1.3) and a written skew schedule, on an
L-shaped outline.

| Release | Level | Windows | Cells | Outline (bounding box, notch) | Release run on |
|---|---|---|---|---|---|
| 1.0 | `dre` | 17 | 56,403 | 2,820 x 2,010 um, 1,660 x 1,030 um | 8ca5137 |
| 1.1 | `dre_eco1`, ECO 1 on 1.0 | 17 | 56,403 + 1,656 spares and ties | as 1.0 | 843278f |
| 1.2 | `dre32` | 32 | 66,429 | 2,820 x 2,200 um, 1,525 x 1,220 um | 18b69ee |
| 1.3 | `dre32`, inferred clock gates | 32 | 55,795 | as 1.2 | d158d59 |
| 1.4 | `dre32_150`, `clk_core` at 150 MHz (not signed off) | 32 | 54,666 | as 1.2 | fa47062 |
| 1.4.1 | `dre32_150` as 1.4, signed off with the testbench's new reset sweep | 32 | 54,666 | as 1.2 | 06a2fa8 |
| 1.5 | `dre_eco1`, ECO 1 again as a change of its own connections alone | 17 | 56,403 + 1,692 spares and ties | as 1.0 | bef7b25 |

Release 1.1 adds pin diodes and spares to 1.0, and 1.5 makes that ECO again so that every wire of
1.0 stays and the models stay within 10 ps of 1.0's (runs/eco1.rst). `dre32` is the engine at 32
windows with `dre`'s ports (specification, Derivative dre32), and 1.3 gives it 1,176 inferred clock
gates for 21% less power. `dre32_150` is that engine with `clk_core` at 150 MHz in `dre32`'s outline
(specification, Speed grade dre32_150), signed off in 1.4.1 with a new FIFO reset sweep. The final
DEFs and GDS of 1.0, 1.3 and 1.4.1 are rebuilt byte for byte by the release commit of 1.5, bef7b25
(runs/release_1_5.rst); 1.1 and 1.2 stay buildable from their commits, and no release is tagged.

<img src="doc/layout_dre32_150.png" width="400" alt="Routed layout of dre32_150: patch store in the west leg, line buffers in the south leg, notch in the northeast">

## Test command

```
signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` calls it and then runs the steps below side by side, each level in its own build folder
(`CI_JOBS` threads a step, 4 by default). `make signoff` rebuilds every level to GDS, ECO 1
included, signs off each layout in turn and then runs the mutant proofs, each part even when an
earlier one fails (`make signoff-dre`, `signoff-eco1`, `signoff-dre32`, `signoff-dre32_150` and
`signoff-proofs` run one). `make views LEVEL=...` writes the hand-off views (doc/integration.rst).

| Step | CI | `make signoff` |
|---|---|---|
| Sign-off command, then the own checks of the final layout | lock, design file and testbench of `dre`, `dre32` and `dre32_150`, coverage and mutants at `dre`, `--early` on each placed design, no own checks | whole run and own checks at all four layouts |
| Flow, and checks of the placed design: constraint names, both modes, equivalence with the RTL, floorplan check and its self-test, clock gate report (not at `dre`) | each level through placement | to GDS, with the floorplan check among the own checks |
| Derived constraints, testbench from random start states, `reset_min` over 16 seeds and five periods and the divider bench with their self-tests, power split's self-test | yes | no |
| Mutant proofs and their self-test (`make signoff-proofs`) | no | after the four levels |

CI passed its 40 steps in 589 s from a clean clone of 986d221 with an empty HOME, alone on the
machine (runs/release_1_5.rst).

## Tools

The sign-off command `signoff` is required: only its `SIGNOFF PASS` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and steps are in
[tools/README.rst](tools/README.rst); OpenROAD, OpenSTA, Yosys with ABC and KLayout do the rest.

## Targets and results

Every figure comes from the release run of 1.5, `make signoff` on a clean checkout of bef7b25
(runs/release_1_5.rst), with `--release` and then the own checks at all four levels. Slow is 1.08 V,
125 C, 1.12 times the nominal wire capacitance; fast 1.32 V, -40 C, 0.88 times; 5% OCV. `clk_core`
is 8.695 ns, and 6.666 ns at `dre32_150`.

| Target | Limit | 1.0 `dre` | 1.5 `dre_eco1` | 1.3 `dre32` | 1.4.1 `dre32_150` |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | `SIGNOFF PASS` | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | PASS, 31 checks |
| Setup, func, slow | >= 0 | +1.861 ns | +1.861 ns | +1.835 ns | +0.085 ns |
| Hold, func and shift, fast | >= 0 | +0.129 ns | +0.129 ns | +0.129 ns | +0.054 ns |
| Setup, scan shift at 25 MHz, slow | >= 0 | +17.00 ns | +17.00 ns | +16.72 ns | +16.85 ns |
| Disk refinement, pass gap, frames dropped | <= 2,112 cycles, <= 96, 0 | 1,986, 75, 0 | 1,986, 75, 0 | 1,986, 75, 0 | 1,986, 75, 0 |
| Windows with a record in every frame | all | 17 | 17 | 32 | 32 |
| Cells synthesized | <= 64,000 at 17 windows, <= 133,000 (122,000 at 150 MHz) at 32 | 56,403 | 56,403, then 1,692 spares and ties | 55,795 | 54,666 |
| Clock gates | no limit | 5 | 5 | 5 and 1,176 inferred | 5 and 1,176 inferred |
| Die area, bounding box of the L | locked goal | 5,668,200 um2 | 5,668,200 um2 | 6,204,000 um2 | 6,204,000 um2 |
| Utilization of the L's core, routed | 52% +- 2 (dre32: <= 54%, dre32_150: <= 56%) | 52.9% | 53.5% | 52.2% | 51.9% |
| `clk_core` latest sink, flop skew, slow | <= 2.7 ns, <= 0.6 ns | 2.474, 0.238 ns | 2.477, 0.238 ns | 2.541, 0.335 ns | 2.409, 0.276 ns |
| `sram_clk` against its plan, slow and fast | +-0.1 ns | -0.055, -0.027 ns | -0.055, -0.027 ns | +0.039, -0.022 ns | +0.074, +0.030 ns |
| Hold buffers | < 10% of cell area | 0.76% | 0.74% | 1.20% | 0.15% |
| Static IR drop | <= 1.5% | 0.105% | 0.105% | 0.042% | 0.051% |
| Power on the workload, typical (estimate) | dre32: <= 61.0 mW, dre32_150: <= 82.0 mW | 67.98 mW | 67.98 mW | 59.99 mW | 69.11 mW |
| DRC (main rules), LVS, antennas, router | clean | clean | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0% | 96.7%, 95.0% | 90.0%, 95.0% | 90.0%, 95.0% |
| Testbench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Scan chains, all flops, none mixing clocks | 10 | 10 (1,028 to 1,029, 254, 79) | as 1.0, 138 spare flops off the chains | 10 (1,210 to 1,211, 254, 79) | as 1.3 |
| Inputs with a diode joined no higher than their gates | 76 | not checked (no diodes) | 76, each under its input's own wire | 76 | 76 |
| Spares, share and farthest flop | 1% to 2%, <= 250 um | none | 1.92%, 235.3 um | 1.81%, 219.2 um | 1.90%, 204.1 um |
| Pins reached from outside the L | all 184 | 184 | 184, and with 1,000 um wires no antenna repair | 184, and with 1,000 um wires | 184, and with 1,000 um wires |
| Hand-off SDCs and timing models against the block | within 2%, 30 ps | pass | pass | pass | pass |
| Abstract's pins against 1.0's, or dre32's for the grade | equal | n/a, 1.0 is the reference | equal | does not apply | equal to dre32's |
| Models against 1.0's, pins | within 10 ps, 2 fF | n/a, 1.0 is the reference | 0 of 1,442 arcs beyond (worst +9.13 ps), +1.70 fF | does not apply | does not apply |
| Nets of 1.0 changed by the ECO | none, 499 rerouted | does not apply | none; 76 inputs gain a branch, 423 tie nets | does not apply | does not apply |

## Status

Signed off: `dre`, `dre_eco1` (release 1.5), `dre32` (release 1.3) and `dre32_150` (release 1.4.1),
built byte for byte as released and signed off with the release bars, every own check passing, by
the release run of 1.5, which took 134 minutes and exited with status 0.

Closed in 1.5: ECO 1's model compare. Every arc of the four models is within 10 ps of 1.0's and
every pin within 2 fF, no net of 1.0 changed, and `nets_rerouted` is a goal at 499
(runs/eco1.rst). The compares no longer count among `dre`'s own checks, where they compared 1.0
with itself.

Open:

* ECO 1's smallest margin: `res_data[48]`'s clock to output moves +9.13 ps against the 10 ps, from a
  tie net beside its flop's output (runs/eco1_diagnosis.rst).
* Surviving mutants: `dre`'s 93 (proof undecided after 240 s) and dre32's and dre32_150's 0
  (proved only at the frame sequencer's ports) and 18 (probed, not proved) are argued to change no
  port in the testbench README (tests/proofs/README.rst).
* `dre32_150`'s margins are thin: setup +0.085 ns (a tracker gate enable) and hold +0.054 ns (a
  scan path); the patch store has no enables and gets no gate; 1.3 keeps its 1,762 padded hold cells.
* The FIFO sweep needs a `clk_pix` edge 200 ps clear of `clk_core`'s, which a whole-number ratio
  such as a 2.5 ns core would not give (tb/README.rst).
* The sign-off command's notes: main DRC rules only at a release (extra rules passed in the whole
  runs of cffe9c9 and 54e760d), no density, SRAMs as black boxes, part of the RTL compare on random
  cycles, no glitch power; no dynamic drop; the hand-off models leave out `-through` and `-to`
  exceptions (doc/integration.rst).

## Documents

* Specification, with the floorplan, clock tree, RTL freeze, the dre32 derivative and its speed grade: [doc/spec.rst](doc/spec.rst)
* Interface, ports and registers: [doc/interface.rst](doc/interface.rst)
* Design review table: [doc/design_review.rst](doc/design_review.rst)
* Skew schedule: [doc/skew_schedule.rst](doc/skew_schedule.rst)
* Integration notes, hand-off views and releases: [doc/integration.rst](doc/integration.rst)
* Testbench: [tb/README.rst](tb/README.rst); reference model: [model/README.rst](model/README.rst); mutant proofs: [tests/proofs/README.rst](tests/proofs/README.rst)
* Runs and their records: [runs/README.rst](runs/README.rst), with the releases in runs/release_1_0.rst to runs/release_1_5.rst and runs/eco1.rst, the speed grade in runs/dre32_150_*.rst, worst paths in runs/worst_paths.rst and power in runs/power.rst
