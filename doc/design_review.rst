Wavellite-EUE design review
===========================

The architecture plan was reviewed against the statement of work before any
design work, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix that the plan and the interface now hold,
and the run that covers it. A second review of the plan found three more
cases, listed after the first thirteen. The plan of the functional ECO was
reviewed in the same way before its work began, and its findings have a
section of their own.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 12-lane array needs 32 + 11 = 43 cycles an edge, which is 10.75 for
       the block against the limit of 8.0. At 16 lanes a single lost array
       cycle an edge breaks the limit.
     - high
     - Every lane count runs a dense schedule of ceil(384/MACS) +
       ceil(128/MACS) cycles. The lane count is fixed at 16 (finding 16), and
       a stall counter must read zero.
     - ``workload`` (``FIGURE edge_cycles``, stall counter)
   * - 2
     - The 2,048-edge pass ends with four messages to one receiver and the
       1,024-edge pass with four to different banks, so the measured figure
       picks up the tail and reads 8.006.
     - medium
     - The figure comes from ``PASS_CYCLES``, which stops at the last
       write-back, and the long pass is the short graph twice over.
     - ``workload``
   * - 3
     - In layer 2 the single activation byte reaches group 2 two cycles after
       group 0 with the same ``h[c]``, so lanes 8 to 15 multiply the wrong
       input and every new state is wrong.
     - high
     - A second activation byte enters the row at group 2 in layer 2.
     - ``workload``, and ``random`` with the model compared on every edge
   * - 4
     - Software writes word 0x800 and then 0x804. With 64-bit macro words and
       no write mask, the second write erases the first half in all four
       tiles.
     - medium
     - The tile holds the even word and writes both halves when the odd word
       arrives. The pairing rule is in the interface.
     - ``iterations`` (results depend on every weight row), ``apb_errors``
   * - 5
     - ``rs_ready`` falls in cycle t and the pin register shows it in t + 1, so
       a sum is dropped or taken twice, with four more in flight behind it.
     - high
     - Every output stage holds two entries, a ready input drives only its
       load enables, and the readout issues reads only against credits.
     - ``backpressure``
   * - 6
     - After power-up or a scan shift, the reset is held for its minimum
       length but the MAC array's clock gate stays closed. The first pass
       starts in a random phase and ``msg_valid`` is unknown.
     - high
     - The clock-gate wrapper opens every gate while its domain's reset is
       asserted, and the minimum reset length counts the gate latency.
     - ``scan_start``, ``reset_both``, and the four-state run through the
       first pass
   * - 7
     - With a pruning threshold of 64, 700 of 2,048 messages are dropped, and
       a top that counts messages waits forever. A tile with no edges never
       reports.
     - high
     - Every tile sends one end marker after its last edge, also when that
       message is pruned or the tile has no edges. The pass ends when all four
       markers have drained.
     - ``counts`` (0, 1, 3 and 2,048 edges), and the ECO revision's pruning
       run
   * - 8
     - A weight write during a pass steals a read slot from the array. An APB
       reset alone in mid-pass returns the edge count to 0.
     - medium
     - Counts and iteration are copied into core registers at START. During a
       pass ``el_ready`` and ``nl_ready`` are low, and weight and window writes
       end with ``apb_pslverr``.
     - ``apb_errors``, ``ordering``, ``reset_apb``
   * - 9
     - A message arrives while the clear is at row 115 and is lost. After a
       clear, the first message to node 5 is forwarded the previous pass's sum
       of node 5.
     - medium
     - ``msg_ready`` stays low until the clear ends, a clear is refused during
       a pass, and forwarding needs a message in the preceding read slot, with
       its valid bit cleared by clear and reset.
     - ``ordering`` (START in the first cycle after a clear), and the Murphi
       pipeline model
   * - 10
     - With one feed point a bump on a 50 um pitch, the top's IR drop reaches
       2.7% against 2.4%.
     - medium
     - Each bump is the strap points under a 16 um pad, with M8 and M9 straps
       of at least 1.6 um, and a grid-only IR run comes before placement.
     - grid-only IR run (R02: top 0.59% on VDD, 0.73% on VSS, an estimate
       from macro power alone), and the sign-off IR check (R08: tile 0.39%,
       aggregator 0.28%, top 1.93%)
   * - 11
     - The aggregator's height is fixed by the 84 um macro and its width by
       the tiles' message pins. At about 10,000 cells it sits at 47% in
       171 x 88 um against 56%.
     - medium
     - The aggregator's width follows its synthesis at 56%, and the top
       region takes the rest of the band. Every tile's message pins land over
       the aggregator, so no top register stage is needed.
     - floorplan check on the placed aggregator, and the sign-off's
       utilization figure (R07, R08: 56.1%)
   * - 12
     - A tile message register drives an aggregator input register 10 um
       away. At the fast corner about 45 ps of arrival meets about 52 ps of
       required hold with the 40 ps clock spread.
     - medium
     - Every partition input has a minimum input delay of -55 ps, so the
       receiving partition pads its port paths. Flat hold at the fast corner
       runs from the first clock-tree views.
     - flat timing script at the fast corner (fast hold +7.6 ps over the
       whole design in R19), and the boundary clock spread check (31.8 ps)
   * - 13
     - Routing at -62 ps of WNS leaves -17 to -42 ps at sign-off, because
       routing gives back only 20 to 45 ps on similar blocks.
     - medium
     - WNS within 5% of the period at placement before RTL freeze, and at
       least 0 after the clock tree before global routing.
     - run records R02 to R08 (placed WNS within 62 ps at every level, WNS
       at least 0 after every clock tree)
   * - 14
     - A registered ready input can reorder or repeat beats, because the
       logic behind it acts on a ready one cycle old.
     - high
     - A ready input drives only the load enables of a two-entry output
       stage, and a ready output comes from a register loaded from the next
       state, so it is exact.
     - ``backpressure``
   * - 15
     - A clear or a new edge load can overwrite sums or states that a readout
       or drain is still delivering.
     - medium
     - Every command is refused while any other runs, and ``el_ready`` is low
       during a drain.
     - ``ordering``
   * - 16
     - With the 128-row weight layout, a row holds one input's weights for
       all 16 hidden units. A 12-lane array would need weights from two rows
       in one cycle, so it cannot run the dense schedule.
     - high
     - The lane count is fixed at 16.
     - trial synthesis record, ``workload``

Review of the functional ECO plan
---------------------------------

The specification's *Functional ECO* section, the interface and the base
revision's RTL, build and sign-off files were worked through for ordinary
operation, limits and mode changes, and budgets. Thresholds 0, 127, 128 and
255, a pruned last edge, every edge of a tile pruned, a tile with no edges, a
threshold write during a pass, the read-back of slot 1, and a scan shift with
the new flops on the configuration registers' clock gate hold. The four cases
below did not.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO is proved against the changed RTL by comparing the patched,
       routed tile with it, guided by the base synthesis. The same proof of
       the base placed tile already ends inconclusive, so the ECO's proof
       rests on an undecided one.
     - high
     - Prove in two steps: the changed RTL against its own synthesized
       netlist, then that netlist against the patched routed netlist, with
       registers paired by name.
     - the ECO equivalence run, which passes only with exit 0
   * - E2
     - The ECO rewrites the tile's views in ``build/eue_tile``. The top
       depends on them, so it is placed, trimmed and routed again, although
       the top level is frozen. If the ECO writes elsewhere instead, the
       top's checks never see the changed tile.
     - high
     - The ECO revision has a build folder of its own. An ECO top
       configuration takes the base top database unchanged with the ECO
       tile's LEF, Liberty and GDS and a top GDS merged again, and holds it
       ``[frozen]`` against the base top. The tile's port-register clock
       insertion is measured again after the ECO.
     - the ECO top sign-off with ``[frozen]``, and the boundary clock spread
       check on the ECO tile
   * - E3
     - The specification allowed the ECO to add at most 200 cells, where the
       statement of work counts 200 cells added or moved. A detailed
       placement of the whole tile moves neighbours, and copying the cone of
       every changed register takes the 268 flops of the message FIFO. If
       the patch gated the FIFO reservation too, four pruned edges would keep
       their reservations, the array would wait for space that no message
       fills, and the pass would never send its end marker.
     - medium
     - The specification counts cells added or moved, at most 200, as a goal
       on their sum. Unchanged cells are locked around detailed placement.
       The patch changes one point, the message push and the count of held
       entries, and every write-back still releases its reservation.
     - the ECO tile's ``[frozen]`` figures and goal, and the ECO step
       ``pruning``, in which ``prune_tiles`` prunes all 16 edges of
       ``u_tile1`` and hangs if a pruned edge keeps its reservation
   * - E4
     - A testbench written from the interface expects slot 1 to read 0 and
       every message to be summed. The integration notes said that a
       threshold of 0 behaves exactly as the base revision, but ``CAPS``
       reads revision 2.
     - medium
     - The interface gives slot 1 of the ECO revision (bits ``[7:0]``,
       cleared by the core reset, refused during a pass or a drain),
       ``CAPS`` revision 2 and the message rule with the threshold. The
       integration notes say that a threshold of 0 sends every message as
       the base revision does while ``CAPS`` reads revision 2. The pruning
       run is in the specification's verification table.
     - the ECO steps ``pruning`` and ``window`` of the testbench

Review of release 1.1
---------------------

Release 1.1 was read as a chip integrator reads a hand-off: the constraints,
the ECO script and configuration, run records R16 to R19, the pictures and the
documents. The three findings below followed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The hand-off SDC of every level sources the sign-off command's helper
       file and calls its mean-arrival procedure, which an integrator's timer
       lacks, so the port budgets cannot be loaded from the hand-off.
     - high
     - ``make handoff`` writes each level's SDC for each mode in plain SDC,
       with every port delay referred to the register clock pin that the
       mean-arrival helper chose on the final layout, and checks each file
       in a fresh timer session that reads only the hand-off folder and the
       kit's Liberty.
     - the hand-off SDC check and its bad input ``tests/cases/bad_handoff_sdc``
   * - H2
     - The README's picture was of run R09, while the released top carries
       the 45 input hold buffers of R17.
     - low
     - The picture is drawn again from the final top of the release that the
       README names.
     - the release run's top (its layout is byte for byte the one drawn)
   * - H3
     - The README of release 1.1 gave the flat worst setup path of both
       revisions as ``u_control.broadcast_valid[2]`` to
       ``g_fill[2].u_fill.u_stage.out_valid``, one control register that
       drives every fill stage, and named it the first path to read at
       900 MHz.
     - medium
     - Read again in run R21, that path is the top's worst hold path at the
       slow corner (+26.0 ps), a scan path into the ``SI`` pin of a fill
       stage, listed first in the flat report, which gives hold paths ahead
       of setup paths. The flat worst setup path at SS lies in each tile's
       requantizer, from ``u_requant.stage0_multiplier[11]`` to
       ``stage1_high``: +29.8 ps at 800 MHz and +34.0 ps at 900 MHz. It is
       now named in the implementation results (section *800 MHz
       revisions*), and the grade was read by path class at placement and
       after the tree (R20).
     - R20 and R21, flat timing at both grades

Review of the 900 MHz grade plan
--------------------------------

The plan for a 900 MHz grade of the ECO revision was reviewed by reading,
against the release flow and the locked limits. Each case below needs a run
that shows it handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The tile's 800 MHz netlist timed at 1.111 ns misses by about 109 ps.
       If a grade level stays listed in ``signoff/pending`` after three
       attempts, its run with the release bars fails, the grade top's
       levels check fails with it, and ``make release`` exits 1.
     - high
     - ``make release`` applies the release bars to the five 800 MHz
       configurations and to each grade configuration without a pending
       row. A grade configuration that is listed runs as a whole run
       without them (verdict OPEN), and the release record says so.
     - the release run's record (R21)
   * - G2
     - A grade fix in a shared script rebuilds the released 800 MHz levels.
       A change of the synthesis effort, of the SDC or of the tree's repair
       changes every level's stage hash, the 800 MHz tile is laid out again,
       its gate names move, and the ECO patch and the 13 base gates in the
       ``[frozen]`` list of ``eue_tile_eco`` no longer apply.
     - high
     - Grade settings stand only in grade files and make variables
       (``constraints/grade_900.sdc``, ``flow/LEVEL_900.tcl``,
       ``flow/grade.mk``, ``tools/grade_900.mk``) and the grade builds in
       ``build/g900``. Shared scripts take new settings only with the
       800 MHz value as their default. ``make signoff`` compares the
       netlists and final layouts of the five 800 MHz configurations with
       the sha256 list of release 1.1 (``flow/release_800.sha256``).
     - the hash comparison in the release run (R21), and its bad input
       ``tests/cases/bad_release_hash``
   * - G3
     - The utilization check caps the tile's added cell area. Upsizing,
       register duplication and fast-corner hold buffers to recover about
       110 ps need more than the 170 um2 left, and no outline within the
       die-area goal has more area.
     - medium
     - The specification gives the area budget, and threshold-voltage
       swaps come first. Synthesized at 1.111 ns, the tile met the period
       with 24 um2 more cell area than the ECO tile.
     - the utilization check on the grade (R20, R21)
   * - G4
     - A grade RTL patch can drop the mutant count below the bar. The ECO
       tile and top catch 26 of 30, exactly the bar. New logic is drawn
       first, one survivor gives 25, and the locked testbench cannot gain
       the test.
     - medium
     - Mutants run on any patched copy before it is adopted. The grade
       needed no RTL patch, so its mutants run on the ECO revision's RTL.
     - the grade configurations' mutants (R20, R21)
   * - G5
     - The hand-off SDC check cannot pass as first written. A level's
       hand-off folder lacks the kit's Liberty, so linking fails, and port
       delays resolved to plain numbers cannot match slow-corner setup and
       fast-corner hold at once, because the mean clock arrival differs by
       corner.
     - medium
     - The check reads the kit's cell and SRAM Liberty beside the hand-off
       folder, and the hand-off SDC refers each port delay to one register
       clock pin, which is valid at every corner.
     - the hand-off SDC check and its bad input

Review of the low-power plan
----------------------------

The plan for a low-power implementation of the ECO revision at 800 MHz was
reviewed by reading, before its work began (L1 to L5). Work on the SRAM clock
gates found two more cases (L6 and L7).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - SRAM power is not fixed. The kit's SRAM Liberty adds about 2.3 mW per
       SRAM on the ungated clock to the fixed figures of the limits, so a
       goal on power less the fixed figures leaves the aggregator about
       1 mW of standard-cell power from which to find 1 mW, and a formula of
       figures cannot take out only the fixed part.
     - high
     - Goals on ``power_mw`` and on ``power_mw - macro_power_mw``, and SRAM
       clocks as the first row of the power table.
     - the power table (R22) and each level's goals
   * - L2
     - A gating gain cannot show in a flow timer session. A session that
       loads the SDC's clocks runs every register and SRAM behind a new gate
       at 1.6 G transitions a second and adds the gate's power, so a real
       gain reads as a loss.
     - high
     - Every change is judged by the sign-off command's power check on the
       routed candidate, with activity from the workload's simulation.
     - the run records of each change (R23, R24)
   * - L3
     - The release fails when a partition is listed. ``eue_tile_lp`` runs
       OPEN, ``eue_top_lp`` has no row of its own and runs with the release
       bars, its levels check counts the tile's pending item as failed, and
       ``make release`` exits 1.
     - medium
     - ``make release`` applies the release bars to each configuration that
       has no pending row and whose partitions have none; the others run as
       whole runs without them.
     - the release run's record
   * - L4
     - Power recovery can push utilization under 54%. The tile may lose at
       most about 260 um2 of its 3,193.6 um2 of cell area, and area mapping
       with downsizing can take more, with the outline fixed.
     - medium
     - The specification gives the area floors, each level has a goal on
       ``utilisation_pct`` from 54 to 58%, and no cell is added to stay
       above the floor.
     - the utilization goals and check on the low-power implementation
   * - L5
     - Flat-timing margins cannot be configuration goals. The top's
       ``setup_slack_ns`` leaves out paths inside the partitions (+136.6 ps
       against +29.8 ps flat), and raising the shared flat check to +5 ps of
       hold fails the released grade at +5.0 ps.
     - medium
     - The flat check takes a setup and a hold margin, 0 for the released
       revisions and the grade, +10 ps and +5 ps for the low-power
       implementation. ``check-flat-margin-bad`` shows it failing.
     - the flat timing check on the low-power implementation
   * - L6
     - A clock gate cell in front of an SRAM fails the locked testbench. The
       SRAM models count enables at the falling edge of their own clock,
       for the rising edge that follows, and an integrated gate's clock
       rests low, so an access after an idle cycle has no falling edge
       before it and is not counted. The testbench also counts the gate
       cells and expects 121.
     - high
     - The SRAM gate holds its clock high while idle: a latch open while
       ``clk`` is high and an OR gate, so that the falling edge comes in the
       cycle before each access. It adds no gate cell.
     - the locked testbench on the low-power RTL (``make lp-bench``) and the
       sign-off command's bench
   * - L7
     - The setup goal of +10 ps cannot be read with a latch in the gate. The
       timer gives a latch that borrows zero slack at its D pin, and every
       SRAM enable arrives after the latch opens, so ``setup_slack_ns`` is 0
       at every level of the low-power implementation.
     - medium
     - The goal stays as stated and is listed in ``signoff/pending`` at each
       level. The flat timing check counts a borrowing latch at the end of
       its borrowed path, where the gates' clock-gating checks hold the
       margin.
     - the levels' goals and the flat timing check on the low-power
       implementation

Review of the spare-cell and metal-only plan
--------------------------------------------

The plan for the spare-cell revision and its first metal-only change was
reviewed by reading before its work began (S1 to S5). Work on the layouts
found four more cases (S6 to S9).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ECO revision's bench fails revision 3. Its steps write
       0xFFFF_FF00 to ``THRESHOLD`` and expect 0, ``set_threshold`` writes
       random bits ``[31:8]``, and ``CAPS`` is expected at 0x0000_0210, so a
       select in ``THRESHOLD[10:8]`` fails 7 of 8 writes and leaves the model
       on feature 0.
     - high
     - The select takes spare slot 2, and the revision-3 bench (``mo/tb.patch``,
       ``mo/tb/eue_tb_mo.svh``) was written from the specification before the
       RTL change, apart from it. ``set_threshold`` now also requires
       ``FEATURE`` unchanged after each write with random upper bits.
     - the revision-3 bench on ``eue_tile_mo`` and ``eue_top_mo`` and in
       ``make mo-test``; the same bench fails 5 runs on the ECO RTL
   * - S2
     - The kit has no multiplexer cell. A mix with MUX2 and an estimate of 49
       of them does not map; with AOI22, OAI22 and inverters the selection
       takes about 80 cells, with both select polarities at fanouts of 28,
       14 and 7.
     - medium
     - No MUX2 in the mix. The change is synthesized onto the spare kinds
       before the spares are placed, and the clusters by the write-back
       stage and the configuration registers are sized from it.
     - the spare check and the table of used spares (R26)
   * - S3
     - The two-step proof cannot pair flops made from spares. Step B pairs
       registers by name and refuses unread registers, unused spare flops
       have no partner, and a select register on the configuration clock
       gate differs from a spare on the ungated clock.
     - high
     - The select register is written as spares build it (ungated clock,
       load enable, synchronous reset). Step B takes a copy of the layout's
       netlist in which the three used spare flops carry their registers'
       names and the unused ones are left unread
       (``scripts/unread_spares.py``).
     - ``make equivalence-mo`` and ``make equivalence-sp``, exit 0
   * - S4
     - The top's ``[frozen]`` table is refused. ``eue_top_mo`` is the
       spare-cell top's layout unchanged, and a start equal to the final
       layout, or placement held against a netlist, is refused.
     - medium
     - Ports, netlist, clock tree and logic are held against the spare-cell
       top's netlist, and ``make check-mo-top-def`` compares the two DEF
       files by hash.
     - the top's sign-off run and the hash comparison, with its bad copy
   * - S5
     - Open spare outputs force V1 changes. Cell pins are on M1 and signals
       route from M2, so each used output needs a new V1 cut, and a mask list
       from metal layers alone understates the change.
     - medium
     - Base layers and M1 are held, and every via and metal layer that the
       change touches is listed from the two GDS files.
     - the mask check and its bad copies
   * - S6
     - The sign-off command's ``[frozen]`` item for M1 counts each new or
       removed VIA12 as a change of M1, although its M1 shape lies inside
       the cell pin, so no metal-only change of these cells can pass
       ``layers = ["M1"]``.
     - medium
     - The item stays in ``signoff/pending`` as a ``tool:`` row. The mask
       check (M1 the same in the GDS) and the DEF layer check
       (``scripts/check_mo_layers.py``, no M1 wire changed) stand in.
     - the mask check and the layer check, each with its bad copy
   * - S7
     - Spare flops kept from hold repair can leave a scan step short of hold.
       Spliced after the nearest chain flop, a spare flop passed its bit to a
       flop behind a clock gate, whose clock comes later, and the step kept
       2.1 ps of hold in the aggregator.
     - low
     - Each spare flop is spliced ahead of a chain flop on the ungated clock.
     - the spare-cell levels' sign-off runs (R26)
   * - S8
     - Unused spare flops still drive hold buffers on their scan nets, so
       leaving only the next ``SI`` pin unread leaves step B with an
       undriven net.
     - low
     - The proof's copy bypasses every pin that reads an unused spare flop's
       scan net.
     - ``make equivalence-mo`` and ``make equivalence-sp``
   * - S9
     - Clusters sized to the change's own kinds move its gates. With 30
       OAI22 and 20 NAND2 by the write-back stage, the select decode landed
       on other spares, and the changed tile missed setup by 88 ps at SS.
     - medium
     - The clusters keep the sizes of the plan, and the mapping places NAND2
       and OAI22 functions on AOI22 spares where that is exact.
     - the changed tile's timing report and sign-off run (R26)

Review of the area-recovery plan
--------------------------------

The plan for an area-recovery implementation of the ECO revision at 800 MHz
(``eue_tile_ar``, ``eue_agg_ar``, ``eue_top_ar``) was reviewed by reading
against the statement of work, release 1.4, the floorplan's outline formula and
the cell classes of the power table, before its work began. The narrower tile
still holds its six macros, the aggregator's bank-pair gap goes from 12.4 to
about 10.3 um, its message pins for ``u_tile1`` and ``u_tile3`` stay under
those tiles' pins, the top region keeps about 136 um for the node banks, and
the channels stay under 10 um. No failing case was found at the partition port
budgets, hold at FF, the IR split, scan or throughput.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The die goals disagreed with each other and with 56%. A tile at a first
       goal of 10,760 um2 is 147.366 um wide, and the top, two tiles and a
       snapped channel, is then 304.614 x 254.07 = 77,393 um2, over a first
       goal of 77,300; 3,002 um2 of cells at 56.0% give a tile of 147.69 um
       (10,785 um2), so the cell goal did not reach the die goals; the
       aggregator's goal of 13,930 um2 was nine site columns loose.
     - medium
     - Die ceilings derived from the cell goals through the outline formula
       at 56.0%: tile 10,790, aggregator 13,890, top 77,650 um2.
     - the die-area goals of the three configurations
   * - A2
     - The outline was neither fixed nor held. With no die-area goal in the
       limits, ``eue_top_ar`` at the old 313.362 x 254.07 um outline, or at
       1.25:1, passes sign-off.
     - medium
     - Ceilings in the locked limits; each exact outline fixed from the area
       table and the trial before the final layout, and held by a die-area
       goal in the level's configuration; the top's aspect held within 1.15
       to 1.25 by the project's outline check.
     - the die-area goals and the outline check
   * - A3
     - An RTL patch for area contradicts the proof and the bench. Any area
       patch of the tile fails the proof against the ECO revision's RTL; at
       the aggregator and the top only the top-level bench judges a patch,
       and mutants 108 (an input FIFO's ready ignores ``hold``) and 27 (an
       input FIFO not reset) survive it, so a patch that drops that gating or
       reset would pass while ``msg_ready`` stays high during CLEAR or a core
       reset.
     - high
     - No RTL change in the area recovery: the ECO revision's RTL, unchanged,
       proved against the placed tile.
     - the two-step proof of the placed area-recovery tile (``make
       equivalence-ar``), and the ``rtl`` and ``equiv`` checks of the three
       configurations

Status of the covering runs
---------------------------

Every testbench run named above passes on the RTL and on the synthesized and
final netlists of each level, from random start states, in both revisions.
The protocol models pass, and the aggregator's unit testbench covers the two
clear counterexamples that the top cannot provoke. With its release bars the
sign-off command passes the partitions of both revisions and fails both
revisions' tops on the mutant check alone (25 of 30 by the testbench, under
the bar of 26) in the run that the README names. The own checks passed on
both revisions in R34, the last run whose record of them was read.

For the ECO revision (E1 to E4), the ECO steps of the testbench pass on the
ECO RTL, also in the four-state simulator, and so does the self-test of the
ECO model against the base revision's cases. The patched, routed tile netlist
is proved equal to the changed RTL in two steps (E1). The ECO top is judged
with the ECO tile's views and GDS in all four places and ``[frozen]`` against
the base top, and the boundary clock spread is measured again with the ECO
tiles (E2). The ECO tile's ``[frozen]`` figures hold 67 cells added and none
moved against the goal of 200, and ``prune_tiles`` in the ``pruning`` step
prunes every edge of ``u_tile1`` and ends with its marker (E3). The ``window``
and ``pruning`` steps read slot 1 and ``CAPS`` and check the sums with the
threshold (E4). Four faults planted in copies of the ECO RTL (a compare without
equality, the reservation released only on a push, the threshold kept
through the core reset, and a write of any slot taken as a threshold write)
each fail at least one ECO step.

For the low-power implementation (L1 to L7), the power table of release 1.2
gave the order of the work (R22), and each change was judged by the sign-off
command's power check on routed layouts (R23). The whole runs of its three
levels meet the goals on power, standard-cell power, hold and utilization,
and end OPEN on the setup goal alone, which ``signoff/pending`` lists (R24).
The locked testbench passes unchanged on the patched RTL with exact SRAM
enable counts, a gate that rests low fails it (L6), and the flat timing check
with the low-power margins passes. ``check-flat-margin-bad`` fails on a hold
margin of 500 ps, as it must.

For the spare-cell revision and its metal-only change (S1 to S9), the
revision-3 bench passes on the revision-3 RTL in the simulator (``make
mo-test``) and in the sign-off command's bench on ``eue_tile_mo`` and
``eue_top_mo``, and five of its runs fail on the ECO RTL (S1). The spare check
passes on the final layout of every spare-cell level, and fails on a copy
with a spare removed and on one with a spare input floating (S2). The
placed spare-cell tile is proved equal to the ECO revision's RTL and the
changed tile to the changed RTL, both in two steps with unused spare flops
left unread (S3, S8). The changed top's DEF equals the spare-cell top's by
hash, and a copy with a moved partition fails the comparison (S4). The mask
check lists V1 and M2 to M6 as the layers that the change touches and finds
M1 and every base layer the same, and fails on a moved cell and on a shifted
M1 shape (S5, S6). Four faults planted in copies of the revision-3 RTL (the
select ignored by the compare, the select kept through a core reset, a wider
slot decode and a lost read-back bit) each fail at least one revision-3 step
(``make mo-faults``). The runs that cover them are R26 and the release run
R27.

For the area recovery (A1 to A3), the three configurations hold die-area goals
of the tight window around each fixed outline (10,781.4, 13,681.0 and
77,585.4 um2), under the locked ceilings, and pass them in their whole runs
of R29 and of the release run R31 (A1, A2). The project's outline check holds the top at 1.202:1 within
1.15 to 1.25 (A2). The RTL is the ECO revision's, unchanged; ``make
equivalence-ar`` proves the placed tile equal to it in two steps, and the
``rtl`` and ``equiv`` checks of the three configurations pass (A3).
