# dre: Bragg disk registration engine

`dre` finds and refines the Bragg disks of a 4D-STEM diffraction pattern as the pattern is read
out. It sits behind one 256 x 256 hybrid-pixel sensor tile, takes 12-bit counts at one pixel per
100 MHz `clk_pix` cycle, and for each of up to 17 programmed 16 x 16 windows returns a 64-bit
record with the disk's center to 1/64 px, its radius, its peak ring score and a status. A Sobel
gradient and a ring correlator find each disk's coarse position, the window's gradient patch is
captured into one of two SRAM banks, and a refinement lane fits a circle to it while the next
pattern streams in. The block is one flat level in IHP SG13G2: about 56,400 cells, eight SRAM
macros, three asynchronous clocks (`clk_core` 115 MHz, `clk_pix` 100 MHz, `clk_cfg` 20 MHz), full
scan with ten chains, clock gating and a written skew schedule, on an L-shaped outline of
2,820 x 2,010 um with a 1,660 x 1,030 um notch in the northeast. The derivative `dre32` runs the
planned 32 windows, about 66,400 cells, in an L of its own (see Derivative dre32).

<img src="doc/layout.png" width="480" alt="Routed layout: patch store in the west leg, line buffers in the south leg, notch in the northeast">

## Test command

```
signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` calls it, then runs dre32's lock, design file and testbench
(`signoff run signoff/dre32.toml --only lock,design,bench`) and checks that dre32's constraints are
still those derived from `dre`'s (`make level-sdc-check`). It runs the testbench's `random_start` run
from random start states (`make bench-random`, seven seeds), and for each level builds through
placement (`make place LEVEL=...`), checks that every name in both modes' constraints matches the
stitched design and that the other level's constraints do not (`make sdc-match`, with its
self-test), checks the placed design in both modes, proves the placed netlist equal to the RTL
(`make equiv`), runs `signoff run --early` on the placed DEF and holds it to the floorplan and scan
targets (`make check-floorplan`, with its self-test on bad inputs). `make signoff` rebuilds from a
clean checkout to GDS and signs off `dre`, ECO 1 and `dre32` in turn, each with the whole sign-off
command and then the project's own checks (scan shift, four-state reset, clock latencies and skew
schedule, floorplan on the routed design, IR feed points, pin reach and pin table, hand-off views,
and for ECO 1 and dre32 the pin diodes, spares and the long-wire pin reach). `make views` writes the
hand-off views, among them the scan chain list traced from the final database, and
`make views-check` reads them back against the sign-off run of the same layout
(doc/integration.rst, runs/handoff_views.rst). `make pin-reach` routes a wire from outside the L
to every signal pin of the abstract (runs/pin_reach.rst). From a clean clone of 8fc3b1d with an
empty HOME, `.ci/run` passed its 23 steps in 21 minutes on 4 cores, while a whole sign-off run
of dre32 shared the machine.

## Tools

The sign-off command `signoff` is required: only its `SIGNOFF PASS` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst); OpenROAD, OpenSTA and KLayout serve the pictures,
the own clock report and the GDS merge.

## Targets and results

Figures from the release run of Release 1.0, commit 8ca5137 (runs/release_1_0.rst), built and
signed off from a clean checkout with `signoff run signoff/dre.toml --release`, which gave
`SIGNOFF PASS` with the record compared and every own check passing, unless the row names another
source. The whole run of 310a426 (runs/closure_signoff.rst) gave the same figures on the same
layout. Slow is 1.08 V
and 125 C with 1.12 times the nominal wire capacitance, fast is 1.32 V and -40 C with 0.88 times;
both with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` 115 MHz, `clk_pix` 100 MHz, `clk_cfg` 20 MHz, func mode | setup slack >= 0 | +1.861 ns (slow) | sign-off, 8ca5137 |
| Hold, func and shift, every corner | hold slack >= 0 | +0.129 ns (fast) | sign-off, 8ca5137 |
| Scan shift at 25 MHz | setup slack >= 0 | +17.002 ns (slow) | sign-off, 8ca5137 |
| Refinement of one disk | <= 2,112 core cycles | 1,986 | bench `workload`, 8ca5137 |
| Pass to pass gap | <= 96 core cycles | 75 | bench `workload`, 8ca5137 |
| Frames dropped at full rate | 0 | 0 | bench `workload`, 8ca5137 |
| Cells | <= 64,000 (planned 32,000) | 56,403 synthesized | sign-off, 8ca5137 |
| Die area (bounding box of the L) | <= 5,668,200 um2 | 5,668,200 um2 | sign-off goal, 8ca5137 |
| Utilization of the L's core | 52% | 52.0% placed, 52.9% routed | `make check-floorplan` on 310a426, `check-floorplan-final` on 8ca5137 |
| `clk_core` insertion delay, every sink | <= 2.7 ns | 2.474 ns (slow) | `make clock-report` on sign-off extraction, 8ca5137 |
| Skew among flops outside the schedule | <= 0.6 ns | 0.238 ns (slow) | same |
| `sram_clk` against its plan | within 100 ps | -0.055 ns (slow), -0.027 ns (fast) | same |
| Hold buffers | < 10% of cell area | 0.76% | same |
| Static IR drop, block's share | <= 1.5% | 0.105% | sign-off, 8ca5137 |
| Power on the workload | (no limit) | 68.0 mW | sign-off, 8ca5137 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | sign-off, 8ca5137 |
| Line and branch coverage | >= 90% | 99.6%, 99.2% | sign-off, 8ca5137 |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0% | sign-off, 8ca5137 (see Status) |
| Testbench runs together | < 40 s | 26.2 s for twelve runs | sign-off, 8ca5137 |
| Scan chains | 10, none mixing clocks | 10, lengths 1,028 to 1,029, 254, 79 | `make scan-shift`, 8ca5137 |
| Control outputs after reset | no X | none | `make reset-xcheck` (four-state), 8ca5137 |
| Hand-off SDCs against sign-off | within 2% | setup and hold within 2% | `make views-check-sdc`, 8ca5137 |
| Timing models against the block | within 30 ps | within 30 ps | `make views-check-lib`, 8ca5137 |
| Pins reached from outside the L | all 184 | 184, 0 router violations | `make pin-reach`, 8ca5137 |

## Derivative dre32

`dre32` is the engine at the planned 32 windows as a block of its own: top module `dre32`
(dre32/dre32.sv), with exactly `dre`'s ports, holding the same RTL at `WINDOWS` = 32 as `u_dre`, in
an L of 2,820 x 2,200 um with a 1,525 x 1,220 um notch (specification, Derivative dre32). Its design
file is dre32/design.json, its constraints are derived from `dre`'s with the instance prefix
(`make level-sdc`), and it has its own sign-off configuration, signoff/dre32.toml, and build folder,
build/dre32. `make final LEVEL=dre32` builds it to GDS, `make views LEVEL=dre32` writes its views,
`make own-checks LEVEL=dre32` runs its own checks, and `make signoff-dre32` does all three with the
whole sign-off. Pin diodes and spares are designed into its flow (flow/spares.tcl). Releases 1.0
and 1.1 are unchanged: their layouts are byte for byte the same after every change made for dre32.

`signoff run signoff/dre32.toml --record` on commit 81822a9 gave `SIGNOFF PASS` with 29 checks
passed, the kit's extra DRC rules included (runs/dre32_signoff.rst), and every own check passed
after it on the same build. Its release run waits until its outline is in the locked limits; until
then the outline stands as a `die_area_um2` goal in signoff/dre32.toml. On commit 207630e the release runs
`signoff run signoff/dre.toml --release` and `signoff run signoff/dre_eco1.toml --release` gave
`SIGNOFF PASS` with 30 and 31 checks passed and the record compared, after `--only bench --record`
had added the new `bench_windows` figure (17) of both to runs/signoff.csv.

<img src="doc/layout_dre32.png" width="480" alt="Routed layout of dre32: patch store in the west leg above a taller joint, line buffers in the south leg">

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow | >= 0 | +1.617 ns | sign-off, 81822a9 |
| Hold, func and shift, fast | >= 0 | +0.104 ns | sign-off, 81822a9 |
| Setup, shift, slow | >= 0 | +16.35 ns | sign-off, 81822a9 |
| Cells | planned about 66,500, ceiling 133,000 | 66,429 synthesized | sign-off, 81822a9 |
| Die area (bounding box) | <= 6,204,000 um2 (goal) | 6,204,000 um2 | sign-off goal, 81822a9 |
| Utilization of the L's core | 52% | 51.5% placed, 53.0% routed | `make check-floorplan` on 0b1e405, `check-floorplan-final` on 81822a9 |
| Joint density | <= 70% | 40.0% placed, 42.0% routed | same |
| Windows with a record in every frame | >= 32 | 32 | bench `workload`, sign-off 81822a9 |
| Disk cycles, pass gap, dropped frames | <= 2,112, <= 96, 0 | 1,986, 75, 0 | bench `workload`, sign-off 81822a9 |
| `clk_core` insertion, every sink | <= 2.7 ns | 2.512 ns (slow) | `make clock-report LEVEL=dre32`, 81822a9 |
| Flop skew outside the schedule | <= 0.6 ns | 0.405 ns (slow) | same |
| `sram_clk` against its plan | within 100 ps | +0.042 ns (slow), -0.027 ns (fast) | same |
| Hold buffers | < 10% of cell area | 0.43% | same |
| Static IR drop | <= 1.5% | 0.052% | sign-off, 81822a9 |
| Power on the workload | (no limit) | 76.2 mW | sign-off, 81822a9 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | sign-off, 81822a9 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | sign-off, 81822a9 |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 95.0% | sign-off, 81822a9 |
| Twelve bench runs together | < 40 s | 32.0 s | sign-off, 81822a9 |
| Inputs with a diode joined no higher than their gates | 76 | 76 | `make pin-diodes LEVEL=dre32`, 81822a9 |
| Spares, share and reach | 1% to 2%, <= 250 um | 1.79%, 220.3 um | `make spares-check LEVEL=dre32`, 81822a9 |
| Pin reach, plain and with 1,000 um top wires | clean, no antenna repair | clean, 0 repairs | `make pin-reach`, `pin-reach-long`, 81822a9 |
| Scan chains | 10, none mixing clocks | 10, lengths 1,210 to 1,211, 254, 79 | `make scan-shift LEVEL=dre32`, 81822a9 |

Open for dre32:

* Mutants 0, 8, 18, 19 and 110 of its draw survive. None has been shown to reach a port, and the
  reasons in the testbench README are arguments, not proofs.
* 343 of 32,513 RTL compare points rest on random cycles, and the other notes of the sign-off
  command listed under Status hold for dre32 too.
* The compares of the hand-off views with release 1.0 do not apply to its outline.
* Its clock tree stage gives sinks across a patch macro a leaf buffer of their own, a step that
  release 1.0's tree does not take (runs/dre32_closure.rst).

## Release 1.1 (ECO 1)

Release 1.1 is ECO 1 on the final database of Release 1.0, made by flow/eco1.tcl (`make eco1`,
build/dre_eco1) and signed off by signoff/dre_eco1.toml, whose [frozen] table keeps 1.0's ports,
pins, pin order, outline, clock tree, placement and logic. It adds an antenna diode beside each of
the 76 signal inputs and 1,242 spare cells in 89 clusters (1.88% of 1.0's 65,927 standard cells,
every flop within 198 um of a cluster), in free sites where fillers gave way. No cell of 1.0 moved
and none was resized or removed. The RTL, constraints and flow of 1.0 are unchanged, so `make`
still rebuilds 1.0, and `make views` now writes the views of the ECO layout (`LAYOUT=dre` gives
1.0's). The record is runs/eco1.rst; the hand-off changes are in doc/integration.rst.

The layout signed off as 1.1 is the one that flow/eco1.tcl builds at commit 3d9a2c7 and after.
`signoff run signoff/dre_eco1.toml --record` on 3d9a2c7 gave `SIGNOFF PASS` with 30 checks passed,
and the release run `signoff run signoff/dre_eco1.toml --release` on 843278f gave `SIGNOFF PASS`
with 31 checks passed and the record compared. The own checks on that layout pass except the
model compare, which is listed in signoff/pending. The release commit of 1.1 is the commit that
lands this section; no release is tagged in the repository.

| Target | Limit | 1.0 | 1.1 | Source of 1.1 |
|---|---|---|---|---|
| Setup, func, slow | record's 2% of 1.0 | +1.861 ns | +1.859 ns | sign-off release run, 843278f |
| Hold, fast | >= +0.10 ns, record's 2% | +0.129 ns | +0.130 ns | sign-off release run, 843278f |
| Setup, shift, slow | >= 0 | +17.00 ns | +16.94 ns | sign-off release run, 843278f |
| `clk_core` insertion, skew, slow | <= 2.7 ns, <= 0.6 ns | 2.474, 0.238 ns | 2.477, 0.240 ns | `make clock-report LAYOUT=dre_eco1`, 843278f |
| SRAM pins against the schedule | +-0.1 ns | -0.055 ns | -0.056 ns | `make clock-report LAYOUT=dre_eco1`, 843278f |
| Hold buffers | < 10% | 0.76% | 0.74% | `make clock-report LAYOUT=dre_eco1`, 843278f |
| DRC, LVS, router, antenna | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off whole run, 3d9a2c7 |
| IR drop, power | 1.5%, none | 0.105%, 67.98 mW | 0.105%, 67.99 mW | sign-off release run, 843278f |
| Cells moved, removed, resized | 0 | - | 0, 0, 0 | sign-off goals, 843278f |
| Cells added (spares and ties) | 659 to 1,758 | - | 1,656 | sign-off goal, 843278f |
| Spares, share and reach | 1% to 2%, <= 250 um | - | 1.88%, 197.8 um | `make spares-check LAYOUT=dre_eco1`, 843278f |
| Inputs whose diode joins no higher than their gates | 76 | 1 | 76 | `make pin-diodes LAYOUT=dre_eco1`, 843278f |
| Pin reach with 1,000 um top wires | no antenna repair, 0 violations | 69 findings, 63 jumpers, 23 diodes | 0, 0, 0 | `make pin-reach-long`, 843278f |
| LEF pin shapes against 1.0 | equal | - | equal, 186 pins | `make views-compare-pins`, 843278f |
| Model arcs against 1.0 | within 10 ps | - | 99 of 1,442 beyond (missed) | `make views-compare-models`, 843278f |
| Nets routed again | the 490 touched | - | 512 | sign-off figure `nets_rerouted`, 843278f |

With a 2.0154 um2 diode the kit's cumulative rule allows a chip wire of about 36,000 um of
minimum-width Metal2 or Metal3 on each input (runs/pin_reach.rst). Open in 1.1 besides the items
of Status:

* 99 model arcs move more than 10 ps against 1.0 (largest 157 ps on scan_out[2] at slow) because
  the input nets were routed again whole; a trial that kept their wires cut it to 29 (runs/eco1.rst).
  The chip team should time the block with the 1.1 models.
* The router moved the wires of 22 nets besides the touched ones, three of them clock nets.
* `make signoff` now signs off 1.0 and then 1.1. It was not run whole in one go for this release:
  the figures above come from the two sign-off runs named, the own checks from their make targets.

## Release 1.0

Release 1.0 is commit 8ca5137. It was signed off from a clean checkout by
`make signoff` with `signoff run signoff/dre.toml --release` as its sign-off step, which gave
`SIGNOFF PASS` with 30 checks passed, the record compared, and every own check passing
(runs/release_1_0.rst). `make` rebuilds it from its own checkout.

Closed in this release: the outline frozen in the locked limits, the ECO stage, decap cells in
the rows, the hand-over latency specified and checked, the APPLY fault found by the `races` run
and fixed, the reset tests from random start states and across the FIFO's crossing, reset edges
away from clock edges in both simulators, and hand-off views that a chip team can read alone
(stand-alone SDCs, models from their own corner's wires, a scan chain list, an abstract whose
pins can all be reached, integration notes). Open: the items listed under Status. The release
bars ran the kit's main DRC rules only, and the extra rules ran and passed in the whole run of
310a426.

## Status

The block is signed off: the release run of 8ca5137 and the whole sign-off run on commit 310a426
gave `SIGNOFF PASS` in both modes at the slow, typical and fast corners, with the locked limits (the outline's die area
among them), and every own check passed after it. signoff/pending holds one row, the model compare of Release 1.1. **RTL freeze** is
declared at `WINDOWS` = 17 (see the specification's RTL freeze section), and since then an RTL
change has needed a failing test or report named in its commit. Two were made: the hand-over
latency fix (7d225a4, the new hand-over assertions failing in `skip` and `reset_pix`) and the
APPLY fix (12eefcc, the `races` run failing). The outline is fixed at 2,820 x 2,010 um with the
1,660 x 1,030 um notch (die area 5,668,200 um2 over the bounding box, 3,958,400 um2 in the L).

Added in this round of closure:

* An ECO stage on the routed database (`make eco`, runs/eco_hold.rst), which took hold at the
  fast corner from +0.074 to +0.131 ns on the sign-off extraction without touching the clock tree.
* Decap cells in the rows, placed ahead of each detailed route (runs/decap_trial.rst).
* SRAM clock branches repeated every 1,000 um, which brought the worst macro from +0.099 to
  within 0.055 ns of the schedule.
* The testbench's `random_start` run from random start states (`make bench-random`, seven seeds),
  a reset sweep across the FIFO's crossing in `reset_min`, reset edges kept 40 ps from clock edges
  in both simulators, the `races` run with the coincidences that the interface settles and
  `GRAD_SHIFT` 0, 1, 6 and 7, and the hand-over latency checked at every hand-over.
* Hand-off views that a chip team can read alone: stand-alone SDCs, timing models from their own
  corner's parasitics, a scan chain list, an abstract whose pins can all be reached, and
  integration notes (doc/integration.rst).

Open and unchecked:

* Mutants 32 and 93 of the sign-off draw survive. As drawn neither changes a port; the arguments
  are in the testbench README.
* The hand-over check now times every first record against the front-end depth and lane timing
  that the specification gives; its remaining gaps are in the testbench README.
* The sign-off command leaves out, by its own notes: DRC density, the inside of the SRAM macros
  in DRC and LVS, 191 of 28,148 RTL compare points that rest on random cycles rather than a proof,
  glitch power, some LEF58_ENCLOSURE rules in the router's checker, and the crossing entry of the
  shift mode's raw resets, which is listed with its reason but not verified.
* The place-and-route tool's timer reads hold about 26 ps more hopeful than sign-off on scan data
  inputs; the ECO stage's 0.11 ns margin covers it (runs/eco_hold.rst).
* Dynamic drop was not analysed, so the decap cells are not credited anywhere.
* The hand-off timing models leave out exceptions with `-through` or `-to`, which the shift
  models' check waives on six reset figures where the block agrees without them, and lump each
  clock port's wire (doc/integration.rst, runs/views_compare.rst).
* In release 1.0 several inputs use nearly all of their antenna allowance inside the block; release
  1.1 protects every input with a diode (see Release 1.1).

## Documents

* Specification, with the floorplan, clock tree and RTL freeze: [doc/spec.rst](doc/spec.rst)
* Interface, ports and registers: [doc/interface.rst](doc/interface.rst)
* Design review table: [doc/design_review.rst](doc/design_review.rst)
* Skew schedule: [doc/skew_schedule.rst](doc/skew_schedule.rst)
* Integration notes and hand-off views: [doc/integration.rst](doc/integration.rst)
* Testbench: [tb/README.rst](tb/README.rst); reference model: [model/README.rst](model/README.rst)
* Runs and their records: [runs/README.rst](runs/README.rst); worst paths of the signed-off layout: [runs/worst_paths.rst](runs/worst_paths.rst)
