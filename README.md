# Wavellite-EUE

Wavellite-EUE is the edge-update engine of a graph-network accelerator for a
detector's online event filter. In one pass it takes a graph of up to 1,024
nodes and 2,048 edges, computes each edge's new INT8 state with a two-layer MLP
(24 to 16 to 8) from its own state and the states of its sender and receiver,
writes the state back in place, and scatter-adds it into the receiver's
saturating INT16 sum. It is built in ASAP7 at 800 MHz as three levels: the edge
tile `eue_tile` (a hardened partition placed four times), the aggregator
`eue_agg` (a hardened partition), and the top `eue_top`, with 32 SRAM macros in
all.

![Final layout of eue_top](doc/images/eue_top_final.png)

The picture, drawn by `flow/picture.tcl` from the final layout of run R09
(commit e487e07) and scaled to 800 pixels, shows the four tiles in two rows (their abstracts), the
aggregator east of the top's own region in the band between them, and the
node banks and the top's own cells in that region.

## Status

The RTL is frozen at commit fb9f91b (run record R07). Every level has a routed
database and a GDS at full size: 4 x 19,431 placed cells in the tiles, 14,469
in the aggregator and 19,049 in the top, 111,242 in all, with 32 SRAM
macros.

| level | sign-off verdict | run |
|---|---|---|
| `eue_tile` | SIGNOFF PASS | R08 |
| `eue_agg` | SIGNOFF PASS | R08 |
| `eue_top` | SIGNOFF PASS | R09 |

The project's own checks of the targets that the sign-off command does not
measure pass on the same layouts: boundary clock spread, flat timing in both
modes, IR drop split, SLVT share, outline and channels, routing reports, scan
shift through every chain, and the four-state run (see `doc/checks.rst`).
`signoff/pending` holds one row of the project's own, below.

Still open:

- The equivalence tool's proof of the placed tile netlist against the RTL is
  undecided: it ended inconclusive after 10 minutes, and with the resets held
  again after 635 s. It passed in 5 s on the netlists from
  before the pin registers. It is therefore not in `make ci` but in
  `make equivalence-placed`. The sign-off command's own `equiv` and `rtl` checks
  pass on the final netlist of every level.
- The functional ECO (the pruning threshold) of the statement of work is not
  started; both revisions are due at hand-off.
- `make signoff` was not run end to end from one clean checkout. Each of its
  parts was run on the build that gave the figures below: the flow stages of
  every level, the three whole sign-off runs, and the own checks.
- The boundary clock spread and the top's fast-corner hold have little margin
  (31.8 ps against 40 ps, and 8.3 ps).
- Mutants are caught at the bar over all modules (26 of 30 at every level).
  The survivors left change no port-level behaviour that the specification
  states (round-robin order, idle SRAM reads, power-only clock-gate enables).
  One of them is set aside only when the command's analysis finishes within
  its time, which it did not on a heavily loaded machine, where the top then
  read 25 of 30.

## Targets against results

Figures are the sign-off command's from runs R08 and R09 (commit e487e07 and
the configurations of the commits after it) unless the run column says
otherwise. Setup is at SS, 0.63 V, 100 C with 5% OCV and 35 ps uncertainty;
hold at FF with 10 ps.

| target | specification | tile | aggregator | top | run |
|---|---|---|---|---|---|
| core clock | 1.25 ns, setup slack >= 0 | +29.8 ps | +41.6 ps | +136.6 ps | R08, R09 |
| hold at FF | slack >= 0 | +7.6 ps | +9.7 ps | +8.3 ps | R08, R09 |
| modes | func and shift timed | both | both | both | R08 |
| throughput | at most 8.0 cycles an edge | | | 7.999 | R08 (bench) |
| utilization | 56% | 56.3% | 56.1% | no target | R08 |
| outline | about 1.2:1 | 151.794 x 73 um | 160.326 x 88 um | 313.362 x 254.07 um, 1.233:1 | R07 |
| channels between partitions | at most 10 um | | | 9.77 to 9.94 um | R07 |
| IR drop | 0.6% each partition, 2.4% top, 3% together | 0.39% | 0.28% | 1.93%, 2.32% with the tile | R08 |
| SLVT share | at most 32% of cells | 4.1% | 0.1% | 4.9% | own check, R09 |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 power | met | met | met | R08 |
| global-route overflow in macro channels | none | 0 | 0 | 0 | R07 |
| pin-access errors on SRAM pins | none | 0 | 0 | 0 | own check, R07 |
| boundary clock spread | registers within 40 ps | | | 15.3 to 31.8 ps at SS, at most 29.1 ps at FF | own check, R09 |
| scan | full scan, 4 chains a partition, 24 at the top | 4 x 1,178 | 4 x 627 | 24 chains, 0 mismatches | own check, R07 |
| mutants caught | 26 of 30, 14 of 20 in control | 26, 18 | 26, 17 | 26, 15 | R08 |
| coverage | 90% of lines and branches | 100%, 99.5% | 100%, 98.6% | 98.1%, 97.0% | R08 |
| cells | about 119,000 placed, 32 macros | 19,431 (x4) | 14,469 | 19,049; 111,242 in all | R08 |


## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's self-test, the aggregator's unit testbench, the
testbench with the design rules, coverage and mutants of the sign-off command
on the RTL of every level, the tile's flow through placement, the early
sign-off checks of every placed level, and the floorplan check. It takes about
12 minutes. The equivalence check of the placed tile netlist, which CI should
also run, stays out of it while its proof is undecided (see Status).

Other targets:

| command | what it does |
|---|---|
| `make synth-LEVEL` | synthesizes a level into `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | runs a level through placement |
| `make gds-LEVEL views-LEVEL` | runs a level to its GDS, and writes a partition's views |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command on each, then the own checks |
| `make handoff` | collects GDS, netlist, SPEF and SDC of every level, and LEF and Liberty of the partitions, in `build/handoff` |
| `make own-checks` | the project's own checks of targets that the sign-off command does not measure |
| `make model` | the aggregator's protocol models (needs the Debian package `rumur`; outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

A stage is redone only when the hash of its inputs changes. `build/` may be a
link to a folder elsewhere.

## What you need

- The sign-off command `signoff` (1.6d), which is the project's sign-off. Only
  its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in `tools/README.rst`. Everything that names them stands
  in `tools/`.
- OpenROAD and OpenSTA (pictures, flat timing), KLayout with its Python module
  (GDS merge), Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library only) for the model and the own checks.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the specification, with its floorplan and clocking |
| `doc/interface.rst` | every port and register, fully enough to verify from |
| `doc/design_review.rst` | the plan's review findings and the test or run covering each |
| `doc/integration.rst` | notes for chip integration |
| `doc/floorplan.rst`, `doc/layout_flow.rst` | the floorplan and the layout stages |
| `doc/checks.rst` | the project's own checks |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
| `tb/README.rst` | the testbench runs |
