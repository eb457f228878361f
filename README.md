# Wavellite-EUE

Wavellite-EUE is the edge-update engine of a graph-network accelerator for a
detector's online event filter. In one pass it takes a graph of up to 1,024
nodes and 2,048 edges, computes each edge's new INT8 state with a two-layer MLP
(24 to 16 to 8) from its own state and the states of its sender and receiver,
writes the state back in place, and scatter-adds it into the receiver's
saturating INT16 sum. It is built in ASAP7 at 800 MHz as three levels: the edge
tile `eue_tile` (a hardened partition placed four times), the aggregator
`eue_agg` (a hardened partition), and the top `eue_top`, with 32 SRAM macros in
all. It comes in two revisions: the base revision, and the ECO revision, which
can prune the messages of low-scoring edges (a threshold in slot 1 of the tile
configuration window) and was made as a functional ECO on the routed tile. The
ECO revision also comes in a 900 MHz grade, laid out again at every level on
the same outlines, pins and macro places, and in a low-power implementation at
800 MHz on those outlines, in which each SRAM's clock is gated by its access,
and as a spare-cell revision laid out again with spare cells at every level,
on whose tile the first metal-only change was made (revision 3, a feature
select of pruning).

![Final layout of eue_top](doc/images/eue_top_final.png)

The picture, drawn by `flow/picture.tcl` from the final layout of the 800 MHz
top in run R21 and scaled to 800 pixels, shows the four tiles in two rows
(their abstracts), the aggregator east of the top's own region in the band
between them, and the node banks and the top's own cells in that region. The
ECO revision's top is the same layout. The 900 MHz grade's top is in
`doc/images/eue_top_900_final.png`, the low-power implementation's top, drawn
from its final layout in R24, in `doc/images/eue_top_lp_final.png`, and pictures of the routed tile and
aggregator are in `doc/floorplan.rst`. The spare cells of the spare-cell top
and of the changed tile, with the spares that the change uses in red, are
drawn by `make picture-spares` from R27's final layouts in
`doc/images/eue_top_sp_spares.png` and `doc/images/eue_tile_mo_spares.png`.

## Status

Release 1.4 adds the spare-cell revision of the ECO revision at 800 MHz,
signed off at every level, and the first metal-only change on its tile
(revision 3, a feature select of pruning), which is not signed off: it ends
SIGNOFF OPEN on one item that the sign-off command cannot pass for any
metal-only change, listed as a `tool:` row (below). Both 800 MHz revisions,
the 900 MHz grade and the low-power implementation are released as before.
Run R28, one `make release` from a clean checkout of commit 4f3caa7 with an
empty build folder and an empty home folder, rebuilt every level of both
revisions, the grade, the low-power implementation, the spare-cell revision
and the metal-only change to GDS, and gave SIGNOFF PASS with the release bars
at the eleven released configurations, SIGNOFF OPEN at the three low-power
ones (their setup goal) and at `eue_tile_mo` and `eue_top_mo` (the `[frozen]`
M1 item), which have a row in `signoff/pending` and so ran without the
release bars. `make check-release` found all 24 recorded netlists and final
layouts byte for byte those of releases 1.1 and 1.2 and of the first run of
release 1.4, R27 (commit 894bc42), whose submission did not land because CI
failed in the reference model's self-test (`runs/28_release_1_4_landing.rst`).
Every own check passed on all six builds, among them a new check that every
partition's timing view keeps its corners in order, and the placed tiles of
the grade, the low-power implementation and the spare-cell revision and the
routed changed tile were proved equal to their RTL. It took 3 h 34 min 41 s
of wall time, with 7.7 GiB of peak resident memory in one process and at
most 27.8 GiB in use on the machine. `make handoff` then wrote the views of
every build from R28's build (198 files), and every hand-off SDC passed its
check in a fresh timer (72 sessions, within 0.88 ps of the sign-off
figures). R28's figures equal R27's, but for the spare-cell top's mutants (26
of 30 against 27, at the bar, from another draw). The commits after 4f3caa7
add documents and run records; none changes a built file. Excerpts of the
sixteen sign-off reports are in `runs/excerpts/*_R28.txt`.

| configuration | what it judges | verdict (R28) |
|---|---|---|
| `eue_tile` | the base tile | SIGNOFF PASS, release |
| `eue_agg` | the aggregator, the same in both 800 MHz revisions | SIGNOFF PASS, release |
| `eue_top` | the base top with four base tiles | SIGNOFF PASS, release |
| `eue_tile_eco` | the ECO tile, `[frozen]` against the base routed tile | SIGNOFF PASS, release |
| `eue_top_eco` | the unchanged top with four ECO tiles, `[frozen]` against the base top | SIGNOFF PASS, release |
| `eue_tile_900` | the ECO tile at 900 MHz, outline and pins `[frozen]` against the ECO tile | SIGNOFF PASS, release |
| `eue_agg_900` | the aggregator at 900 MHz, outline and pins `[frozen]` against the 800 MHz one | SIGNOFF PASS, release |
| `eue_top_900` | the top at 900 MHz with four grade tiles and the grade aggregator | SIGNOFF PASS, release |
| `eue_tile_lp` | the low-power ECO tile, outline and pins `[frozen]` against the ECO tile | SIGNOFF OPEN: the setup goal at the SRAM gate latches |
| `eue_agg_lp` | the low-power aggregator, outline and pins `[frozen]` against the 800 MHz one | SIGNOFF OPEN: as the tile |
| `eue_top_lp` | the low-power top with four low-power tiles and the low-power aggregator | SIGNOFF OPEN: as the tile, and its partitions open |
| `eue_tile_sp` | the spare-cell tile, outline and pins `[frozen]` against the ECO tile | SIGNOFF PASS, release |
| `eue_agg_sp` | the spare-cell aggregator, outline and pins `[frozen]` against the 800 MHz one | SIGNOFF PASS, release |
| `eue_top_sp` | the spare-cell top with four spare-cell tiles and the spare-cell aggregator | SIGNOFF PASS, release |
| `eue_tile_mo` | the changed tile, base layers, M1, outline and pins `[frozen]` against the spare-cell tile | SIGNOFF OPEN: the `[frozen]` M1 item, a `tool:` row |
| `eue_top_mo` | the spare-cell top's layout with four changed tiles, `[frozen]` against its netlist | SIGNOFF OPEN: its partition open |

| release | run | commit | content |
|---|---|---|---|
| 1.0 | R16 | 435aba0 | both revisions at 800 MHz |
| 1.1 | R19 | 9f70e88 | the top's input hold stage, the aggregator's unit testbench in sign-off |
| 1.2 | R21 | 90cb3a3 | the 900 MHz grade, plain hand-off SDC, the 800 MHz databases unchanged |
| 1.3 | R25 | 0de2c50 | the low-power implementation (OPEN on its setup goal), the released databases unchanged |
| 1.4 | R28 | 4f3caa7 | the spare-cell revision, and the metal-only change (OPEN on a `tool:` row), the released databases unchanged (first run R27 on 894bc42, which did not land) |

The RTL of the base revision is frozen at commit fb9f91b (run record R07).
Every level has a routed database and a GDS at full size: 4 x 19,431 placed
cells in the tiles, 14,469 in the aggregator and 19,094 in the top, 111,287
in all, with 32 SRAM macros. The ECO adds 67 cells to each tile and moves
none (at most 200 added or moved). Its routed, patched tile netlist is proved
equal to the changed RTL in two steps (`make equivalence-eue_tile` with the
ECO files; R12), and so is the placed base tile in every CI run and the
grade's placed tile (`make equivalence-900`, R20) and the low-power
implementation's (`make equivalence-lp`, R24, R25), the placed spare-cell
tile against the ECO RTL (`make equivalence-sp`) and the routed changed tile
against the changed RTL (`make equivalence-mo`, R26, R27, R28), each with its
unused spare flops left unread. The spare-cell revision has 19,521 placed
cells in each tile, 13,917 in the aggregator and 19,530 in the top, 111,531
in all, 2,757 of them spares. `signoff/pending` holds the low-power
implementation's setup goal at its three levels and the changed tile's
`[frozen]` M1 item. The other open items below are margins and test
weaknesses that no check fails on.

## Targets against results at 800 MHz

Figures are the sign-off command's from run R21 (commit 90cb3a3), a
`make release` from a clean checkout, unless the run column says otherwise.
Runs R25 (commit 0de2c50), R27 (commit 894bc42) and R28 (commit 4f3caa7)
rebuilt these layouts byte for byte and gave the same figures.
Setup is at SS, 0.63 V, 100 C with 5% OCV and 35 ps uncertainty; hold at FF
with 10 ps. Where the ECO revision differs, its figure follows the base
revision's after a slash.

| target | specification | tile (base / ECO) | aggregator | top (base / ECO) | run |
|---|---|---|---|---|---|
| core clock | 1.25 ns, setup slack >= 0 at SS | +29.8 / +29.8 ps | +41.6 ps | +136.6 / +136.6 ps | R21 |
| hold | slack >= 0 at FF | +7.6 / +7.3 ps | +9.7 ps | +10.1 / +10.1 ps | R21 |
| flat timing across the hierarchy | setup and hold >= 0 | | | setup +29.8 / +29.8 ps at SS (inside each tile, `u_requant.stage0_multiplier[11]` to `stage1_high[30]`), hold +7.6 / +7.3 ps at FF (inside each tile, `u_requant.g_result[2].layer2_words[25]` to `layer1_words[25]`; in the ECO tile `u_requant.g_result[0].layer1_words[67]` to `u_params.shift2[4]`) | R21, own check |
| modes | func and shift timed | both | both | both | R21 |
| throughput | at most 8.0 cycles an edge | | | 7.999 / 7.999 (8.000 with pruning) | R21 (bench) |
| utilization | 56% | 56.3% / 56.4% | 56.1% | no target | R21 |
| outline | about 1.2:1, fixed at RTL freeze | 151.794 x 73 um | 160.326 x 88 um | 313.362 x 254.07 um, 1.233:1 | R21 (goal on die area) |
| channels between partitions | at most 10 um | | | 9.77 to 9.94 um | R21, own check |
| IR drop | 0.6% each partition, 2.4% top, 3% together | 0.39% / 0.39% | 0.28% | 1.93% / 1.96%; 2.32% / 2.35% together | R21 |
| SLVT share | at most 32% of cells | 4.1% / 4.1% | 0.1% | 4.9% | R21, own check |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 power | met | met | met | R21 |
| global-route overflow in macro channels | none | 0 / 0 | 0 | 0 | R21, own check |
| pin-access errors on SRAM pins | none | 0 / 0 | 0 | 0 | R21, own check |
| boundary clock spread | registers within 40 ps | | | at most 31.8 ps / 31.8 ps | R21, own check |
| scan | full scan, 4 chains a partition, 24 at the top | 4 x 1,178 / 3 x 1,178 + 1,186 | 4 x 627 | 24 chains, 0 mismatches in both | R21, own check |
| ECO cells added or moved | at most 200 | 67 added, 0 moved | | | R21 (goal) |
| mutants caught | 85% of 30, 70% of 20 in control (aim 28 of 30, 17 of 20) | 26, 19 / 26, 19 | 27, 17 (28, 18 with its unit testbench, not counted at a release; R18) | 27, 15 / 26, 15 | R21 |
| coverage | 90% of lines and branches | 100%, 99.5% / 100%, 99.5% | 100%, 98.6% | 98.1%, 97.0% / 98.1%, 97.1% | R21 |
| cells | about 119,000 placed, 32 macros | 19,431 (x4) / 19,485 (x4) | 14,469 | 19,094; 111,287 in all / 111,503 | R21 |

## The ECO revision at 800 and 900 MHz

The grade changes the core period to 1.111 ns and the SRAM power for the IR
analysis by 900/800; every other target is the 800 MHz one. The partition port
budgets take 60% of the period (666.6 ps at 900 MHz), and the hold window of
-55 ps stays. The 800 MHz figures are those of the ECO revision
(`eue_tile_eco`, `eue_agg`, `eue_top_eco`), all from run R21.

| figure | tile, 800 | tile, 900 | aggregator, 800 | aggregator, 900 | top, 800 | top, 900 |
|---|---|---|---|---|---|---|
| setup slack at SS | +29.8 ps | +20.1 ps | +41.6 ps | +19.9 ps | +136.6 ps | +85.8 ps |
| hold slack at FF | +7.3 ps | +7.3 ps | +9.7 ps | +5.0 ps | +10.1 ps | +10.5 ps |
| SLVT share (own check) | 4.1% | 7.8% | 0.1% | 17.2% | 4.9% | 7.1% |
| placed cells | 19,485 | 19,272 | 14,469 | 15,915 | 19,094 | 18,070 |
| utilization, final | 56.4% | 56.6% | 56.1% | 56.9% | no target | no target |
| power (`power_mw`, the top's with its partitions) | 28.9 mW | 32.3 mW | 26.1 mW | 29.3 mW | 162.9 mW | 182.4 mW |
| IR drop | 0.39% | 0.44% | 0.28% | 0.29% | 1.96% | 2.19% |
| placed cells of the whole block | | | | | 111,503 | 111,073 |

In run R21's own checks at 900 MHz, flat timing across the hierarchy reads
setup +34.0 ps at SS (inside each tile, `u_requant.stage0_multiplier[11]` to
`stage1_high[18]`) and hold +5.0 ps at FF (inside the aggregator, as in its
own run), the boundary clock spread is at most 25.5 ps, and the IR drop of the
top with its worst partition is 2.63%. Mutants and coverage equal the ECO
revision's at 800 MHz, since the RTL is the same: 26 of 30 and 19 of 20 in the
tile, 27 and 17 in the aggregator, 26 and 15 at the top. The grade's tile grew
by 24 um2 of cell area over the ECO tile, of the 170 um2 that the utilization
target leaves. Run R20 records how the grade was laid out: synthesis at
1.111 ns met the period, the partitions' input pins became the binding paths
once hold was padded, and SLVT hold buffers (1.65 to 1.7 times their
fast-corner delay at the slow corner, against 1.9 for RVT) gave the
aggregator back its setup. The power rises with the clock by about 12% at
each level.

## The low-power implementation

The low-power implementation is the ECO revision at 800 MHz with less power on
the block's own workload: each SRAM's clock comes through a gate of its own
that rests high and falls only before an access (a latch open while `clk` is
high and an OR gate, `lp/README.rst`), synthesis gates the clocks of
registers of 32 bits or more that share an enable, and the clock trees drive
from smaller leaf buffers. The function, ports, cycle behaviour, outlines,
pins and macro and partition places are the ECO revision's. The goals are
15% less `power_mw` and 10% less standard-cell power (`power_mw -
macro_power_mw`) than the ECO revision at every level, utilization within
56% +-2 in each partition, and, as the project's own bars, +10 ps of setup
at SS and +5 ps of hold at FF (specification, section *Low-power
implementation*). The ECO revision's figures are from run R21, the
low-power implementation's from run R24; power is at the typical corner on
the workload, and every SRAM figure is an estimate on the kit's SRAM model,
which has no enable-dependent power.

| figure | tile, ECO | tile, low power | aggregator, ECO | aggregator, low power | top, ECO | top, low power |
|---|---|---|---|---|---|---|
| `power_mw` (goal) | 28.917 mW | 17.083 mW, -40.9% (24.579) | 26.078 mW | 17.750 mW, -31.9% (22.166) | 162.943 mW | 98.232 mW, -39.7% (138.501) |
| SRAMs (Liberty and the limits' fixed figures) | 24.741 mW | 14.062 mW, -43.2% | 25.131 mW | 16.920 mW, -32.7% | 19.134 mW | 10.803 mW, -43.5% |
| partitions, each with its own run | | | | | 141.748 mW | 86.083 mW, -39.3% |
| clock | 1.188 mW | 0.691 mW, -41.8% | 0.428 mW | 0.337 mW, -21.3% | 0.941 mW | 0.602 mW, -36.0% |
| sequential | 2.103 mW | 1.451 mW, -31.0% | 0.398 mW | 0.361 mW, -9.3% | 0.893 mW | 0.556 mW, -37.8% |
| combinational | 0.886 mW | 0.879 mW, -0.8% | 0.121 mW | 0.132 mW, +9.1% | 0.227 mW | 0.188 mW, -17.0% |
| leakage (SRAMs included) | 0.787 mW | 0.784 mW, -0.3% | 0.519 mW | 0.520 mW, +0.2% | 0.531 mW | 0.530 mW, -0.2% |
| standard cells (goal) | 4.176 mW | 3.021 mW, -27.7% (3.758) | 0.947 mW | 0.830 mW, -12.4% (0.852) | 2.060 mW | 1.346 mW, -34.7% (1.854) |
| setup at SS, `setup_slack_ns` (goal +10 ps) | +29.8 ps | 0 ps, not met | +41.6 ps | 0 ps, not met | +136.6 ps | 0 ps, not met |
| setup at SS, SRAM gates' clock-gating checks | | +49.2 ps | | +44.0 ps | | +370.2 ps |
| hold at FF (goal +5 ps) | +7.3 ps | +7.4 ps | +9.7 ps | +10.1 ps | +10.1 ps | +8.4 ps |
| SLVT share (own check) | 4.1% | 3.4% | 0.1% | 0.5% | 4.9% | 4.4% |
| placed cells | 19,485 | 19,122 | 14,469 | 14,735 | 19,094 | 17,378 |
| cell area | 3,193.6 um2 | 3,122.3 um2 | 2,021.7 um2 | 1,965.2 um2 | 2,585.8 um2 | 2,390.7 um2 |
| utilization (54 to 58%) | 56.4% | 55.7% | 56.1% | 55.7% | no target | no target |
| IR drop | 0.39% | 0.27% | 0.28% | 0.18% | 1.96% | 1.16% |

The setup goal is not met at any level. The timer gives each SRAM gate
latch's D pin zero slack, because the latch borrows in every cycle, and the
gate's margin shows at its OR gate's clock-gating check instead. The gate
must be a latch open while `clk` is high: the locked testbench counts each
SRAM enable at the falling edge of the SRAM's own clock and counts the
clock-gate cells, and a gate whose clock rests low, or another gate cell,
fails it (design review L6, L7). The goal is listed in `signoff/pending` at
each level. Across the hierarchy, flat timing counts a borrowing latch at the
end of its borrowed path and reads +32.4 ps of setup at SS and +7.4 ps of
hold at FF, the boundary clock spread is at most 29.8 ps, and the IR drop of
the top with its worst partition is 1.43% (R25, own checks).

R22 records where the power of release 1.2 went, R23 how each change was
judged by the sign-off command's power check and what was not kept (a
synthesis gate threshold of 8 bits, `repair_timing -recover_power`, which
changed no cell, and other leaf buffers and routing adjustments), and R24 the
whole runs. The top's mutants with the top-level testbench alone are 24 of
30, under the bar of 26: two new mutants of the SRAM gate change no output.
The project's gate watches (`lp/tb`), run by the sign-off command as an extra
bench outside the release bars, bring it to 27 of 30 and 17 of 20.

## Spare cells and the metal-only change

The spare-cell revision is the ECO revision at 800 MHz laid out again with
spare cells at every level (`eue_tile_sp`, `eue_agg_sp`, `eue_top_sp`), on
the ECO revision's outlines, pins and macro and partition places, with the
same function (`CAPS` 0x0000_0210). About 2% of each level's own
standard-cell area stands in clusters of inverters, buffers, NAND2, NOR2,
AOI22, OAI22, AO22, XOR2 and scan flops with a tie cell, within 20 um of
every register, placed in a stage of their own between placement and the
clock tree (specification, section *Spare cells*). Each tile's `CAPS`
revision field comes from a kept high and low tie cell for each bit. The ECO
revision's figures are from run R21, the spare-cell revision's from run R26,
whose layouts the release runs R27 and R28 rebuilt byte for byte with the same figures
(but for the top's mutants in R28, 26 of 30 against 27).

| figure | tile, ECO | tile, spare cells | aggregator, ECO | aggregator, spare cells | top, ECO | top, spare cells |
|---|---|---|---|---|---|---|
| placed cells | 19,485 | 19,521 | 14,469 | 13,917 | 19,094 | 19,530 |
| spare cells (clusters) | | 489 (23) | | 308 (28) | | 493 (29) |
| spares by kind | | 86 AOI22, 83 INV, 52 NAND2, 52 NOR2, 48 SDFH, 46 BUFx2, 39 OAI22, 27 AO22, 25 XOR2, 8 BUFx4, 23 TIELO | | 56 INV, 28 each of SDFH, BUFx2, NAND2, NOR2, AOI22, OAI22, AO22, XOR2 and TIELO | | 87 INV, 58 each of SDFH, BUFx2, NAND2, NOR2 and AOI22, 29 each of OAI22, AO22, XOR2 and TIELO |
| spare area | | 61.5 um2, 2.01% | | 37.6 um2, 2.06% | | 62.2 um2, 2.38% |
| farthest register from a cluster (at most 20 um) | | 16.9 um | | 14.7 um | | 15.8 um |
| cell area | 3,193.6 um2 | 3,228.2 um2 | 2,021.7 um2 | 2,005.2 um2 | 2,585.8 um2 | 2,646.5 um2 |
| utilization (54 to 58%) | 56.4% | 56.7% | 56.1% | 56.0% | no target | no target |
| setup at SS | +29.8 ps | +28.5 ps | +41.6 ps | +62.5 ps | +136.6 ps | +162.3 ps |
| hold at FF | +7.3 ps | +4.0 ps | +9.7 ps | +4.1 ps | +10.1 ps | +9.4 ps |
| `power_mw` (the top's with its partitions) | 28.917 mW | 28.975 mW | 26.078 mW | 26.158 mW | 162.943 mW | 163.338 mW |
| clock power | 1.188 mW | 1.216 mW | 0.428 mW | 0.462 mW | 0.941 mW | 0.971 mW |
| flops behind a clock gate | 73.9% | 73.2% | 86.3% | 85.4% | 73.8% | 72.5% |
| IR drop | 0.39% | 0.39% | 0.28% | 0.47% | 1.96% | 1.96% |

The spare-cell levels are synthesized and placed again from the ECO RTL with
the revision ties, so their other cells differ from the ECO revision's, whose
tile was an ECO of the base tile. The spare flops add 48, 28 and 58 sinks to
the ungated clock trees. The top needs 29 clusters to reach every register
of its own, many of which stand in the channels, so its spares take 2.38% of
its own standard-cell area, above the 2% of the plan. Across the hierarchy, flat timing reads +66.3 ps of
setup at SS and +4.0 ps of hold at FF (the tile's own path to an SRAM data
pin), the boundary clock spread is at most 29.0 ps of 40, and the top with
its worst partition drops 2.43% of 3% (R26, own checks). The placed
spare-cell tile is proved equal to the ECO revision's RTL in two steps, with
its unused spare flops left unread (`make equivalence-sp`).

The metal-only change is revision 3 of the tile: a feature select of pruning
in slot 2 (`FEATURE`), `CAPS` 0x0000_0310 (specification, section
*Metal-only change*). It is made on the routed spare-cell tile by rewiring
spares alone (`eue_tile_mo`), and the top keeps the spare-cell top's layout
with the changed tile in all four places (`eue_top_mo`, its DEF equal to the
spare-cell top's by hash). `doc/metal_only_spares.rst` lists each used spare
and its new function. Figures are from run R26, equal in R27 and R28.

| figure | spare-cell tile | changed tile |
|---|---|---|
| spares used | | 101: 43 AOI22, 16 OAI22, 16 INV, 13 NOR2, 10 NAND2, 3 SDFH (35 of them make another kind's function, such as a NAND2 on an AOI22) |
| clusters of the used spares | | 65 in `wb`, 33 in `cfg`, 3 in two usual clusters |
| cells added, removed, moved or resized | | 0 |
| nets routed again | | 196 (194 that the change touched, and two neighbours) |
| masks touched | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6; M1 and every base layer unchanged |
| setup at SS | +28.5 ps | +27.1 ps (+84.0 ps on paths through used spares, flow's report) |
| hold at FF | +4.0 ps | +4.0 ps (+17.0 ps through used spares) |
| `power_mw` | 28.975 mW | 29.164 mW |
| proof against the changed RTL | | two steps, exit 0, with the three used spare flops paired to `u_params.feature[0..2]` and the 45 unused ones unread (`make equivalence-mo`) |

The sign-off command's `[frozen]` table of `eue_tile_mo` holds base layers,
outline, pins and pin order, which pass, and M1, which it fails with 184
changes: it counts each new or removed VIA12 as a change of M1, although each
via's M1 shape lies inside the cell pin that it lands on. No metal-only
change of these cells can pass that item, since every rewired spare pin
needs a new V1 cut. It is listed in `signoff/pending` as a `tool:` row, and
the project's mask check, which compares the two GDS files layer by layer,
stands in: M1 is the same. Both `eue_tile_mo` and `eue_top_mo` therefore end
SIGNOFF OPEN.

## Open items

`signoff/pending` holds the low-power implementation's setup goal at each of
its three levels and the changed tile's `[frozen]` M1 item, a `tool:` row, and
nothing else. These items are open, worst first:

- **Frozen M1 of the changed tile (`tool:` row).** The sign-off command's
  `[frozen]` check of `eue_tile_mo` counts each VIA12 that the change adds or
  removes as a change of M1 (184), although each via's M1 shape lies inside
  the cell pin that it lands on, so no metal-only change of these cells can
  pass `layers = ["M1"]`. The project's mask check stands in: it compares
  the spare-cell and the changed tile's GDS layer by layer and finds M1 and
  every base layer the same, and V1 and M2 to M6 changed; the DEF layer check
  finds no M1 wire changed. `eue_tile_mo` and `eue_top_mo` end SIGNOFF OPEN,
  not signed off. The check was tried again with signoff 1.6d on R27's build
  and in R28, and counted the same 184 changes.
- **Thin hold in the spare-cell partitions.** Hold at FF is +4.0 ps in the
  spare-cell tile and the changed tile and +4.1 ps in the spare-cell
  aggregator, against +7.3 and +9.7 ps in the ECO revision, at SRAM data pins
  and a readout link register; flat timing reads the same +4.0 ps. A hold
  margin of 12 ps in place of 8 raised it after global routing but not after
  detailed routing (R26), and was not kept.
- **The change's logic has no mutant of its own.** The sign-off command's
  draw of 30 mutants fell in inherited logic at the changed tile and top, so
  the select, its register and its read-back are judged by the revision-3
  bench's own cases and by four faults planted in copies of the changed RTL
  (R26), not by the mutant count. The changed top catches 26 of 30 and 14 of
  20 in control, at both bars (R26, R28), and the spare-cell top 26 of 30 in
  R28 (27 in R27): the draw differs between runs, and R28's mutant 27 is an
  input clock gate's enable stuck at 1 in the aggregator, power only.
- **Spares at the top above 2%.** The top needs 29 clusters to have one within
  20 um of each of its own registers, many of which stand in the channels, so
  its spares take 2.38% of its own standard-cell area.

- **Low-power setup goal not met.** `setup_slack_ns` is 0 at every level of
  the low-power implementation, at the D pin of an SRAM gate latch, which
  borrows in every cycle. The goal of +10 ps stays as the project set it and
  is listed in `signoff/pending`, so those three configurations end OPEN,
  not signed off. The gates keep +44 to +370 ps at their clock-gating
  checks, and flat timing, which counts a borrowing latch at the end of its
  borrowed path, reads +32.4 ps. The flow's setup repair also reads the
  latch ends as missing its margin and works on them without gain.
- **Low-power top mutants.** By the top-level testbench alone the top of the
  low-power implementation catches 24 of 30 mutants, under the bar of 26.
  The project's gate watches bring it to 27 of 30 as an extra bench, which
  the sign-off command counts only outside the release bars. Two survivors
  of the top-level testbench are in the SRAM gate: its enable stuck at 1
  (the SRAM clock runs every cycle, power only) and the macro's `ce_in`
  stuck at 1 (no clock edge reaches the macro while `ce` is low).
- **Low-power figures are estimates.** The kit's SRAM model has no
  enable-dependent power, so the SRAM share of every power figure, and the
  saving of the SRAM gates, rest on its per-transition clock energy.

- **Mutant aim not reached.** The sign-off bars are met at every level, but
  the aim of 28 of 30 and 17 of 20 is reached only at the aggregator, with its
  unit testbench as an extra bench, in runs without the release bars (28 and
  18, R18). The release bars count the top-level testbench alone (27 and 17).
  A side-by-side simulation of the original and each mutated design, compared
  at every output of the mutated partition and every pin of the top in every
  cycle of the twelve runs (R18), found no survivor that changes a value that
  the interface states. `patience = 4` changed no verdict (R18). The survivors
  and what each changes:

  | level | mutant | change | what changes, and why no stated rule shows it |
  |---|---|---|---|
  | tile | 2, 94 | requantization stage clock-gate enable stuck at 1 | power only: no tile output changes, since the stage registers take extra values only while their valid bits are low and every reader waits for `result_valid`. The gate watch of `make bench-watch` catches it, but the sign-off command simulates the kit's clock-gate cell from its own model |
  | tile | 26 | MAC group clock-gate enable stuck at 1 | power only, as above |
  | tile, top | 11, 24 | `fill_idle` ignores a waiting fill command | a fill command waits in the tile only behind a tile-window read that cannot yet return. START waits until the top's fill stages are empty, a drain refuses START, and APB accesses are serial, so no command waits when the ignored condition matters |
  | tile | 15 | bit 9 of `edge_done` stuck at 0 | `edge_done` passes 511 only at a tile's 512th write-back, the last possible one, and only START clears it afterwards. A tile would need more than 512 edges, which the 2,048 limit of `EDGE_COUNT` refuses |
  | aggregator, top | 18, 109 | a bank's `write_valid` inverted | timing only: `pass_done` comes one cycle late (cycle 35,711 in place of 35,710 in `workload`), so `nl_ready` rises and each readout starts one cycle late. Sums, order and readout rate are unchanged, and the interface fixes no such latency |
  | aggregator | 25 | `fire` ignores bank 2 | timing only: `pass_done`, `nl_ready` and the done bit of `STATUS` come two cycles early, when the sum banks have already taken every write (3,072 bank writes in `workload`, as without the mutant) |
  | aggregator | 27 | an input FIFO not reset | `msg_ready[1]` stays high during a core reset, while the tiles are in reset too and offer nothing. The unit testbench catches it |
  | top ECO | 27 | an input's clock-gate enable held | power only. The top's base run set it aside as such, its ECO run did not |
  | aggregator, top | 90, 17, 23 | arbiter pointers | round-robin order only: sums do not depend on the order of adds, and gather responses carry tags. In `ordering`, 17 makes `PASS_CYCLES` 0x2D in place of 0x2B, within the two cycles that the interface allows |
  | aggregator | 99 | `ready_seen` held at 1 in the command accept | after about half of the command handshakes, `busy` rises and every `msg_ready` falls one edge early. The interface bounds the fall of `msg_ready` only from below |
  | aggregator | 108 | an input FIFO's `in_ready` ignores `hold` | `msg_ready[1]` stays high during CLEAR and READOUT, when no tile offers a message. The unit testbench catches it |
  | top | 94 | an input's `ready_seen` held at 1 | `msg_ready` never falls during a pass, since an input FIFO then holds at most two entries (a message and the end marker) |
  | top | 103 | `operand_ready` forced in `layer1_go` | `PASS_CYCLES` is one cycle shorter (0x57 in place of 0x58 in `counts`). The operands are in place by the cycle in which layer 1 reads them, even with all four tiles on one node bank |
  | top | 106 | a layer-1 result clock gate ignores its reset | power only: the registers behind that gate have no reset |
  | top | 107 | an input clock gate inverts its reset | power only in operation. During a reset, `msg_ready` may stay high while the tile is in reset too |

- **Hold margin.** The smallest hold slack at FF of the 800 MHz levels is
  the tiles' own, +7.6 ps (+7.3 ps in the ECO tile), and flat timing across
  the hierarchy reads the same path at the same figure (R21). In the 900 MHz
  grade it is the aggregator's, +5.0 ps, on a scan path inside it, and flat
  timing reads the same. The top's inputs are padded to 15 ps on the
  extracted wires by a stage of their own (R17). The boundary clock spread is
  at most 31.8 ps at 800 MHz and 25.5 ps at 900 MHz of 40 ps.
- **Hand-off constraints.** A hand-off SDC refers each clock's port delays to
  one register clock pin for both corners, where the sign-off run takes the
  register nearest the mean at each corner alone. The pin is chosen to match
  the arrivals that time the inputs, so an output path's own slack may differ
  from the sign-off run's by up to 4.6 ps (the 900 MHz aggregator; each log
  gives the figure), while the worst setup and hold of every file match
  within 1 ps. The check reads the kit's sequential-cell Liberty with the
  clock gates' conditional arc removed, as the sign-off command does, because
  with the kit's file as it is OpenSTA passes no rising clock through a gate
  in shift mode (`doc/integration.rst`).
- **Equivalence.** The proof of a layout netlist runs in two steps (R12). Its
  first step lets the RTL's unknown at an entry of the tile's three-entry
  fill FIFO that the read pointer never reaches take any value, and its
  second step does not check clock and reset paths for glitches, because the
  scan chains add readers that the synthesized netlist lacks.
- **Clock-gate watches** run in the project's own builds of the testbench
  (`make bench-watch`, in CI), not in the sign-off command's benches, which
  simulate the kit's clock-gate cell from the command's own model. The SRAM
  enable watches run in every bench.
- **ECO configuration.** The `[frozen]` table of `eue_tile_eco` lists the 13
  base gates that the ECO removes by instance name. A change of the ECO
  patch must renew the list from `build/eue_tile_eco/reports/eco_cells.rpt`.
- **SRAM views.** The SRAMs have only a typical Liberty view, derated by 10%
  each way, so figures of paths at SRAM pins are estimates.
- **Reproducibility.** R16 reproduced the layouts of R11 byte for byte at
  every level, R19 those of the tile and the aggregator again, and R21 the
  netlists and final layouts of all five 800 MHz configurations of R19, and
  the grade's final layouts of R20. R25 reproduced all fifteen of those
  files and the low-power implementation's layouts of R24, and R27 all fifteen
  again and the spare-cell and changed layouts of R26, and R28 all 24 again. An
  earlier release run (R15) synthesized the top before the partitions' views
  existed, which gave a different top that failed the
  boundary clock spread (42.6 ps); the top is now synthesized only after the
  partitions' final layouts.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's self-test, the aggregator's unit testbench, the
testbench with its clock-gate and SRAM watches in Verilator, the ECO
revision's model self-test and testbench, the low-power RTL's testbench with
the project's gate watches, revision 3's model self-tests and testbench, the
design rules, testbench,
coverage and mutants of the sign-off command on the RTL of every level, the
tile's flow through placement and the equivalence proof of its placed netlist
against the RTL, the early sign-off checks of every placed level, and the
floorplan check. It took 19 min 33 s in the last rehearsal on a clean
checkout with an empty home folder (commit 4f3caa7), on a machine that the
release run R28 shared, and 17 min 2 s alone on commit ec2db12, which adds
only documents and run records to it.
CI failed on commit 4bd848b, whose generated case folder held a hand-edited
README and the planted-fault script; both were set right before R28.

Other targets:

| command | what it does |
|---|---|
| `make synth-LEVEL` | synthesizes a level into `build/LEVEL/1_synth.v`; the top waits for its partitions' final views |
| `make place-LEVEL` | runs a level through placement |
| `make gds-LEVEL views-LEVEL` | runs a level to its GDS, and writes its views |
| `make eco-eue_tile eco-eue_top` | the ECO on the routed tile, and the top merged with the ECO tile |
| `make equivalence-eue_tile EQ_NETLIST=NAME` | proves a netlist of the tile equal to its RTL, in two steps |
| `make grade-900` | lays out every level of the ECO revision's 900 MHz grade in `build/g900` |
| `make g900-TARGET` | runs a level target in the grade, such as `make g900-place-eue_tile` or `make g900-classes-eue_agg` |
| `make classes-LEVEL` | the worst paths of a placed level by class (SRAM, control, datapath, port, partitions) |
| `make grade-lp` | lays out every level of the low-power implementation in `build/lp` |
| `make lp-TARGET` | runs a level target of the low-power implementation, such as `make lp-place-eue_tile` |
| `make lp-src lp-bench` | the low-power RTL in `build/lp/src`, and the locked testbench on it with the gate watches |
| `make lp-function`, `make lp-watch-bad` | the sign-off command's function checks on the low-power RTL; the gate watches failing on broken copies |
| `make grade-sp`, `make sp-TARGET` | lays out every level of the spare-cell revision in `build/sp`, or runs one level target, such as `make sp-spare-eue_tile` |
| `make mo-eue_tile mo-eue_top` | the metal-only change on the routed spare-cell tile in `build/mo/eue_tile`, and the spare-cell top with the changed tile |
| `make mo-src mo-test` | the revision-3 sources in `build/mo/src`, their model self-tests and the twelve bench runs |
| `make equivalence-sp`, `make equivalence-mo` | the placed spare-cell tile against the ECO RTL, and the changed tile against the changed RTL, in two steps |
| `make own-checks-sp`, `make own-checks-mo` | the own checks with the spare check, and for the change also the mask check and the top's DEF hash |
| `make mo-spare-table MO_RUN=RUN` | writes `doc/metal_only_spares.rst` from the changed tile's list of used spares |
| `make power-table` | splits the power of sign-off runs by level, unit and class of cell (`POWER_CONFIGS`, `POWER_RUNS`) |
| `make signoff` | rebuilds both revisions, the grade, the low-power implementation, the spare-cell revision and the metal-only change to GDS, runs the sign-off command on all sixteen configurations, compares the released databases with their hashes, then runs the own checks on every build and the tile proofs of the grade, the low-power implementation, the spare-cell revision and the change |
| `make release` | `make signoff` with the release bars; a configuration with rows in `signoff/pending`, or a top whose partition has one, runs without them |
| `make check-release` | compares the netlists and final layouts of the five 800 MHz configurations, the three grade configurations, and the spare-cell revision and the change with `flow/release_800.sha256`, `flow/release_900.sha256` and `flow/release_spare.sha256` (24 files) |
| `make equivalence-900`, `make equivalence-lp` | proves the grade's or the low-power implementation's placed tile equal to its RTL, in two steps |
| `make handoff` | writes GDS, LEF, Liberty, netlist, SPEF and plain SDC of every level of both revisions, the grade, the low-power implementation, the spare-cell revision and the metal-only change into `build/handoff/base`, `eco`, `g900`, `lp`, `sp` and `mo`, and checks each SDC in a timer session of its own (`make check-handoff-sdc`) |
| `make own-checks`, `make own-checks-eco`, `make own-checks-900`, `make own-checks-lp` | the project's own checks of targets that the sign-off command does not measure |
| `make own-checks-bad` | shows each own check failing on its bad input |
| `make check-views` | checks that every partition's and top's timing view keeps fast below typical below slow on each arc and was written without a driving cell (one of the own checks; `check-views-bad` writes a fast view with the slow delays) |
| `make mo-faults` | plants four faults in copies of the revision-3 RTL and requires the bench to fail on each |
| `make eco-src eco-test` | the ECO revision's patched sources in `build/eco/src`, and their model and testbench runs |
| `make model` | the aggregator's protocol models (needs the Debian package `rumur`; outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

A stage is redone only when the hash of its inputs changes. `build/` may be a
link to a folder elsewhere. The ECO revision's RTL, testbench and model
changes are patches in `eco/`, applied to a copy, so that the base revision's
files stay as they were frozen.

## What you need

- The sign-off command `signoff` (1.6d), which is the project's sign-off. Only
  its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in `tools/README.rst`. Everything that names them stands
  in `tools/`.
- OpenROAD and OpenSTA (pictures, flat timing, hand-off SDC), KLayout with its Python module
  (GDS merge), Verilator, Icarus Verilog (scan shift), and the ASAP7 platform
  of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) for the model and the own checks.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the specification, with its floorplan, clocking, the functional ECO, the 900 MHz grade and the low-power implementation |
| `doc/interface.rst` | every port and register of both revisions, fully enough to verify from |
| `doc/design_review.rst` | the review findings of the plan, the ECO plan, release 1.1, the grade plan and the low-power plan, and the test or run covering each |
| `doc/integration.rst` | notes for chip integration of both revisions |
| `doc/floorplan.rst`, `doc/layout_flow.rst` | the floorplan, the layout stages and the ECO stage |
| `doc/checks.rst` | the project's own checks |
| `eco/README.rst` | the ECO revision's patches |
| `lp/README.rst` | the low-power implementation's SRAM clock gate, its patch and its gate watches |
| `sp/README.rst` | the spare-cell revision's revision ties |
| `mo/README.rst` | the metal-only change's bench, model, RTL patch and layout stage |
| `doc/metal_only_spares.rst` | each spare that the metal-only change uses, and its new function (generated) |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
