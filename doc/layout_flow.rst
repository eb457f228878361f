Layout after placement
======================

Each level leaves placement as ``build/LEVEL/6_place.odb``. From there the
layout takes four stages: the clock tree, routing, the final layout and the
GDS. The two partitions then write the views that the top places them by. Each
stage is one script in ``flow/``, driven by ``flow/route.mk``, and reads and
writes the same environment as the stages before it (``FLOW_LEVEL``,
``FLOW_BUILD``, ``FLOW_SDC`` and the level's settings in ``flow/LEVEL.tcl``).
The tools that run each stage are listed in ``tools/README.rst``.

Running the stages
------------------

You run a level to its GDS with ``make gds-eue_tile`` (``eue_agg``,
``eue_top``). ``make picture-final-LEVEL`` draws a final layout into
``build/LEVEL/reports/final.png``, and ``make picture-placed-LEVEL`` the placed
one into ``placed.png``. The stage targets are:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - checkpoint
   * - ``cts-LEVEL``
     - ``flow/cts.tcl``
     - ``7_cts.odb``
   * - ``route-LEVEL``
     - ``flow/route.tcl``
     - ``8_route.odb``
   * - ``hold-eue_top`` (top only)
     - ``flow/hold.tcl``
     - ``8_hold.odb``, ``reports/input_hold.rpt``
   * - ``final-LEVEL``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef``
   * - ``gds-LEVEL``
     - ``scripts/merge_gds.py``
     - ``6_final.gds``
   * - ``views-LEVEL`` (partitions)
     - ``flow/views.tcl``
     - ``views/LEVEL.lef``, ``views/LEVEL_CORNER.lib``
   * - ``insertion-LEVEL`` (partitions)
     - ``flow/insertion.tcl``
     - ``views/LEVEL_CORNER_insertion.tcl`` (slow, fast)

A stage runs again only when the content of its inputs changes. Every stage
keeps a hash of its inputs (the checkpoint before it, its script, the shared
scripts, the level's settings, the constraints and the make settings) in
``build/LEVEL/STAGE.stamp``, and a stage that fails leaves no stamp. File dates
are not used, because a checkout sets them all. The thread count is left out of
the hash, because the results do not depend on it. Every checkpoint is also
written as a netlist (``6_place.v``, ``7_cts.v``, ``8_route.v``, ``6_final.v``),
so that equivalence can be checked at any stage. ``make gds-eue_top`` first
brings both partitions to their GDS and views. Each stage writes its log to
``build/LEVEL/logs/`` and its reports to ``build/LEVEL/reports/``.

Clock tree
----------

Every level builds one tree per clock from its clock port. The SRAM clock pins
are taken off the clock net before the tree is built, because the tree builder
would otherwise give the SRAMs a tree of their own that is clocked well ahead
of the registers. Once the tree stands, each SRAM gets a buffer of the leaf
buffers' kind at its clock pin, fed from the same net as the nearest ungated
leaf buffer, so the SRAM sees the latency of the registers around it.

The tree is then timed as built. The constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the registers'
mean clock arrival. Setup is repaired first, with the slow (SS) and the fast
(FF) libraries loaded as two corners. Each input port that then misses hold
gets ``HB1xp67`` buffers at its pin, one at a time, until it meets the hold
margin. Where the port has a single load, such as the buffer that placement
put on a long port wire, the buffers stand beside that load instead, so that a
hold buffer never drives the port's wire. A buffer that would take the port's setup slack under the setup margin
is taken out again. Hold is then repaired at the registers, and setup once
more.

Hold at the inputs is repaired at the pins because a partition input may change
55 ps before the mean clock arrival. A buffer at the register would also delay
the register's own paths from inside the level, such as the FIFO count behind
``msg_ready``, where setup has no slack to give. At the pin the delay lands
only on paths from the port, and one chain serves all of the port's registers. The stage reports the slow
corner's setup slack at the end, and routing does not start unless it is at
least 0.

At the top, the partitions are sinks of the tree, so the tree delays the top's
own registers to meet the partitions' registers. The registers on either side
of a partition boundary must lie within 40 ps of each other at every corner.
A partition view gives the insertion delay of the partition's latest register,
but the port registers of a tile are among its earliest (about 160 ps against
196 ps at the slow corner), so a tree balanced against the view leaves them
about 35 ps ahead of the top.

The tree is therefore balanced at the port registers. For each partition and
for the slow and fast corners, ``flow/insertion.tcl`` times the final layout
as the views are timed and writes the clock arrival at the registers next to a
data port to ``build/LEVEL/views/LEVEL_CORNER_insertion.tcl``. Scan and reset
ports are left out, because they reach every register. The top's clock-tree
stage then reads copies of the views (``build/eue_top/balance/``) whose clock
tree paths start in the middle of the range of these arrivals, because the
spread is judged from the earliest register to the latest, and builds the tree
against them. Only the clock tree paths differ from the views, and routing and
the final stage read the views themselves. The top's clock reports from the
tree stage (``cts_skew_CORNER.rpt``) therefore count the partitions' inner
latency at their port registers, and ``final_clock_CORNER.rpt`` at their latest
registers.

The tree builder may still place a partition anywhere within its skew limit,
which is most of the 40 ps. Once the tree stands, the stage therefore compares,
at the slow corner and without derates, the clock arrival at each partition's
clock pin plus the middle of its port registers' insertion with the middle of
every register across its boundaries. Where the partition comes early,
``BUFx4f`` buffers are put in series at its clock pin, one at a time, while
each brings the two closer. The log tells the offset before and after
(``cts: u_agg port registers 24.9 ps before the registers across its boundary,
7.4 ps after 1 buffers``). A partition that comes late is only reported. Flat
timing across the levels is the final check of the spread. A level's settings
may give an instance an offset in ps (``balance_offsets``), by which its port
registers count later than the estimate reads them; the area recovery's top
and the spare-cell top set them (sections *Area recovery* and *Spare-cell
revision*).

The partitions are trimmed in the order of ``partitions`` in the level's
settings, the tiles first. A partition that is already trimmed counts across
a later one's boundary with its clock pin arrival plus the middle of its port
registers' insertion, and one that is not yet trimmed is left out. The tiles
are therefore trimmed against the top's registers alone, and the aggregator
against the top's registers and the tiles' message links. You must keep the
aggregator last. The aggregator's input registers are among its latest, and
the tiles' message-link registers among their earliest, so a trim that counts
only the top's registers puts the aggregator late against the tiles.

.. list-table:: Clock-tree settings
   :header-rows: 1

   * - setting
     - default
     - use
   * - ``clock_root_buffer``
     - ``BUFx16f_ASAP7_75t_L``
     - root buffer
   * - ``clock_buffers``
     - ``BUFx12f_ASAP7_75t_L``
     - tree buffers, no inverters, so an SRAM can be hung on any branch
   * - ``clock_max_skew``
     - 30 ps
     - bound on the tree's skew, which the builder would otherwise spend on timing
   * - ``clock_cluster_size``, ``clock_cluster_diameter``
     - 24, 50 um
     - sinks per leaf buffer, and their spread
   * - ``clock_min_layer``
     - M4
     - lowest layer of clock wires
   * - ``clock_delay_buffer``
     - ``BUFx4f_ASAP7_75t_L``
     - buffer that delays a partition's clock pin at the top
   * - ``partition_clock_buffers``
     - 6
     - most buffers at one partition's clock pin
   * - ``setup_margin``
     - 10 ps
     - setup slack that the repair aims at after the tree
   * - ``hold_margin``
     - 8 ps
     - hold slack that the repair aims at after the tree

Clock wires are estimated with the resistance and capacitance of M5, where
they are routed, in place of the platform's single clock value. The setup
margin is held back for global routing, which cost the partitions up to 7 ps
of setup and the top 11 ps. The hold margin covers the few picoseconds by
which hold inside a partition reads worse in flat timing than in the
partition alone.

Routing
-------

Global routing keeps a share of each layer's tracks free for detailed routing.
Partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power
only.

.. list-table:: Global-routing layer adjustments (``route_adjustments``)
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - share held back
     - 0.30
     - 0.25
     - 0.20
     - 0.15
     - 0.10
     - 0.10

M2 is held back most because the cells' pins are reached on it. With 0.5 on
M2, the aggregator's first global route overflowed in the strip between its
SRAMs and its south edge.

The top holds back only 0.20 of M2. With 0.30, its global route left one
track of overflow on M2 at the west edge of the third node bank once the tree
was balanced at the partitions' port registers. Other settings that were tried
there left one to three tracks, so the margin is small.

The stage sums the overflow that global routing leaves in three regions and
writes it to ``groute_overflow.rpt`` (``repair_overflow.rpt`` after a timing
repair):

* macro channels: the gaps of up to 20 um between two macros or partitions,
  and between a macro and the die's edge
* beside macros: within 2 um of a macro or partition
* elsewhere

Any overflow stops the stage before detailed routing, and the routed guides
are kept as ``8_route_overflow.odb`` for you to look at.

After global routing the design is timed on the routes, and slew and load
are repaired with 20% of each limit held back for what extraction adds. The
case analysis that holds ``scan_en`` in both modes hides its tree from timing,
although the tree switches in shift, so it is lifted for this repair. If setup
at the slow corner then falls under half the setup margin, or hold misses at
either corner, the stage repairs setup, pads the input pins, repairs hold and
then setup again, with half the tree's margins. The whole design is then
routed globally again under the same overflow rule. Detailed routing does not start
when setup is worse than ``route_setup_floor`` (-62 ps, 5% of the period) or
hold worse than ``route_hold_floor`` (-10 ps). The stage then keeps
``8_route_timing.odb``.

Antennas are checked on the global routes and after detailed routing. The
ASAP7 technology has no antenna rules, so the check passes by construction.
Detailed routing must end with no violation. Nets that still break a rule are
routed again ahead of all others, once. Violations that remain stop the stage
and leave ``8_route_failed.odb`` and ``route_drc.rpt``.

Input hold at the top
---------------------

The tree and routing stages pad the input pins for hold on estimated wires,
and extraction then moves each input's hold slack by a few picoseconds. At the
top this left the south-edge data inputs with the least hold of the whole
design: ``el_data[54]`` into the first entry of the edge-load buffer read
+5.9 ps at the fast corner on the extracted wires, and +5.6 ps in flat timing.
Those registers sit behind their clock gate, about 30 ps after the mean clock
arrival that the input delays refer to.

The top therefore has one more stage between routing and the final layout.
``flow/hold.tcl`` extracts the routed layout, reads the constraints again so
that the input delays count from the extracted tree, and pads every input
whose hold slack at either corner lies under ``input_hold_target`` (15 ps)
with an ``HB1xp67`` buffer at its pin, or beside its only load. An input
whose setup slack is under ``input_hold_setup_floor`` (100 ps) is left as it
is and reported. Only the new buffers are placed, every other cell is locked,
and the changed nets are routed globally and in detail. The stage repeats this
up to ``input_hold_rounds`` (2) times, each time on a new extraction, and
fails on global-route overflow or on any routing violation left. The partitions
have no such stage, since their inputs have 55 ps of room before the clock in
their port budgets. ``reports/input_hold.rpt`` gives each padded input's hold
slack before and after.

Final layout
------------

The final stage starts from ``8_route.odb``, or at the top from ``8_hold.odb``. It fills the rows with ``FILLER`` and ``FILLERxp5`` cells of each
Vt. Decap cells are left out, because placed after routing they can break the
spacing to wires. It then checks the placement, runs the router's rule check
(``final_drc.rpt``) and the antenna check, and fails on any fault. The layout
is written before extraction, which drops the router's patches.

.. list-table:: Final outputs in ``build/LEVEL/``
   :header-rows: 1

   * - file
     - content
   * - ``6_final.odb``, ``6_final.def``
     - routed layout (sign-off reads the DEF)
   * - ``6_final.v``
     - netlist
   * - ``6_final.sdc``
     - constraints as applied to the built tree
   * - ``6_final.spef``
     - extracted parasitics
   * - ``6_final.gds``
     - layout with the cells' own geometry

The stage then reports setup and hold at both corners on the extracted wires
(``final_setup_CORNER.rpt``, ``final_hold_CORNER.rpt``).

GDS
---

``scripts/merge_gds.py`` streams the DEF with the layer map of the ASAP7
platform's KLayout technology and takes every standard cell from the
platform's GDS. It reads no LEF geometry into the GDS, so an obstruction never
turns into metal. The platform has no GDS for the SRAMs (``fakeram*``). They
stay empty cells, and sign-off treats them as black boxes. At the top the
script fills each partition's cell from that partition's own
``6_final.gds``, and keeps the standard cells already read. The script fails
if any cell other than an SRAM is left empty.

Partition views
---------------

The top reads each partition by an abstract and one Liberty view per corner
(slow, typical, fast), written from the final layout into
``build/LEVEL/views/``. The top's floorplan waits for these views, so
``make gds-eue_top`` first takes both partitions to their final layout. Each Liberty view is written in a session of its own
with only that corner loaded, because with several corners loaded every view
gets the slow corner's clock-to-output. The views are timed on the extracted
wires and the built tree, from a copy of the constraints without
``set_driving_cell``. A driving cell on the clock port would otherwise be
counted into every arc and shift the insertion delay that the top balances
its tree against. The own check ``check-views`` reads the three views of each
level and the top's balance copies, and fails where a fast delay is not below
the typical one, or the typical not below the slow, on any output or clock
tree path arc, or where a view's SDC holds a driving cell (``doc/checks.rst``).

Functional ECO
--------------

The ECO revision of the tile (the *Wavellite-EUE specification*, section
Functional ECO) is made on the base revision's routed tile, so that the
outline, the pins, the clock tree and the placement of every other cell stay
as they are. The base tile is built by its own stages from the frozen RTL, and
the ECO reads ``build/eue_tile/6_final.odb`` and ``6_final.v`` without writing
to that folder. The changed RTL is the copy that ``make eco-src`` patches from
``eco/rtl.patch``. All outputs of the ECO go to ``build/eue_tile_eco/``, and
those of the top with the ECO tile to ``build/eue_top_eco/``.

You run the ECO with ``make eco-eue_tile``, and merge the top's GDS with
``make eco-eue_top``. The base folders are make variables
(``ECO_TILE_BASE``, ``ECO_TOP_BASE``, ``ECO_AGG_BASE``), which default to the
levels' own folders under ``build/``.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - output in ``build/eue_tile_eco/``
   * - synthesis of the changed RTL, with the base's script and settings
     - ``tools/eco.mk``
     - ``1_synth.v``, ``stages/``
   * - patch list
     - ``scripts/eco_patch.py``
     - ``eco_patch.tcl``
   * - patch, placement and routing
     - ``flow/eco.tcl``
     - ``8_route.odb``, ``reports/eco_*.rpt``
   * - final layout, GDS and views
     - ``flow/finish.tcl``, ``scripts/merge_gds.py``, ``flow/views.tcl``,
       ``flow/insertion.tcl``
     - ``6_final.*``, ``views/``
   * - top GDS with the ECO tile in all four places
     - ``scripts/merge_gds.py``
     - ``build/eue_top_eco/6_final.gds``

The stages after the patch are the base's own scripts, run with the ECO
folder and the settings in ``flow/eue_tile_eco.tcl``, which adds the ECO's
settings to those of the tile.

Patch list
~~~~~~~~~~

Synthesis numbers its gates and nets afresh in every run, and it builds wide
logic differently after a small change, so the two netlists cannot be
compared gate by gate. ``scripts/eco_patch.py`` therefore compares them by
function. It simulates the routed netlist and the changed one on the same
4,096 random values at every port, register and macro output, and takes as
changed every register, macro or port input whose values differ. The new
registers are those of the changed netlist that the base lacks.

For each changed input the script then looks for a patch point, a net of the
routed netlist behind that input. It forces the net to 0 and to 1 in turn and
finds where either value gives the changed netlist's value at every register
behind the net, changed or not. A net where one value always serves is a patch
point, and a net of the changed netlist with those values becomes its new
source. Patch points that cover the most changed inputs are taken first, and
among those the one whose source needs the fewest new cells. The source's
logic is copied from the changed netlist back to nets that the routed netlist
already has. A net is taken from the routed netlist where its structure from
the registers is the same, or where its simulated values are equal and
neither value occurs in under 2% of the patterns, since a rarely set net can
agree with an unrelated one by chance. The equivalence check, not the
simulation, proves the result.

In the ECO revision the message push is patched at one net, the base's
``in_valid`` of the message FIFO, which feeds the FIFO's four entries, its
pointers and count, and the held count of the write-back stage. Each changed
read-back bit is patched at the net that feeds both registers of the response
link. You can follow this in the script's log, which names each patch point
and the changed inputs it covers.

Patch
~~~~~

``flow/eco.tcl`` reads the base's final layout with the slow and the fast
corner and takes out the fill. It then makes the new nets and cells, each
flop as the scan flop of its drive, and moves the loads of each patch point to
the new source. Gates that then drive nothing are removed, back to the first
gate with another load. Copied cells and new nets keep their names from the
changed netlist, so that the registers pair by name in the equivalence check.
A combinational cell or net whose name the base already uses gets the prefix
``eco``.

Each new cell is placed at the middle of the cells it connects. The new flops
are clocked from the leaf of the configuration registers' clock gate
(``eco_clock_gate``) whose buffer is nearest to them, so no clock-tree cell is
added. They are stitched, nearest flop next, between the last flop and the
output buffer of the scan chain that ends nearest to them, so that chain grows
by eight flops and no pin changes. Every other cell is then set ``LOCKED`` for
detailed placement, which moves only the new cells to legal sites, and set
back to ``PLACED`` after it.

Routing is incremental. The wires of every net whose pins changed are
removed inside an incremental global route, and detailed routing then routes
those nets and keeps the others' wires, which it may move aside. New flops
that miss hold by the margin ``eco_hold_margin`` get ``eco_hold_buffer``
delay cells at their data input, one at a time, and are routed again. Setup
and hold are reported at both corners on the global routes, with the setup
paths through the patch points in ``reports/eco_setup_CORNER.rpt`` and the
hold paths into the new flops and through the patch points in
``reports/eco_hold_CORNER.rpt``. The final stage reports the extracted
layout as for the base.

The stage counts the cells added, moved and removed, writes them by name to
``reports/eco_cells.rpt`` and prints a line such as:

.. code-block:: text

   eco: 67 cells added, 0 moved, 13 removed; 67 added and moved against a limit of 200

The stage fails when more than 200 cells are added and moved, the
specification's limit. The final stage then fills the rows again, so fill
cells are not counted.

Sign-off of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/eue_tile_eco.toml`` judges the ECO tile with the base's locked limits
and the changed RTL (``designs/eue_tile_eco.json``). Its ``[frozen]`` table
holds the outline, pins, pin order, clock tree and placement to those of the
base's final layout, and lists the new flops and the removed gates as
exceptions. The removed gates are named in ``reports/eco_cells.rpt``, so you
must copy them into the table whenever the patch changes. A goal holds the
cells added and moved to 200.

``signoff/eue_top_eco.toml`` judges the base top's layout with the ECO tile's
abstract, GDS and Liberty views in all four places. The top is not laid out
again: ``make eco-eue_top`` copies the base top's DEF unchanged and merges it
with the ECO tile's GDS and the aggregator's. The merge names a partition's
cell by the folder of its GDS, so the ECO tile's GDS is copied to
``build/eue_top_eco/eue_tile/``. Sign-off refuses a ``[frozen]`` start that
equals the final layout, so the table holds the top's ports, netlist, logic
and clock tree to the base top's netlist, and the placement, pins and wires
are the base's by the copy. The port registers' clock arrival of the
ECO tile is measured again (``views/eue_tile_CORNER_insertion.tcl``), since the
top's tree was balanced against the base tile's.

900 MHz grade
-------------

The 900 MHz grade lays out every level of the ECO revision again, from
synthesis at 1.111 ns, in ``build/g900``. ``make grade-900`` builds it to GDS
and views, and ``make g900-TARGET`` runs any level target of this page in the
grade, such as ``make g900-place-eue_tile`` or ``make g900-classes-eue_agg``.
``flow/grade.mk`` calls make again with these settings:

.. list-table::
   :header-rows: 1

   * - variable
     - 900 MHz grade
     - effect
   * - ``BUILD``
     - ``build/g900``
     - every stage, view and report of the grade
   * - ``GRADE_SDC``
     - ``constraints/grade_900.sdc``
     - the core period of 1,111 ps, read before each level's constraints
   * - ``GRADE``
     - ``900``
     - each stage reads ``flow/LEVEL_900.tcl`` after ``flow/LEVEL.tcl``
   * - ``SYNTH_RTL_DIR``
     - ``build/eco/src/rtl``
     - synthesis reads the ECO revision's patched sources
   * - ``PIN_SOURCE_LEVEL``
     - the 800 MHz final layouts of the ECO tile and the aggregator
     - the floorplan copies every pin from there in place of placing pins

The floorplan keeps the 800 MHz outline (``outline_width``), so the macro
pairs and the partitions land where they did at 800 MHz. The top's pins are
spread over fixed tracks and come out the same without a copy. The grade's
own settings are:

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - reason
   * - all
     - ``hold_cells`` SLVT ``HB*xp67``, ``hold_buffer`` and
       ``input_hold_buffer`` SLVT ``HB2xp67``
     - hold buffers cost less setup at the slow corner in SLVT (run R20)
   * - aggregator
     - 25% of M2 held back
     - one track of overflow at the head of the east channel (R20)
   * - top
     - 15% of M2 held back
     - one track of overflow at the aggregator's north-west corner (R20)

The shared scripts take these settings with the 800 MHz values as defaults,
so the 800 MHz layouts are unchanged. ``make check-release`` compares
their netlists and final layouts with ``flow/release_800.sha256``, and the
grade's with ``flow/release_900.sha256``, and ``make signoff`` runs it.

Low-power implementation
------------------------

The low-power implementation lays out every level of the ECO revision again
at 800 MHz, in ``build/lp``, from the RTL with the SRAM clock gates that
``make lp-src`` writes into ``build/lp/src``. ``make grade-lp`` builds it to
GDS and views, and ``make lp-TARGET`` runs any level target, such as
``make lp-place-eue_tile``. It goes through the grade rules of
``flow/grade.mk`` with ``GRADE=lp``, the 800 MHz period
(``constraints/grade_800.sdc``), the ECO revision's pins and outlines, and
these settings:

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - reason
   * - all
     - synthesis gates registers of 32 bits or more that share an enable
       (``tools/grade_lp.mk``), and ``open_gates_in_shift`` ties those
       gates' test enables to ``scan_en`` in the scan stage
     - registers outside a gate took 1.16 mW of the tile's 4.18 mW of
       standard cells (R22, R23)
   * - all
     - ``scan_exempt`` takes the SRAM gates' latches out of the scan swap
     - they hold no state that a chain needs
   * - all
     - ``sram_gate_pin`` A: the tree stage takes each SRAM gate's OR input,
       in place of the SRAM clock pin, off the tree and feeds it from the
       input of the nearest ungated leaf buffer
     - the gate's own delay stands for the leaf buffer's, so the SRAM keeps
       the registers' latency
   * - tile, top
     - ``BUFx6f`` leaf buffers
     - the tree's own power fell by a sixth (R23)
   * - aggregator
     - ``BUFx4f`` leaves in clusters of up to 30 within 60 um, 12 ps of hold
       margin
     - +10.1 ps of hold at the fast corner, against +4.6 ps (R23)

The latch of each SRAM gate borrows in every cycle, since the enable is
launched by the edge that opens it. The timer gives its D pin zero setup
slack, and the setup repair reads those ends as missing the margin and works
on them without gain. The gate's margin shows at the OR gate's clock-gating
check.

Spare-cell revision
-------------------

The spare-cell revision lays out every level of the ECO revision again at
800 MHz, in ``build/sp``, from the RTL with the revision ties that
``make sp-src`` writes into ``build/sp/src``. ``make grade-sp`` builds it to
GDS and views, and ``make sp-TARGET`` runs any level target, such as
``make sp-spare-eue_tile``. It goes through the grade rules with
``GRADE=sp``, the 800 MHz period and the ECO revision's pins and outlines,
and adds one stage, ``6_spare`` (``flow/spare.tcl``), between placement and
the clock tree (``PLACED=6_spare``):

1. Measure the level's own standard-cell area and registers, and plan 2% of
   that area as spares.
2. Place the named groups (``spare_groups``, the tile's ``wb`` and ``cfg``) on
   the register of their anchor nearest its middle.
3. Spread the usual clusters (``spare_cluster``) over the registers and add
   clusters until every register is within ``spare_reach`` (18 um) of one.
4. Create each cluster's cells with a tie cell that holds every input low,
   and legalize the spares alone with every other cell locked.
5. Connect each spare flop's clock to the ungated ``clk`` and its scan enable
   to that of its neighbour, and splice it into the chain ahead of the
   nearest chain flop on the ungated clock.
6. Mark the spare gates, the tie cells, their nets and the revision ties so
   that the repairs leave them alone. The clock tree stage marks the spare
   flops once it has built the tree.

``reports/spare_cells.rpt`` lists each cluster's place, cells and area, and
the count of each cell. The levels' settings files hold the cluster plan:
the tile's groups, the aggregator's smaller clusters (one cell of each kind,
since it needs 28 clusters to reach its registers), and at the top 15% of M2
held back, against a one-track overflow beside a cluster in the channel
between the aggregator and the south-east tile.

The top's clock trim takes two offsets (``balance_offsets``), measured on the
flat timing of the top that R32 laid out with the mended APB crossing: the
aggregator's port registers count 18.2 ps later than the placement estimate
reads them, and ``u_tile2``'s 3.9 ps earlier. Without them the trim gave the
aggregator a buffer and ``u_tile2`` none, and the flat timing put the two
50.5 ps apart at the slow corner. With them the trim gives ``u_tile2`` the
buffer and the aggregator none (R33).

Area recovery
-------------

The area recovery lays out every level of the ECO revision again at 800 MHz,
in ``build/ar``, from the ECO revision's RTL unchanged (``build/eco/src``), on
smaller outlines. ``make grade-ar`` builds it to GDS and views, and ``make
ar-TARGET`` runs any level target, such as ``make ar-place-eue_tile``. It goes
through the grade rules with ``GRADE=ar`` and the 800 MHz period, copies each
partition's pins from the ECO revision's final layout, and takes these
settings:

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - reason
   * - all
     - synthesis and the repairs may choose the small ``xp`` and ``x1p``
       gates (``SYNTH_DONT_USE`` in the tools' settings, ``dont_use_cells``
       here)
     - combinational logic was 36% of the tile's cells, with inverting
       functions built from larger gates (R29)
   * - all
     - the layout tool's own settings file (``tool_settings`` in
       ``flow/load.tcl``; ``tools/README.rst`` names the settings): slack
       beyond the setup margin given back as smaller cells, and no buffers
       against coupling
     - at the top the repair after global routing inserted 1 buffer in
       place of 2,009 (R29)
   * - all
     - ``hold_pad_buffers``: each input pin is padded with the longest hold
       buffer that the miss still needs, by its fast-corner delay, from
       ``HB4xp67`` down to ``HB1xp67``
     - an ``HB4xp67`` gives 1.5 times an ``HB1xp67``'s delay for each um2
   * - all
     - ``BUFx6f`` leaf buffers
     - as in the low-power implementation
   * - tile, aggregator
     - ``outline_width`` fixed from the trial, and ``growth_allowance``
       measured on it; ``pin_copy_scaled``: the copied pins of the north and
       south faces move in proportion to the width, onto their layer's tracks,
       in their order and at least two tracks apart, and east-face pins stay
       on that face
     - the outline is this implementation's freeze; the ECO revision's
       aggregator had pins beyond the narrower die
   * - aggregator
     - bank pairs 1.728 um (west) and 1.296 um (east) left of the ECO
       revision's places, whole multiples of 0.432 um; 25% of M2 and 15% of
       M4 held back
     - M2 and M4 overflowed by a track at the head of the east channel with
       the pair gap at 9.8 um, and M4 by one with 20% held back; at places off
       the 0.432 um grid the router left 33 M4 line ends 38 nm from bank 1's
       pin vias (R29)
   * - top
     - ``balance_offsets``: the clock trim counts the aggregator's port
       registers 25.6 ps later than its placement estimate reads them
     - the estimate read them 2.7 ps early after the trim, and the flat
       timing of the routed design 22.9 ps late, so the trim's buffer put
       the aggregator 48.5 ps from ``u_tile3`` at the slow corner (R29);
       without the buffer the widest boundary is 31.5 ps (R30)

The stages keep their other settings, and a build without these settings
behaves as before: the default list of barred cells, no tool settings file,
the one hold buffer for every pad, an unchanged pin copy and no trim
offset.

Metal-only change
-----------------

``make mo-eue_tile`` makes the change on the routed spare-cell tile in
``build/mo/eue_tile``, and ``make mo-eue_top`` copies the spare-cell top's
DEF and abstract into ``build/mo/eue_top``, merges its GDS with the changed
tile in all four places and writes its timing views again with the changed
tile's views. ``mo/README.rst`` describes the steps. The stage:

1. Reads the spare-cell tile's final database and notes every cell's master,
   place and orientation, fill included. No filler is removed.
2. Starts an incremental global routing, applies the connections of
   ``mo_patch.tcl``, removes the wires of each net whose pins changed and
   ends the incremental routing.
3. Routes the changed nets in detail, from M2 up, and routes again any net
   that the router reports with a violation.
4. Fails if any cell's master, place or orientation differs from the start,
   and lists the nets routed again in ``reports/mo_nets.rpt``.

``flow/mo_timing.tcl`` then reports setup and hold at both corners, for the
tile and for the paths through the used spares, and fails the make if any is
negative. A path that the change left short would be mended with a spare
buffer or on upper layers, never with a new cell; none was needed.
``scripts/check_mo_layers.py`` compares the two DEF files (cells, fill,
pins, supplies and M1 wires the same) and writes ``reports/mo_layers.rpt``.
