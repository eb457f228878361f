Project checks
==============

The sign-off command judges most targets of Wavellite-EUE. The checks below
cover the rest: they simulate the design where a simulation is the proof,
read the final layout and the reports of the layout stages, and time the
three levels together. ``make signoff`` runs them all through
``make own-checks``, which runs every check and fails at the end if any of
them failed. A check that cannot read its inputs fails with ``cannot run``,
and each one prints a ``PASS`` or ``FAIL`` line for every item that it
judges.

You can run one check by its target, for example ``make check-slvt``. The
work files go to ``build/checks/``, or to the folder that you give as
``CHECK_WORK``. Flat timing and the IR split read the sign-off runs in
``build/signoff/LEVEL/``. You can point them elsewhere with
``CHECK_SIGNOFF``, or point flat timing alone with ``FLAT_SIGNOFF``, for
example at a folder of parasitics that you extracted with
``signoff run signoff/LEVEL.toml --only parasitics --out DIR/LEVEL``.

``make own-checks-eco`` runs the same checks on the ECO revision. It sees
the ECO revision through ``build/eco_view/``, whose folders are links to the
ECO tile, the base aggregator and the top's own layout, which the ECO leaves
as it is, and whose ``signoff/`` folder links to the ECO runs. The four-state
run then reads the patched RTL copy, and the IR split compares the runs with
the layouts in ``build/`` that they read (``IR_BUILD``).

``make own-checks-900`` runs them on the 900 MHz grade in ``build/g900``, with
the grade's runs linked into ``build/g900/signoff/`` under the level names,
the grade's period in flat timing and the ECO revision's RTL in the four-state
run. It also runs the floorplan check (utilization, macros, pins, layers and
scan) on each of the grade's placed levels.

``make own-checks-lp`` runs them in the same way on the low-power
implementation in ``build/lp``, with its patched RTL and the models of the
SRAM gate's cells in the four-state run. There, flat timing must keep +10 ps
of setup at the slow corner and +5 ps of hold at the fast corner
(``FLAT_SETUP_MARGIN`` and ``FLAT_HOLD_MARGIN``, in ps, 0 elsewhere).

``make own-checks-ar`` runs them on the area recovery in ``build/ar``, with
the ECO revision's RTL in the four-state run, +10 ps of setup and +3 ps of
hold as the flat timing's margins, and the top's aspect held within 1.15 to
1.25 (``OUTLINE_FLAGS``). Its floorplan check also reads the tile's and the
aggregator's final layouts and holds each to 56% +-0.5 utilization.

``make own-checks-sp`` runs them on the spare-cell revision in ``build/sp``
and adds the spare check at every level. ``make own-checks-mo`` runs them on
the changed tile in the spare-cell top, seen through ``build/mo/own_view/``
(the changed tile, the spare-cell aggregator and the spare-cell top's folder,
whose layout the changed top keeps). There the tile's route check reads the
one global routing of the changed nets, and the target adds the spare check
of the changed tile with its used spares, the spare check of the top, the
mask check and the comparison of the two tops' DEF files.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - bound
   * - ``check-fourstate``
     - the top RTL, then every level's ``6_final.v`` (or, until all three
       exist, ``1_synth.v``) with the ASAP7 cell models
     - no control output unknown at any clock edge after reset, no unknown
       bit in 52 register reads, and ``STATUS`` reports the pass done
   * - ``check-scan-shift-LEVEL``
     - the level's ``6_final.v``, with the partitions' ``6_final.v`` at the
       top
     - every chain runs from ``scan_in[k]`` to ``scan_out[k]``, holds at
       least one flop and one clock, and shifts a random pattern without a
       mismatch
   * - ``check-slvt``
     - each level's ``6_final.v``, else ``1_synth.v``
     - at most 32% of the level's own standard cells are SLVT
   * - ``check-outline``
     - the top's ``6_final.def`` and the partitions' ``views/LEVEL.lef``
     - die aspect ratio 1.1 to 1.3 (or the range that ``--aspect`` gives),
       every partition inside the die, every channel between partitions more
       than 0 and at most 10 um
   * - ``check-route-LEVEL``
     - the routing stage's reports and log, and ``6_final.def``
     - no overflow in a macro channel, no router violation or pin-access
       message at an SRAM
   * - ``check-flat-timing``
     - the netlist and the ``SS`` and ``FF`` parasitics of each level's
       sign-off run, and the top's functional and shift constraints
     - no setup slack at the slow corner under ``FLAT_SETUP_MARGIN`` and
       no hold slack at the fast corner under ``FLAT_HOLD_MARGIN``, and
       none negative elsewhere
   * - ``check-clock-skew``
     - the register tables of flat timing
     - registers on either side of a partition boundary within 40 ps in
       every mode and corner
   * - ``check-release``
     - the partitions' netlists and final layouts of the 800 MHz
       configurations, the 900 MHz grade, the spare-cell revision and the
       metal-only change, and the area recovery
     - each file's sha256 equals the one in ``flow/release_800.sha256``,
       taken from a rebuild of release 1.1, in ``flow/release_900.sha256``,
       taken from release 1.2's build (R21), in
       ``flow/release_spare.sha256``, taken from release 1.4's build (R27),
       or in ``flow/release_area.sha256``, taken from release 1.5's build
       (R31)
   * - ``check-ir-split``
     - each level's ``report.json`` of a whole sign-off run of the current
       ``6_final.def``
     - each partition at most 0.6%, the top at most 2.4%, and the top with
       the worst partition at most 3%
   * - ``check-views``
     - the slow, typical and fast Liberty views of the tile, the aggregator
       and the top (``views/``), the copies of the partitions' views that
       the top's clock tree is balanced against (``eue_top/balance/``), and
       the SDC files that wrote the views
     - for every output and clock tree path arc, the fast delay lies below
       the typical and the typical below the slow, at the table's lowest and
       highest value; no view's SDC holds ``set_driving_cell``. Each view is
       written in a session with one corner loaded, since with several
       loaded the fast view takes the slow delays and hides hold misses at
       the top (``check-views-bad`` writes such a view)
   * - ``check-spares-LEVEL``
     - the level's ``6_final.def`` and ``6_final.v`` in ``SPARE_BUILD``
       (``build/sp``), the cluster plan in the level's settings, and the
       list of used spares (``SPARE_USED``)
     - every cluster holds its planned kinds and one tie cell, every register
       of the level lies within 20 um of a cluster, every input of an unused
       spare is on a tie cell and every output of an unused gate is open,
       every spare flop is on ``scan_en``, on the ungated clock and on a chain
       from ``scan_in`` to ``scan_out``, the netlist agrees with the layout,
       and in a tile the revision ties read the expected revision
   * - ``mask-check``
     - the GDS files of the spare-cell tile and the changed tile
       (``MASK_BEFORE``, ``MASK_AFTER``), flattened
     - every layer that differs is a via or metal layer from V1 up
       (``MASK_ALLOW``), and at least one differs; each layer's count and
       area of differing shapes is listed
   * - ``check-mo-top-def``
     - the spare-cell top's and the changed top's ``6_final.def``
     - the two files have the same sha256
   * - ``equivalence-sp``, ``equivalence-mo``
     - the ECO revision's tile RTL and the placed spare-cell tile; the
       changed RTL, its netlist on the spare kinds and the routed changed
       tile
     - both steps of each proof end with exit 0, with the unused spare flops
       left unread in step B and the changed tile's three used spare flops
       named after their registers (``build/mo/eue_tile/mo_registers.map``)
   * - ``equivalence-tops``
     - each top's RTL, synthesized netlist and ``6_final.v``, in the base
       build and in ``build/g900``, ``build/lp``, ``build/sp`` and
       ``build/ar``, with the partitions and SRAMs as boxes compared at
       their pins
     - both steps of each proof end with exit 0, with the spare-cell top's
       unused spare flops left unread

Four-state simulation
---------------------

The bench ``tests/fourstate/eue_fourstate_tb.sv`` drives every input to a
known value, holds ``rst_n`` for 40 core cycles and ``presetn`` for 6 APB
cycles, and starts with every register unknown. It then waits for
``BRIDGE`` bit 0, writes the weight window, the counts, the node states and
the edges of ``tests/cases/small3``, and starts the pass. From the release
of the resets on, it checks ``nl_ready``, ``el_ready``, ``rs_valid``,
``ed_valid``, ``apb_pready`` and ``apb_pslverr`` at every edge of ``clk`` and
``pclk``. Once after the resets and once after the pass, it reads every
readable address of the register map (0x000 to 0x020), the 16 slots of the
tile window and one address of the weight window, and fails if a read returns
an unknown bit in ``apb_prdata`` or ``apb_pslverr``. These reads show a
register, or a counter's input, that nothing drives: ``STALL_CYCLES`` adds
the OR of the four tiles' stall flags in every cycle, so an undriven flag
makes it unknown from the end of the resets on. Other data outputs and ``scan_out`` are not checked.
The netlist run uses the cell models without their timing blocks.

``make ci`` runs the four-state run of the top RTL and both of its bad inputs
(``make fourstate-ci``); the netlist runs are part of ``make own-checks``.

Scan shift simulation
---------------------

The script traces each chain from ``scan_in[k]`` through buffers, inverters
and the ``SI`` and ``QN`` pins of the scan flops, and counts the inversions
along the way. Every ``SDFH`` flop inverts, so the expected output is the
input delayed by the chain length and inverted when the count is odd. It
also traces each flop's clock back through buffers and clock gates to a
port. The shift itself runs in Icarus Verilog with ``scan_en`` high and both
clocks at 10 ns, and compares each ``scan_out`` bit after the chain's length.

Flat timing
-----------

One timing session runs for each mode (``func``, ``shift``) and corner
(``slow``, ``fast``). It links the three levels from the netlists that
sign-off extracted (``layout/final.v``), so that the netlist and the
parasitics are of one layout, and falls back to ``6_final.v`` where that
file is missing. Each partition copy reads its level's
``parasitics/SS.spef`` or ``parasitics/FF.spef`` under its instance, and the
top reads its own. A missing parasitics file fails the session, and so
does a sign-off run whose ``layout/final.def`` is older than the level's
``6_final.def``. Clocks are propagated, and the top constraints set the 5%
derates.

A latch that borrows reads as zero setup slack at its D pin, and the time
left shows on the paths from the latch. The worst setup slack is therefore
that of the worst path end that is not a latch's D pin, and each latch end
is only held to be met. The SRAM clock gates of the low-power implementation
are the only latches in the block.

A boundary path is one that passes a port of a partition copy and whose
launching and capturing registers lie on different sides. The session
writes these files to ``CHECK_WORK/flat/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``flat_MODE_CORNER.rpt``
     - worst setup and hold slack of the whole design and of each boundary,
       and the worst paths in full
   * - ``boundary_MODE_CORNER.tsv``
     - the worst path to every boundary endpoint, for setup and hold, with
       its slack and the clock arrival at the launching and the capturing
       register's clock pin
   * - ``registers_MODE_CORNER.tsv``
     - every register of those paths, with its side (``top``, ``u_tile0``
       and so on), the side it talks to, and its clock arrival

Clock arrivals are read at the register's clock pin from the propagated
clock, in ps from the clock edge at the ``clk`` or ``pclk`` port. In the
path table the launch takes the late arrival and the capture the early one
for setup, and the reverse for hold. The register table is written with
the derates taken off, because the boundary budget counts the OCV on the
two trees apart from the spread. It gives the late arrival at the slow
corner and the early arrival at the fast corner.

Clock spread
------------

The skew check groups the registers of ``registers_MODE_CORNER.tsv`` by the
pair of sides (``u_agg / u_tile1``, for example) and judges the spread, the
latest arrival less the earliest, against 40 ps. Registers that only reach
an input or output port of the top are not in the table.

Macro channels
--------------

A macro channel is the space between two facing macros, or between a macro
and the core edge, that is at most 15 um wide and holds no other macro. At
the top the partitions count as macros. Overflow outside those regions is
reported but not judged here.

Routing reports
---------------

The routing stage runs the global router twice, first (``groute``) and
after the repair of the global routes (``repair``), and then the detailed
router. The route check reads these files in ``build/LEVEL/``, and fails on
any line of a report that it cannot read:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``reports/groute_overflow.rpt``, ``reports/repair_overflow.rpt``
     - the tracks over capacity after each global route, summed over macro
       channels, beside macros and elsewhere
   * - ``reports/groute_congestion.rpt``, ``reports/repair_congestion.rpt``
     - one ``violation type:`` entry with ``srcs``, ``comment`` and ``bbox``
       lines for each overflowing box, written only when that route
       overflows
   * - ``reports/route_drc.rpt``
     - one ``violation type:`` entry with ``srcs`` and ``bbox`` lines for
       each violation that detailed routing leaves, empty when there is none
   * - ``logs/8_route.log``
     - the final congestion table of each global route, the overflow lines
       of each summary, the count of routing violations at the end, and any
       pin-access message

The ECO tile routes incrementally. Its ECO stage writes the same files in
``build/eue_tile_eco/``: the first incremental global route after the patch
is the ``groute`` pass, and the one after hold repair, which runs even when
the repair added nothing, is the ``repair`` pass.

The top also has a hold stage after routing, which routes its new buffers
incrementally (*Layout after placement*, section Input hold at the top).
Where ``logs/8_hold.log`` exists, the check reads it as well, with each
round's ``reports/hold_N_overflow.rpt`` and ``reports/hold_drc.rpt``. It
fails unless every round ends with no routing violation and the log shows the
stage's checkpoint, and it judges the rounds' overflow and pin-access
messages as those of the routing stage.

The check holds each summary to the overflow lines of the log and counts
the final congestion tables, so a summary left from an earlier run fails.
A congestion report older than ``7_cts.odb`` is of an earlier run and is
left out. The check places each congestion box against its own channel
regions, taken from the macros in ``6_final.def``, and fails when a box
falls in a channel or a summary counts tracks in macro channels. A router
violation fails when its sources name an SRAM or its box touches one, and a
pin-access message fails when it names an SRAM.

IR split
--------

The IR split reads the ``ir_drop_pct`` figure of each level's sign-off
report. It cannot run, and fails, while a level's report is missing, stops
before its ``ir`` check, or lists a ``6_final.def`` whose hash differs from
the file now in ``build/LEVEL/``.

Failure cases
-------------

Each check has a bad input in ``tests/cases/bad_*`` and a target
``check-NAME-bad`` that passes only when the check fails on it with the
expected message. ``make own-checks-bad`` runs them all.
``check-flat-timing-bad`` links the final netlists and parasitics of every
level, as the real run does, so it needs them. ``check-handoff-sdc-bad``
drops the output delays of one port from the base tile's hand-off SDC
(``tests/cases/bad_handoff_sdc``) and passes only when the hand-off SDC check
reports an unconstrained endpoint, so it needs the folder that
``make handoff`` writes. ``check-flat-margin-bad`` runs flat timing at the
fast corner with a hold margin of 500 ps and passes only when the margin
fails it. ``power-table-bad`` gives the power table a run folder whose
instance table is cut off mid-line (``tests/cases/bad_power_table``).
``spare-check-bad`` runs the spare check on copies of the spare-cell tile
with one spare removed and with one spare input left floating
(``tests/cases/bad_spare_cells``). ``mask-check-bad`` runs the mask check on
copies of the spare-cell tile's GDS with a cell moved by one site and with an
M1 shape shifted, and on the GDS against itself where a change is expected
(``tests/cases/bad_mask_layers``). ``mo-layers-bad`` runs the changed tile's
DEF layer check on a copy with a moved cell and a new M1 wire
(``tests/cases/bad_mo_layers``), and ``check-mo-top-def-bad`` compares the
spare-cell top's DEF with a copy in which the aggregator has moved.

The power table (``make power-table``, ``scripts/power_table.py``) is a
reading, not a check: it splits each sign-off run's power by level, unit and
class of cell. It fails on a missing file, figure or unparsed line, as the
checks do. The area table (``make area-table``, ``scripts/area_table.py``) is
one too: it sums the standard cells of final netlists by class (registers,
clock gates, clock tree buffers, hold buffers, repeaters, combinational,
taps and tie cells) and by unit, and fails on a missing netlist, a cell that
the kit's LEF files do not size, a cell of no known class or a module cut
off. ``area-table-bad`` gives it a netlist with a cell from a library that
it does not read (``tests/cases/bad_area_table``).

``check-fourstate-bad`` gives the four-state run a top whose control output
is unknown after reset (``tests/cases/bad_fourstate``).
``check-fourstate-stall-bad`` makes, at build time, a copy of
``rtl/eue_tile_control.sv`` without its assignment of ``stall_now``, runs the
top RTL with that copy, and passes only when the run fails with an unknown
read of ``STALL_CYCLES`` (0x01C) after the resets.

Two more failure cases, which ``make own-checks-bad`` also runs, belong to
checks that CI runs. ``make equivalence-bad`` turns one gate of the placed
tile netlist into another (``tests/cases/bad_equivalence``) and passes only
when the equivalence proof fails with a counterexample, and ``make
equivalence-top-bad`` does the same with the routed top's netlist. ``make
bench-watch-bad`` builds the testbench with one RTL file replaced from
``tests/cases/bad_clock_gate``, ``bad_gate_reset`` and ``bad_sram_enable``
in turn, and passes only when the clock-gate or SRAM watch fails the run
with its message.
