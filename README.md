# dre: Bragg disk registration engine

`dre` finds and refines the Bragg disks of a 4D-STEM diffraction pattern as the pattern is read
out. It sits behind one 256 x 256 hybrid-pixel sensor tile, takes 12-bit counts at one pixel per
100 MHz `clk_pix` cycle, and returns a 64-bit record for each programmed 16 x 16 window with the
disk's center to 1/64 px, its radius, its peak ring score and a status. A Sobel gradient and a
ring correlator find each disk's coarse position, the window's gradient patch is captured into
one of two SRAM banks, and a refinement lane fits a circle to it while the next pattern streams
in. Each level is one flat block in IHP SG13G2 with eight SRAM macros, three asynchronous clocks
(`clk_core` 115 MHz, `clk_pix` 100 MHz, `clk_cfg` 20 MHz), full scan with ten chains, clock gating
(fine-grained at `dre32` from 1.3) and a written skew schedule, on an L-shaped outline.

| Release | Level | Windows | Cells | Outline (bounding box, notch) | Release run on |
|---|---|---|---|---|---|
| 1.0 | `dre` | 17 | 56,403 | 2,820 x 2,010 um, 1,660 x 1,030 um | 8ca5137 |
| 1.1 | `dre_eco1`, ECO 1 on 1.0 | 17 | 56,403 + 1,656 spares and ties | as 1.0 | 843278f |
| 1.2 | `dre32` | 32 | 66,429 | 2,820 x 2,200 um, 1,525 x 1,220 um | 18b69ee |
| 1.3 | `dre32`, inferred clock gates | 32 | 55,795 | as 1.2 | d158d59 |

Release 1.1 adds an antenna diode on every input and 1,242 spare cells to 1.0's final database
(runs/eco1.rst). `dre32` is the engine at the planned 32 windows as a block of its own, with
exactly `dre`'s ports (specification, Derivative dre32). Release 1.3 is the same `dre32` with
1,176 clock gates inferred by synthesis, 21% less power, and the same outline and pins
(specification, Power recovery of dre32; runs/dre32_power_recovery.rst). The final DEFs of 1.0 and
1.1 are rebuilt byte for byte by every later commit, and their GDS in every record but the header
dates (runs/release_1_3.rst). The release commit of 1.3 is d158d59, and no release is tagged in
the repository; 1.2 stays buildable from 18b69ee.

<img src="doc/layout_dre32.png" width="400" alt="Routed layout of dre32: patch store in the west leg, line buffers in the south leg, notch in the northeast">

## Test command

```
signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` calls it and then checks every level: the lock, design file and testbench of dre32 and
dre32_150, the derived constraints of both, the testbench from random start states, the mutant
proofs, the divider bench, the power split's self-test, and for each level the flow through
placement with the constraint names, the placed design in both modes, equivalence of the placed
netlist with the RTL, `signoff run --early` and the floorplan check with its self-test, and the
clock gate reports of dre32 and dre32_150. The levels run side by side, each in its own build
folder and with its own logs in build/ci, beside dre's source checks and the checks that build no
level. Every step's console and the verdicts are printed in a fixed order once all have ended, and
`CI_JOBS` sets the threads of each step (4 by default).

From a clean clone of the release commit of 1.3 with an empty HOME, CI passed its 29 steps in 21.7
minutes on 4 cores, beside the release run. With dre32_150 it has 40 steps. A clean clone of the
commit that added dre32_150 to CI ran them with an empty HOME in 12.9 minutes (775 s), beside a
sign-off run and layout runs of other work, with a load average of 10 to 23 on 15 cores. 39
passed, and the source checks of dre32_150 failed in the bench run `reset_min` at the level's
6.666 ns period (FIFO sweep of `rst_pix_n` missed core cycle 2). The step stays in CI as a listed
miss.

`make signoff` rebuilds every level from a clean checkout to GDS, ECO 1 included, and runs the
sign-off command and then the project's own checks on `dre`, `dre_eco1` and `dre32` in turn
(`make signoff-dre`, `signoff-eco1` and `signoff-dre32` run one level). `make views LEVEL=...`
writes the hand-off views (doc/integration.rst).

## Tools

The sign-off command `signoff` is required: only its `SIGNOFF PASS` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step that
each runs are in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, Yosys with ABC, and
KLayout serve the pictures, the own timing and clock reports, the mutant proofs and the GDS merge.

## Targets and results

Every figure below comes from the release run of 1.3, `make signoff` on a clean checkout of
commit d158d59 (runs/release_1_3.rst), which built all three levels and signed each off with
`signoff run ... --release` and then the own checks, unless its row names another run. Release
1.2's figures are in runs/release_1_2.rst. Slow is 1.08 V and 125 C with 1.12 times the nominal
wire capacitance, fast is 1.32 V and -40 C with 0.88 times, both with 5% OCV.

| Target | Limit | 1.0 `dre` | 1.1 `dre_eco1` | 1.3 `dre32` |
|---|---|---|---|---|
| Sign-off verdict, release bars | `SIGNOFF PASS` | PASS, 30 checks | PASS, 31 checks | PASS, 30 checks |
| Setup, func, slow | >= 0 | +1.861 ns | +1.859 ns | +1.835 ns |
| Hold, func and shift, fast | >= 0 | +0.129 ns | +0.130 ns | +0.129 ns |
| Setup, scan shift at 25 MHz, slow | >= 0 | +17.00 ns | +16.94 ns | +16.72 ns |
| Disk refinement, pass gap, frames dropped | <= 2,112 cycles, <= 96, 0 | 1,986, 75, 0 | 1,986, 75, 0 | 1,986, 75, 0 |
| Windows with a record in every frame | all | 17 | 17 | 32 |
| Cells synthesized | <= 64,000 at 17 windows, <= 133,000 at 32 | 56,403 | 56,403, then 1,656 spares and ties | 55,795 (1.2: 66,429) |
| Clock gates | no limit | 5 | 5 | 5 and 1,176 inferred, over 54.6% of the flops |
| Die area, bounding box of the L | locked goal | 5,668,200 um2 | 5,668,200 um2 | 6,204,000 um2 |
| Utilization of the L's core, routed | 52% +- 2 (dre32 from 1.3: <= 54%) | 52.9% | 53.5% | 52.2% |
| `clk_core` latest sink, flop skew, slow | <= 2.7 ns, <= 0.6 ns | 2.474, 0.238 ns | 2.477, 0.240 ns | 2.541, 0.335 ns |
| `sram_clk` against its plan, slow and fast | +-0.1 ns | -0.055, -0.027 ns | -0.056, -0.027 ns | +0.039, -0.022 ns |
| Hold buffers | < 10% of cell area | 0.76% | 0.74% | 1.20% |
| Static IR drop | <= 1.5% | 0.105% | 0.105% | 0.042% |
| Power on the workload, typical (estimate) | dre32 from 1.3: <= 61.0 mW | 67.98 mW | 67.99 mW | 59.98 mW (1.2: 76.24) |
| DRC (main rules), LVS, antennas, router | clean | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0% | 96.7%, 95.0% | 90.0%, 95.0% |
| Testbench, twelve runs together | < 40 s | 21.2 s | 29.7 s | 23.8 s |
| Scan chains, all flops, none mixing clocks | 10 | 10 (1,028 to 1,029, 254, 79) | as 1.0, 138 spare flops off the chains | 10 (1,210 to 1,211, 254, 79) |
| Inputs with a diode joined no higher than their gates | 76 | not checked (no diodes) | 76 | 76 |
| Spares, share and farthest flop | 1% to 2%, <= 250 um | none | 1.88%, 197.8 um | 1.81%, 219.2 um |
| Pins reached from outside the L | all 184 | 184 | 184, and with 1,000 um wires no antenna repair | 184, and with 1,000 um wires no antenna repair |
| Hand-off SDCs and timing models against the block | within 2%, 30 ps | pass | pass | pass |
| Models against 1.0's | within 10 ps | equal | 99 of 1,442 arcs beyond (listed) | does not apply |

## Status

Signed off: the release run of 1.3 gave `SIGNOFF PASS` with the release bars at all three
levels, and every own check passed apart from the model compare of 1.1, which signoff/pending
lists. `make signoff` took 90 minutes and exited with status 2, on that one listed miss.

Closed in 1.3: 1,176 clock gates inferred on dre32, proved equal to the RTL with synthesis's
hints, their test enables on `scan_en` (chain check, scan shift), the tree built through them
within budget, the gating checks timed (`make gating-checks`), the floorplan ceiling, and 59.98 mW
against the goal of 61.0 mW at the first attempt (runs/dre32_power_recovery.rst, runs/power.rst).

Open:

* dre32_150's bench run `reset_min` fails at 6.666 ns: its FIFO sweep of `rst_pix_n` misses core
  cycle 2, so CI fails in the level's source checks.
* The model compare of 1.1 (signoff/pending): 99 of 1,442 arcs move more than 10 ps against 1.0,
  the largest 157 ps, because ECO 1 routed the input nets again (runs/eco1.rst).
* Surviving mutants: `dre`'s 32 and 93 and dre32's 0 and 18 are argued to change no port in the
  testbench README, and none has a finished proof (tests/proofs/README.rst).
* The patch store has no enables in the RTL and gets no gate (1.6 mW as in 1.2); the ECO stage of
  1.3 adds 1,762 hold buffers against 1.2's few hundred, not analysed.
* The sign-off command's own notes: at a release it runs the kit's main DRC rules only (the extra
  rules passed in the whole runs of 310a426, 3d9a2c7, 81822a9 and a38f59c), checks no density and
  not the inside of the SRAM macros, proves part of the RTL compare only over random cycles, and
  leaves out glitch power. Dynamic drop was not analysed.
* The hand-off timing models leave out exceptions with `-through` or `-to` and lump each clock
  port's wire (doc/integration.rst).

## Documents

* Specification, with the floorplan, clock tree, RTL freeze and the dre32 derivative: [doc/spec.rst](doc/spec.rst)
* Interface, ports and registers: [doc/interface.rst](doc/interface.rst)
* Design review table: [doc/design_review.rst](doc/design_review.rst)
* Skew schedule: [doc/skew_schedule.rst](doc/skew_schedule.rst)
* Integration notes, hand-off views and releases: [doc/integration.rst](doc/integration.rst)
* Testbench: [tb/README.rst](tb/README.rst); reference model: [model/README.rst](model/README.rst); mutant proofs: [tests/proofs/README.rst](tests/proofs/README.rst)
* Runs and their records: [runs/README.rst](runs/README.rst), with the releases in runs/release_1_0.rst, runs/eco1.rst, runs/release_1_2.rst and runs/release_1_3.rst, worst paths in runs/worst_paths.rst and power in runs/power.rst
