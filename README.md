# dre: Bragg disk registration engine

`dre` finds and refines the Bragg disks of a 4D-STEM diffraction pattern as the pattern is read
out. It sits behind one 256 x 256 hybrid-pixel sensor tile, takes 12-bit counts at one pixel per
100 MHz `clk_pix` cycle, and for each of up to 17 programmed 16 x 16 windows returns a 64-bit
record with the disk's center to 1/64 px, its radius, its peak ring score and a status. A Sobel
gradient and a ring correlator find each disk's coarse position, the window's gradient patch is
captured into one of two SRAM banks, and a refinement lane fits a circle to it while the next
pattern streams in. The block is one flat level in IHP SG13G2: about 56,500 cells, eight SRAM
macros, three asynchronous clocks (`clk_core` 115 MHz, `clk_pix` 100 MHz, `clk_cfg` 20 MHz), full
scan with ten chains, clock gating and a written skew schedule, on an L-shaped outline of
2,820 x 2,010 um with a 1,660 x 1,030 um notch in the northeast.

<img src="doc/layout.png" width="480" alt="Routed layout: patch store in the west leg, line buffers in the south leg, notch in the northeast">

## Test command

```
signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` calls it, then builds through placement (`make place`), proves the placed netlist equal
to the RTL (`make equiv`), runs `signoff run signoff/dre.toml --early` on the placed DEF and holds the
placed design to the floorplan and scan targets (`make check-floorplan`, with its self-test on bad
inputs). `make signoff` rebuilds from a clean checkout to GDS, runs the whole sign-off command and
then the project's own checks (scan shift, four-state reset, clock latencies and skew schedule,
floorplan on the routed design, IR feed points, hand-off views). `make bench-random` runs the
testbench's `random_start` run from random start states, outside CI. `make views` writes the
hand-off views, among them the scan chain list traced from the final database, and
`make views-check` reads them back against the sign-off run of the same layout
(doc/integration.rst, runs/handoff_views.rst). `make pin-reach` routes a wire from outside the L
to every signal pin of the abstract (runs/pin_reach.rst). From a
clean clone with an empty HOME, `.ci/run` took about ten minutes on 4 cores.

## Tools

The sign-off command `signoff` is required: only its `SIGNOFF PASS` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst); OpenROAD, OpenSTA and KLayout serve the pictures,
the own clock report and the GDS merge.

## Targets and results

Figures from the whole sign-off run on commit 05ec618 (runs/second_whole_signoff.rst), which gave
`SIGNOFF PASS`, unless the row names another source. Slow is 1.08 V and 125 C with 1.12 times the
nominal wire capacitance, fast is 1.32 V and -40 C with 0.88 times; both with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk_core` 115 MHz, `clk_pix` 100 MHz, `clk_cfg` 20 MHz, func mode | setup slack >= 0 | +1.921 ns (slow) | sign-off, 05ec618 |
| Hold, func and shift, every corner | hold slack >= 0 | +0.051 ns (fast) | sign-off, 05ec618 |
| Scan shift at 25 MHz | setup slack >= 0 | +16.644 ns (slow) | sign-off, 05ec618 |
| Refinement of one disk | <= 2,112 core cycles | 1,986 | bench `workload`, 05ec618 |
| Pass to pass gap | <= 96 core cycles | 75 | bench `workload`, 05ec618 |
| Frames dropped at full rate | 0 | 0 | bench `workload`, 05ec618 |
| Cells | <= 64,000 (planned 32,000) | 56,445 synthesized | sign-off, 05ec618 |
| Utilization of the L's core | 52% | 52.1% placed, 52.8% routed | `make check-floorplan`, `check-floorplan-final`, 05ec618 |
| `clk_core` insertion delay, every sink | <= 2.7 ns | 2.425 ns (slow) | `make clock-report` on sign-off extraction, 05ec618 |
| Skew among flops outside the schedule | <= 0.6 ns | 0.292 ns (slow) | same |
| `sram_clk` against its plan | within 100 ps | -0.026 ns (slow), +0.025 ns (fast) | same |
| Hold buffers | < 10% of cell area | 0.13% | same |
| Static IR drop, block's share | <= 1.5% | 0.117% | sign-off, 05ec618 |
| Power on the workload | (no limit) | 67.9 mW | sign-off, 05ec618 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | sign-off, 05ec618 |
| Line and branch coverage | >= 90% | 99.6%, 99.2% | sign-off, 05ec618 |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 100% | `signoff run --only lock,design,bench,coverage,mutants,gatesim`, 607d3d8 (see Status) |
| Scan chains | 10, none mixing clocks | 10, lengths 1,028 to 1,029, 254, 79 | `make scan-shift`, 05ec618 |
| Control outputs after reset | no X | none | `make reset-xcheck` (four-state), 05ec618 |

## Status

The block is signed off: the whole sign-off runs on commits 05ec618 and fd01e68 gave
`SIGNOFF PASS` in both modes at the slow, typical and fast corners, and every own check passed after it. signoff/pending
is empty. **RTL freeze** is declared at `WINDOWS` = 17 (see the specification's RTL freeze
section): from here on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline is fixed at 2,820 x 2,010 um with the 1,660 x 1,030 um notch
(die area 5,668,200 um2 over the bounding box, 3,958,400 um2 in the L).
Since those runs the testbench's `races` run has found a fault in the frozen RTL (below), so the
bench check of the next sign-off run fails until the RTL is changed; it stands in signoff/pending.

Open and unchecked:

* Mutant 32 of the sign-off draw survives. As drawn it changes no port; the argument is in the
  testbench README, and the wider fault of the same line is caught. Mutant 93 survived the
  signed-off run of 05ec618 and is caught since the rim frames were added to the `review` run, in a later commit. A
  third whole run (`make signoff`, commit fd01e68, same RTL and layout) gave `SIGNOFF PASS` with 30
  checks passed, the record within 2% of runs/signoff.csv, mutant 32 the only survivor, and every
  own check passing.
* The hand-over check of the testbench rests on a front-end depth that the specification does not
  give (listed in the testbench README).
* The sign-off command leaves out, by its own notes: DRC density, the inside of the SRAM macros
  in DRC and LVS, 192 of 28,148 RTL compare points that rest on random cycles rather than a proof,
  glitch power, some LEF58_ENCLOSURE rules in the router's checker, and the crossing entry of the
  shift mode's raw resets, which is listed with its reason but not verified.
* Hold at the fast corner has 51 ps of margin (flop to flop, register write data into the
  programmed registers; see runs/worst_paths.rst).
* The static drop's worst point doubled between the two whole runs (0.061% to 0.117%, average
  unchanged). In both it lies at the clock root's delay buffers, which stand together at the
  `clk_core` pin in the notch's inner corner, where the grid's straps end; the new tree put them
  7 um lower, nearer the straps' ends. It stays far below the 1.5% share.
* The hand-off timing models leave out exceptions with `-through` or `-to` (doc/integration.rst).
* Several inputs use nearly all of their antenna allowance inside the block (pix_data[7] has a
  ratio of 195.7 against 200 on Metal2). In the pin-reach route the router lifted ten top wires to
  a higher layer for a stretch and put a diode on pix_data[7] (runs/pin_reach.rst).

## Documents

* Specification, with the floorplan, clock tree and RTL freeze: [doc/spec.rst](doc/spec.rst)
* Interface, ports and registers: [doc/interface.rst](doc/interface.rst)
* Design review table: [doc/design_review.rst](doc/design_review.rst)
* Skew schedule: [doc/skew_schedule.rst](doc/skew_schedule.rst)
* Integration notes and hand-off views: [doc/integration.rst](doc/integration.rst)
* Testbench: [tb/README.rst](tb/README.rst); reference model: [model/README.rst](model/README.rst)
* Runs and their records: [runs/README.rst](runs/README.rst); worst paths of the signed-off layout: [runs/worst_paths.rst](runs/worst_paths.rst)
