# Wavellite-EUE

Wavellite-EUE is the edge-update engine of a graph-network accelerator for a
detector's online event filter. In one pass it takes a graph of up to 1,024
nodes and 2,048 edges, computes each edge's new INT8 state with a two-layer MLP
(24 to 16 to 8) from its own state and the states of its sender and receiver,
writes the state back in place, and scatter-adds it into the receiver's
saturating INT16 sum. It is built in ASAP7 at 800 MHz as three levels: the edge
tile `eue_tile` (a hardened partition placed four times), the aggregator
`eue_agg` (a hardened partition) and the top `eue_top`, with 32 SRAM macros in
all. Beside the base revision stands the ECO revision, which can prune the
messages of low-scoring edges and was made as a functional ECO on the routed
tile. The ECO revision also comes in a 900 MHz grade, a low-power
implementation and a spare-cell revision, on whose tile a metal-only change
was made (revision 3), and in an area recovery on smaller outlines.

<img src="doc/images/eue_top_final.png" width="400" alt="Final layout of eue_top">

The picture (`flow/picture.tcl`, 800 pixels) shows the final layout of the
800 MHz top of R32, which R33 to R35 rebuilt byte for byte and the ECO
revision's top shares: the four tiles in two rows, and the top region and the
aggregator in the band between them. The other tops are in `doc/implementations.rst`, the
partitions in `doc/floorplan.rst`.

## Status

Release 1.8 (commit 38052a3, run R35) is one `make release` from a clean
checkout, with the release bars at every configuration that has no row in
`signoff/pending`, at the original targets. Its RTL, scripts, layouts and
testbench are those of release 1.6.

Signed off (SIGNOFF PASS with the release bars): the nine partitions
`eue_tile`, `eue_agg`, `eue_tile_eco`, `eue_tile_900`, `eue_agg_900`,
`eue_tile_sp`, `eue_agg_sp`, `eue_tile_ar` and `eue_agg_ar`.

Not signed off: the base, ECO, 900 MHz, spare-cell and area-recovery tops end
SIGNOFF FAIL on the mutant check alone, with every other check passed. At a
release only the testbench counts, and it catches 25 of the 30 mutants drawn
at these tops, under the bar of 26. The ECO revision's top `eue_top_eco` is
one of them, so the ECO revision does not pass sign-off at every level and
the job is not done. No survivor changes a value that the interface states at
the ports, and the testbench, the design, the draw and the bar may not be
changed (open items, *Tops at a release*). The low-power configurations (their
setup goal) and the changed tile and top (the `[frozen]` M1 item, a `tool:`
row) end SIGNOFF OPEN on their rows in `signoff/pending`, which run them
without the release bars.

The recorded netlists and layouts came out byte for byte (30 files). The own
checks of the seven builds and the proofs of the routed tops ran after the
sign-off runs, but their log was lost with the machine before it was read, so
R35 records no result of them. Partition figures below are R21's, which every release
reproduced byte for byte, and top figures R35's. The run record is
`runs/35_release_1_8.rst`; every release's run, wall time and hash comparison
are in `doc/releases.rst`.

Since release 1.8, commit 5809206 has added register reads to the four-state
run and put that run in `make ci` (the RTL and the layouts are unchanged). Its
release run R36 was stopped before its end: eighteen of its nineteen
sign-off runs gave R35's verdicts and figures, `eue_top_mo`'s run and the
later steps did not end, and the four-state run of the final netlists,
run by hand on its build, passed on all seven builds
(`runs/36_four_state_reads.rst`).

The area recovery (`eue_*_ar`) is the ECO revision's RTL with 6.3%, 11.5% and
19.0% less cell area at tile, aggregator and top and a 2.6% smaller die
(R29 to R32, `doc/implementations.rst`).

| configuration | level | verdict (release 1.8, R35) |
|---|---|---|
| `eue_tile` | base tile | SIGNOFF PASS |
| `eue_agg` | aggregator of both 800 MHz revisions | SIGNOFF PASS |
| `eue_top` | base top | SIGNOFF FAIL: mutants only, 25 of 30 |
| `eue_tile_eco` | ECO tile | SIGNOFF PASS |
| `eue_top_eco` | top with four ECO tiles | SIGNOFF FAIL: mutants only, 25 of 30 |
| `eue_tile_900` | tile at 900 MHz | SIGNOFF PASS |
| `eue_agg_900` | aggregator at 900 MHz | SIGNOFF PASS |
| `eue_top_900` | top at 900 MHz | SIGNOFF FAIL: mutants only, 25 of 30 |
| `eue_tile_lp` | low-power tile | SIGNOFF OPEN: the setup goal at the SRAM gate latches |
| `eue_agg_lp` | low-power aggregator | SIGNOFF OPEN: as the tile |
| `eue_top_lp` | low-power top | SIGNOFF OPEN: as the tile, and its partitions open |
| `eue_tile_sp` | spare-cell tile | SIGNOFF PASS |
| `eue_agg_sp` | spare-cell aggregator | SIGNOFF PASS |
| `eue_top_sp` | spare-cell top | SIGNOFF FAIL: mutants only, 25 of 30 |
| `eue_tile_mo` | changed tile | SIGNOFF OPEN: the `[frozen]` M1 item, a `tool:` row |
| `eue_top_mo` | spare-cell top with four changed tiles | SIGNOFF OPEN: its partition open |
| `eue_tile_ar` | area-recovery tile | SIGNOFF PASS |
| `eue_agg_ar` | area-recovery aggregator | SIGNOFF PASS |
| `eue_top_ar` | area-recovery top | SIGNOFF FAIL: mutants only, 25 of 30 |

## Targets against results at 800 MHz

Figures are the sign-off command's from run R21 (partitions) and R35 (tops),
or the project's own checks where marked. Setup is at SS, 0.63 V, 100 C with 5% OCV and 35 ps
uncertainty, hold at FF with 10 ps. An ECO figure follows the base figure
after a slash.

| target | specification | tile | aggregator | top |
|---|---|---|---|---|
| core clock | 1.25 ns, setup slack >= 0 at SS | +29.8 / +29.8 ps | +41.6 ps | +133.4 / +133.4 ps |
| hold | slack >= 0 at FF | +7.6 / +7.3 ps | +9.7 ps | +9.1 / +9.1 ps |
| flat timing (own) | setup and hold >= 0 | | | setup +29.8 / +29.8 ps, hold +7.6 / +7.3 ps, inside each tile |
| modes | func and shift timed | both | both | both |
| throughput (bench) | at most 8.0 cycles an edge | | | 7.999 / 7.999 (8.000 with pruning) |
| utilization | 56% | 56.3% / 56.4% | 56.1% | no target |
| outline (goal on die area) | about 1.2:1, fixed at RTL freeze | 151.794 x 73 um | 160.326 x 88 um | 313.362 x 254.07 um, 1.233:1 |
| channels (own) | at most 10 um | | | 9.77 to 9.94 um |
| IR drop | 0.6% each partition, 2.4% top, 3% together | 0.39% / 0.39% | 0.28% | 1.93% / 1.96%; 2.32% / 2.35% together |
| SLVT share (own) | at most 32% of cells | 4.1% / 4.1% | 0.1% | 5.1% |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 power | met | met | met |
| macro channel overflow (own) | none | 0 / 0 | 0 | 0 |
| SRAM pin-access errors (own) | none | 0 / 0 | 0 | 0 |
| boundary clock spread (own) | registers within 40 ps | | | at most 37.3 ps / 37.2 ps |
| scan (own) | full scan, 4 chains a partition, 24 at the top | 4 x 1,178 / 3 x 1,178 + 1,186 | 4 x 627 | 24 chains, 0 mismatches in both |
| ECO cells (goal) | at most 200 added or moved | 67 added, 0 moved | | |
| mutants caught | 85% of 30, 70% of 20 in control (aim 28 of 30, 17 of 20) | 26, 19 / 26, 19 (R35) | 27, 17 (28, 18 with its unit testbench, not counted at a release; R35) | 25, 14 / 25, 15 (R35): under the bar of 26, missed |
| coverage | 90% of lines and branches | 100%, 99.5% / 100%, 99.5% | 100%, 98.6% | 97.8%, 96.8% / 97.8%, 96.8% |
| cells | about 119,000 placed, 32 macros | 19,431 (x4) / 19,485 (x4) | 14,469 | 18,799; 110,992 in all / 111,208 |

The worst paths, and the figures of the other implementations beside the ECO
revision's, are in `doc/implementations.rst`.

## Open items

In full in `doc/open_items.rst`, worst first:

- [Tops at a release](doc/open_items.rst#tops-at-a-release): release 1.8 FAIL at five tops, the ECO revision's among them, on the mutant bar alone (25 of 30 by the testbench, under a bar of 26), so the job is not done
- [Frozen M1 of the changed tile](doc/open_items.rst#frozen-m1-of-the-changed-tile), a `tool:` row (184 VIA12 read as M1)
- [Thin hold in the spare-cell partitions](doc/open_items.rst#thin-hold-in-the-spare-cell-partitions) (+4.0 ps)
- [The change's logic has no mutant of its own](doc/open_items.rst#the-change-s-logic-has-no-mutant-of-its-own)
- [Spares at the top above 2%](doc/open_items.rst#spares-at-the-top-above-2) (2.63%)
- [No noise cures in the area recovery](doc/open_items.rst#no-noise-cures-in-the-area-recovery), crosstalk not analysed
- [Thin margins of the area recovery](doc/open_items.rst#thin-margins-of-the-area-recovery)
- [Measured clock trim offsets](doc/open_items.rst#measured-clock-trim-offsets) of the area-recovery and spare-cell tops
- [Sampled design-rule windows](doc/open_items.rst#sampled-design-rule-windows)
- [Low-power setup goal not met](doc/open_items.rst#low-power-setup-goal-not-met) (0 ps against +10 ps)
- [Low-power top mutants](doc/open_items.rst#low-power-top-mutants) (23 of 30 by the testbench, under a bar of 26)
- [Weight write answered just before a core reset](doc/open_items.rst#weight-write-answered-just-before-a-core-reset), read from the RTL
- [Interface figures derived from the RTL](doc/open_items.rst#interface-figures-derived-from-the-rtl)
- [Stall counter seen only at zero](doc/open_items.rst#stall-counter-seen-only-at-zero): no run stalls an array at the top
- [Low-power figures are estimates](doc/open_items.rst#low-power-figures-are-estimates)
- [Mutant aim not reached](doc/open_items.rst#mutant-aim-not-reached)
- [Hold margin](doc/open_items.rst#hold-margin) (+7.3 ps in the ECO tile, +5.0 ps at 900 MHz)
- [Hand-off constraints](doc/open_items.rst#hand-off-constraints) (output paths up to 4.6 ps off)
- [Equivalence](doc/open_items.rst#equivalence) of tiles and tops, proved in two steps with two relaxations
- [Clock-gate watches](doc/open_items.rst#clock-gate-watches), extra benches counted outside the release bars only
- [ECO configuration](doc/open_items.rst#eco-configuration), 13 removed gates by name
- [SRAM views](doc/open_items.rst#sram-views), typical only
- [Reproducibility](doc/open_items.rst#reproducibility) of layouts between releases

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

Main targets: `synth-LEVEL`, `place-LEVEL`, `gds-LEVEL`, `eco-eue_tile`,
`grade-900`, `grade-lp`, `grade-sp`, `mo-eue_tile`, `grade-ar`, `area-table`,
`equivalence-tops`, `own-checks`, `signoff`, `release`, `check-release` and
`handoff`, each described in `doc/usage.rst`.

## What you need

- The sign-off command `signoff` (1.6d), which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in `tools/README.rst`. Everything that names them stands
  in `tools/`.
- OpenROAD and OpenSTA (pictures, flat timing, hand-off SDC), KLayout with its
  Python module (GDS merge), Verilator, Icarus Verilog (scan shift), and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) for the model and the own checks.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking,
  the functional ECO, the 900 MHz grade, the low-power implementation, the
  spare cells and the area recovery
- `doc/interface.rst`: every port and register of both revisions
- `doc/implementations.rst`: the results of every implementation side by side
- `doc/releases.rst`: every release with its run, commit and wall time
- `doc/usage.rst`: the make targets
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/floorplan.rst`, `doc/layout_flow.rst`, `doc/checks.rst`: the floorplan,
  the layout stages and the project's own checks
- `doc/metal_only_spares.rst`: each spare that the metal-only change uses
- `eco/`, `lp/`, `sp/`, `mo/`: each revision's patches and stages
- `runs/README.rst`: the table of runs, with a record of each run that
  decided something
- `tb/README.rst`: the testbench runs
- `tools/README.rst`: the tools, their versions and the step each one runs
