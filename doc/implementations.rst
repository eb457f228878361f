Wavellite-EUE implementation results
====================================

Wavellite-EUE is laid out in ASAP7 as three levels: the edge tile ``eue_tile``
(a hardened partition placed four times), the aggregator ``eue_agg`` (a
hardened partition) and the top ``eue_top``, with 32 SRAM macros in all. It
comes in two revisions at 800 MHz: the base revision, and the ECO revision,
which can prune the messages of low-scoring edges (a threshold in slot 1 of
the tile configuration window) and was made as a functional ECO on the routed
tile.

The ECO revision also comes in three further implementations, each on the
same outlines, pins and macro places, and in an area recovery on smaller
outlines. The 900 MHz grade is laid out again at
every level. The low-power implementation runs at 800 MHz, and each SRAM's
clock in it is gated by its access. The spare-cell revision is laid out again
with spare cells at every level, and the first metal-only change was made on
its tile (revision 3, a feature select of pruning).

800 MHz revisions
-----------------

The RTL of the base revision was frozen at commit fb9f91b (run record R07).
Its top's own logic changed once since, with the mend of the APB crossing,
and every top was laid out again in R32. Every level has a routed database and
a GDS at full size: 4 x 19,431 placed cells in the tiles, 14,469 in the
aggregator and 18,799 in the top, 110,992 in all, with 32 SRAM macros. The ECO
adds 67 cells to each tile and moves none (at most 200 added or moved). The
partitions' figures below are R21's, which every release and R32 reproduced
byte for byte, and the tops' figures are R32's.

The ECO tile's routed, patched netlist is proved equal to the changed RTL in
two steps (``make equivalence-eue_tile`` with the ECO files, R12). The same
two-step proof covers the placed base tile in every CI run, the grade's placed
tile (``make equivalence-900``, R20), the low-power implementation's
(``make equivalence-lp``, R24, R25), the placed spare-cell tile against the
ECO RTL (``make equivalence-sp``) and the routed changed tile against the
changed RTL (``make equivalence-mo``, R26, R27, R28). ``make
equivalence-tops`` proves the routed top of the base revision, the grade, the
low-power implementation, the spare-cell revision and the area recovery equal
to its RTL (R32). Unused spare flops are left unread in each proof.

The worst setup path across the hierarchy at SS lies inside each tile, from
``u_requant.stage0_multiplier[11]`` to ``stage1_high[30]``, at +29.8 ps in
both revisions. The worst hold path at FF lies inside each tile too, from
``u_requant.g_result[2].layer2_words[25]`` to ``layer1_words[25]`` at +7.6 ps,
and in the ECO tile from ``u_requant.g_result[0].layer1_words[67]`` to
``u_params.shift2[4]`` at +7.3 ps. These are the own flat timing check's
figures of run R21 (commit 90cb3a3), which R25, R27, R28 and R32 reproduced.

900 MHz grade
-------------

The grade changes the core period to 1.111 ns and the SRAM power for the IR
analysis by 900/800; every other target is the 800 MHz one. The partition port
budgets take 60% of the period (666.6 ps at 900 MHz), and the hold window of
-55 ps stays. The 800 MHz figures are those of the ECO revision
(``eue_tile_eco``, ``eue_agg``, ``eue_top_eco``), from run R21 for the
partitions and R32 for the tops.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 800
     - tile, 900
     - aggregator, 800
     - aggregator, 900
     - top, 800
     - top, 900
   * - setup slack at SS
     - +29.8 ps
     - +20.1 ps
     - +41.6 ps
     - +19.9 ps
     - +133.4 ps
     - +142.0 ps
   * - hold slack at FF
     - +7.3 ps
     - +7.3 ps
     - +9.7 ps
     - +5.0 ps
     - +9.1 ps
     - +11.2 ps
   * - SLVT share (own check)
     - 4.1%
     - 7.8%
     - 0.1%
     - 17.2%
     - 5.1%
     - 8.0%
   * - placed cells
     - 19,485
     - 19,272
     - 14,469
     - 15,915
     - 18,799
     - 18,524
   * - utilization, final
     - 56.4%
     - 56.6%
     - 56.1%
     - 56.9%
     - no target
     - no target
   * - power (``power_mw``, the top's with its partitions)
     - 28.9 mW
     - 32.3 mW
     - 26.1 mW
     - 29.3 mW
     - 162.9 mW
     - 182.4 mW
   * - IR drop
     - 0.39%
     - 0.44%
     - 0.28%
     - 0.29%
     - 1.96%
     - 2.19%
   * - placed cells of the whole block
     -
     -
     -
     -
     - 111,208
     - 111,527

In run R32's own checks at 900 MHz, flat timing across the hierarchy reads
setup +34.0 ps at SS (inside each tile, ``u_requant.stage0_multiplier[11]`` to
``stage1_high[18]``) and hold +5.0 ps at FF (inside the aggregator, as in its
own run), the boundary clock spread is at most 25.0 ps, and the IR drop of the
top with its worst partition is 2.63%. Mutants and coverage equal the ECO
revision's at 800 MHz, since the RTL is the same: by the testbench alone 26 of
30 and 19 of 20 in the tile, 27 and 17 in the aggregator, and 25 and 15 at the
top, under the bar of 26 (R35). The grade's tile grew
by 24 um2 of cell area over the ECO tile, of the 170 um2 that the utilization
target leaves. Run R20 records how the grade was laid out: synthesis at
1.111 ns met the period, the partitions' input pins became the binding paths
once hold was padded, and SLVT hold buffers (1.65 to 1.7 times their
fast-corner delay at the slow corner, against 1.9 for RVT) gave the aggregator
back its setup. The power rises with the clock by about 12% at each level.

.. figure:: images/eue_top_900_final.png
   :width: 400

   The final top of the 900 MHz grade.

Low-power implementation
------------------------

The low-power implementation is the ECO revision at 800 MHz with less power on
the block's own workload: each SRAM's clock comes through a gate of its own
that rests high and falls only before an access (a latch open while ``clk`` is
high and an OR gate, ``lp/README.rst``), synthesis gates the clocks of
registers of 32 bits or more that share an enable, and the clock trees drive
from smaller leaf buffers. The function, ports, cycle behaviour, outlines,
pins and macro and partition places are the ECO revision's. The goals are 15%
less ``power_mw`` and 10% less standard-cell power
(``power_mw - macro_power_mw``) than the ECO revision at every level,
utilization within 56% +-2 in each partition, and, as the project's own bars,
+10 ps of setup at SS and +5 ps of hold at FF (specification, section
*Low-power implementation*). The partitions' figures are from run R21 for the
ECO revision and from run R24 for the low-power implementation, which every
release since and R32 rebuilt byte for byte; both tops' figures are from R32,
which laid them out again with the mended APB crossing; power is at the typical corner on the
workload, and every SRAM figure is an estimate on the kit's SRAM model, which
has no enable-dependent power.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, ECO
     - tile, low power
     - aggregator, ECO
     - aggregator, low power
     - top, ECO
     - top, low power
   * - ``power_mw`` (goal)
     - 28.917 mW
     - 17.083 mW, -40.9% (24.579)
     - 26.078 mW
     - 17.750 mW, -31.9% (22.166)
     - 162.860 mW
     - 98.310 mW, -39.6% (138.501)
   * - SRAMs (Liberty and the limits' fixed figures)
     - 24.741 mW
     - 14.062 mW, -43.2%
     - 25.131 mW
     - 16.920 mW, -32.7%
     - 19.134 mW
     - 10.803 mW, -43.5%
   * - partitions, each with its own run
     -
     -
     -
     -
     - 141.748 mW
     - 86.083 mW, -39.3%
   * - clock
     - 1.188 mW
     - 0.691 mW, -41.8%
     - 0.428 mW
     - 0.337 mW, -21.3%
     - 0.941 mW
     - 0.602 mW, -36.0%
   * - sequential
     - 2.103 mW
     - 1.451 mW, -31.0%
     - 0.398 mW
     - 0.361 mW, -9.3%
     - 0.893 mW
     - 0.556 mW, -37.8%
   * - combinational
     - 0.886 mW
     - 0.879 mW, -0.8%
     - 0.121 mW
     - 0.132 mW, +9.1%
     - 0.227 mW
     - 0.188 mW, -17.0%
   * - leakage (SRAMs included)
     - 0.787 mW
     - 0.784 mW, -0.3%
     - 0.519 mW
     - 0.520 mW, +0.2%
     - 0.531 mW
     - 0.530 mW, -0.2%
   * - standard cells (goal)
     - 4.176 mW
     - 3.021 mW, -27.7% (3.758)
     - 0.947 mW
     - 0.830 mW, -12.4% (0.852)
     - 1.978 mW
     - 1.424 mW, -28.0% (1.854)
   * - setup at SS, ``setup_slack_ns`` (goal +10 ps)
     - +29.8 ps
     - 0 ps, not met
     - +41.6 ps
     - 0 ps, not met
     - +133.4 ps
     - 0 ps, not met
   * - setup at SS, SRAM gates' clock-gating checks
     -
     - +49.2 ps
     -
     - +44.0 ps
     -
     - +350.0 ps
   * - hold at FF (goal +5 ps)
     - +7.3 ps
     - +7.4 ps
     - +9.7 ps
     - +10.1 ps
     - +9.1 ps
     - +9.0 ps
   * - SLVT share (own check)
     - 4.1%
     - 3.4%
     - 0.1%
     - 0.5%
     - 5.1%
     - 5.4%
   * - placed cells
     - 19,485
     - 19,122
     - 14,469
     - 14,735
     - 18,799
     - 17,425
   * - cell area
     - 3,193.6 um2
     - 3,122.3 um2
     - 2,021.7 um2
     - 1,965.2 um2
     - 2,575.0 um2
     - 2,392.7 um2
   * - utilization (54 to 58%)
     - 56.4%
     - 55.7%
     - 56.1%
     - 55.7%
     - no target
     - no target
   * - IR drop
     - 0.39%
     - 0.27%
     - 0.28%
     - 0.18%
     - 1.96%
     - 1.16%

The setup goal is not met at any level. The timer gives each SRAM gate latch's
D pin zero slack, because the latch borrows in every cycle, and the gate's
margin shows at its OR gate's clock-gating check instead. The gate must be a
latch open while ``clk`` is high: the locked testbench counts each SRAM enable
at the falling edge of the SRAM's own clock and counts the clock-gate cells,
and a gate whose clock rests low, or another gate cell, fails it (design
review L6, L7). The goal is listed in ``signoff/pending`` at each level.
Across the hierarchy, flat timing counts a borrowing latch at the end of its
borrowed path and reads +31.3 ps of setup at SS and +7.4 ps of hold at FF, the
boundary clock spread is at most 31.9 ps, and the IR drop of the top with its
worst partition is 1.43% (R32, own checks).

R22 records where the power of release 1.2 went, R23 how each change was
judged by the sign-off command's power check and what was not kept (a
synthesis gate threshold of 8 bits, ``repair_timing -recover_power``, which
changed no cell, and other leaf buffers and routing adjustments), and R24 the
whole runs. The top's mutants with the testbench alone are 23 of 30, under
the bar of 26 (R35): two mutants of the SRAM gate change no output. The
project's gate watches (``lp/tb``) run in the sign-off runs of the low-power
levels as an extra bench, which counts only outside the release bars.


.. figure:: images/eue_top_lp_final.png
   :width: 400

   The low-power implementation's top, drawn from its final layout in R24.

Spare-cell revision
-------------------
The spare-cell revision is the ECO revision at 800 MHz laid out again with
spare cells at every level (``eue_tile_sp``, ``eue_agg_sp``, ``eue_top_sp``),
on the ECO revision's outlines, pins and macro and partition places, with the
same function (``CAPS`` 0x0000_0210). About 2% of each level's own
standard-cell area stands in clusters of inverters, buffers, NAND2, NOR2,
AOI22, OAI22, AO22, XOR2 and scan flops with a tie cell, within 20 um of every
register, placed in a stage of their own between placement and the clock tree
(specification, section *Spare cells*). Each tile's ``CAPS`` revision field
comes from a kept high and low tie cell for each bit. The ECO revision's
partitions' figures are from run R21, the spare-cell revision's from run R26,
whose layouts the release runs R27, R28 and R31 to R35 rebuilt byte for
byte; the ECO top's figures are from R32, which laid it out again with the
mended APB crossing (R33 to R35 rebuilt it byte for byte), and the spare-cell
top's from release 1.6 (R33), laid out again with its clock trim offsets.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, ECO
     - tile, spare cells
     - aggregator, ECO
     - aggregator, spare cells
     - top, ECO
     - top, spare cells
   * - placed cells
     - 19,485
     - 19,521
     - 14,469
     - 13,917
     - 18,799
     - 19,395
   * - spare cells (clusters)
     -
     - 489 (23)
     -
     - 308 (28)
     -
     - 578 (34)
   * - spares by kind
     -
     - 86 AOI22, 83 INV, 52 NAND2, 52 NOR2, 48 SDFH, 46 BUFx2, 39 OAI22, 27
       AO22, 25 XOR2, 8 BUFx4, 23 TIELO
     -
     - 56 INV, 28 each of SDFH, BUFx2, NAND2, NOR2, AOI22, OAI22, AO22, XOR2
       and TIELO
     -
     - 102 INV, 68 each of SDFH, BUFx2, NAND2, NOR2 and AOI22, 34 each of
       OAI22, AO22, XOR2 and TIELO
   * - spare area
     -
     - 61.5 um2, 2.01%
     -
     - 37.6 um2, 2.06%
     -
     - 72.9 um2, 2.63%
   * - farthest register from a cluster (at most 20 um)
     -
     - 16.9 um
     -
     - 14.7 um
     -
     - 17.9 um
   * - cell area
     - 3,193.6 um2
     - 3,228.2 um2
     - 2,021.7 um2
     - 2,005.2 um2
     - 2,575.0 um2
     - 2,652.9 um2
   * - utilization (54 to 58%)
     - 56.4%
     - 56.7%
     - 56.1%
     - 56.0%
     - no target
     - no target
   * - setup at SS
     - +29.8 ps
     - +28.5 ps
     - +41.6 ps
     - +62.5 ps
     - +133.4 ps
     - +175.9 ps
   * - hold at FF
     - +7.3 ps
     - +4.0 ps
     - +9.7 ps
     - +4.1 ps
     - +9.1 ps
     - +9.3 ps
   * - ``power_mw`` (the top's with its partitions)
     - 28.917 mW
     - 28.975 mW
     - 26.078 mW
     - 26.158 mW
     - 162.860 mW
     - 163.444 mW
   * - clock power
     - 1.188 mW
     - 1.216 mW
     - 0.428 mW
     - 0.462 mW
     - 0.858 mW
     - 1.066 mW
   * - flops behind a clock gate
     - 73.9%
     - 73.2%
     - 86.3%
     - 85.4%
     - 73.8%
     - 72.5%
   * - IR drop
     - 0.39%
     - 0.39%
     - 0.28%
     - 0.47%
     - 1.96%
     - 1.96%

The spare-cell revision has 19,521 placed cells in each tile, 13,917 in the
aggregator and 19,395 in the top, 111,396 in all, 2,842 of them spares. The
spare-cell levels are synthesized and placed again from the ECO RTL with the
revision ties, so their other cells differ from the ECO revision's, whose tile
was an ECO of the base tile. The spare flops add 48, 28 and 68 sinks to the
ungated clock trees. The top laid out again in R32 needs 34 clusters to reach
every register of its own, many of which stand in the channels, so its spares
take 2.63% of its own standard-cell area, above the 2% of the plan. Across the
hierarchy, flat timing reads +66.3 ps of setup at SS and +4.0 ps of hold at FF
(the tile's own path to an SRAM data pin), the top with its worst partition drops
2.43% of 3%, and the boundary clock spread is at most 31.4 ps, between the
top's and the aggregator's registers at the slow corner (R33, own checks). The
top laid out again in R32 missed it, 50.5 ps between ``u_tile2``'s message
link registers and the aggregator's input FIFO, until the top's clock trim took
two offsets measured on that layout (R33). The
placed spare-cell tile is proved equal to the ECO revision's RTL in two steps,
with its unused spare flops left unread (``make equivalence-sp``).

Metal-only change
-----------------

The metal-only change is revision 3 of the tile: a feature select of pruning
in slot 2 (``FEATURE``), ``CAPS`` 0x0000_0310 (specification, section
*Metal-only change*). It is made on the routed spare-cell tile by rewiring
spares alone (``eue_tile_mo``), and the top keeps the spare-cell top's layout
with the changed tile in all four places (``eue_top_mo``, its DEF equal to the
spare-cell top's by hash). ``doc/metal_only_spares.rst`` lists each used spare
and its new function. Figures are from run R26, equal in R27, R28, R31 and
R32; the top is R32's new spare-cell top.

.. list-table::
   :header-rows: 1

   * - figure
     - spare-cell tile
     - changed tile
   * - spares used
     -
     - 101: 43 AOI22, 16 OAI22, 16 INV, 13 NOR2, 10 NAND2, 3 SDFH (35 of them
       make another kind's function, such as a NAND2 on an AOI22)
   * - clusters of the used spares
     -
     - 65 in ``wb``, 33 in ``cfg``, 3 in two usual clusters
   * - cells added, removed, moved or resized
     -
     - 0
   * - nets routed again
     -
     - 196 (194 that the change touched, and two neighbours)
   * - masks touched
     -
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6; M1 and every base layer
       unchanged
   * - setup at SS
     - +28.5 ps
     - +27.1 ps (+84.0 ps on paths through used spares, flow's report)
   * - hold at FF
     - +4.0 ps
     - +4.0 ps (+17.0 ps through used spares)
   * - ``power_mw``
     - 28.975 mW
     - 29.164 mW
   * - proof against the changed RTL
     -
     - two steps, exit 0, with the three used spare flops paired to
       ``u_params.feature[0..2]`` and the 45 unused ones unread
       (``make equivalence-mo``)

The sign-off command's ``[frozen]`` table of ``eue_tile_mo`` holds base
layers, outline, pins and pin order, which pass, and M1, which it fails with
184 changes: it counts each new or removed VIA12 as a change of M1, although
each via's M1 shape lies inside the cell pin that it lands on. No metal-only
change of these cells can pass that item, since every rewired spare pin needs
a new V1 cut. It is listed in ``signoff/pending`` as a ``tool:`` row, and the
project's mask check, which compares the two GDS files layer by layer, stands
in: M1 is the same. Both ``eue_tile_mo`` and ``eue_top_mo`` therefore end
SIGNOFF OPEN.

The spare cells of the spare-cell top and of the changed tile, with the spares
that the change uses in red, are drawn by ``make picture-spares`` from R32's
final layouts.

.. figure:: images/eue_top_sp_spares.png
   :width: 400

   The spare cells of the spare-cell top.

.. figure:: images/eue_tile_mo_spares.png
   :width: 500

   The spare cells of the changed tile, with the spares that the change uses
   in red.

Area recovery
-------------

The area recovery is the ECO revision at 800 MHz laid out again for die area
(``eue_tile_ar``, ``eue_agg_ar``, ``eue_top_ar``), from the ECO revision's RTL
unchanged, on outlines fixed from its trial (specification, section *Area
recovery*). The partitions' figures are from run R21 for the ECO revision
and from release 1.5's run R31 (commit 37475c2) for the area recovery, which
R32 rebuilt byte for byte; both tops' figures are from R32, which laid them
out again with the mended APB crossing.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - tile, ECO
     - tile, area recovery
     - aggregator, ECO
     - aggregator, area recovery
     - top, ECO
     - top, area recovery
   * - ``cell_area_um2``
     - 6% less: 3,002 / 1,900 / 2,430
     - 3,193.6
     - 2,993.9 (-6.3%)
     - 2,021.7
     - 1,789.1 (-11.5%)
     - 2,575.0
     - 2,084.9 (-19.0%)
   * - die (um)
     - ceiling 10,790 / 13,890 / 77,650 um2
     - 151.794 x 73
     - 147.69 x 73
     - 160.326 x 88
     - 155.466 x 88
     - 313.362 x 254.07
     - 305.370 x 254.07 (1.20:1)
   * - die area (um2)
     -
     - 11,081.0
     - 10,781.4 (-2.7%)
     - 14,108.7
     - 13,681.0 (-3.0%)
     - 79,615.9
     - 77,585.4 (-2.6%)
   * - utilization (own check)
     - 55.5 to 56.5%
     - 56.4%
     - 56.06%
     - 56.1%
     - 56.09%
     - 80.3% (no target)
     - 79.7% (no target)
   * - placed cells
     -
     - 19,485
     - 19,541
     - 14,469
     - 13,430
     - 18,799
     - 14,679
   * - setup at SS
     - +10 ps
     - +29.8 ps
     - +36.0 ps
     - +41.6 ps
     - +43.6 ps
     - +133.4 ps
     - +133.4 ps
   * - hold at FF
     - +3 ps
     - +7.3 ps
     - +7.4 ps
     - +9.7 ps
     - +7.6 ps
     - +9.1 ps
     - +7.8 ps
   * - ``power_mw`` (typical)
     - the ECO revision's at most
     - 28.917 mW
     - 28.483 mW
     - 26.078 mW
     - 26.040 mW
     - 162.860 mW
     - 160.855 mW
   * - clock tree power
     -
     - 1.188 mW
     - 0.957 mW
     - 0.428 mW
     - 0.386 mW
     - 0.858 mW
     - 0.720 mW
   * - IR drop
     - 0.6% a partition
     - 0.39%
     - 0.42%
     - 0.28%
     - 0.29%
     - 1.96%
     - 2.06%
   * - mutants by the testbench, of 30 and of 20 in control (R35)
     - 26, 14
     - 26, 19
     - 26, 19
     - 27, 17 (28, 18 with its unit bench)
     - 27, 17 (28, 18 with its unit bench)
     - 25, 15 (missed)
     - 25, 15 (missed)
   * - coverage, lines and branches
     - 90%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 98.6%
     - 100%, 100%
     - 97.8%, 96.8%
     - 97.8%, 96.8%

The placed cells of the whole block are 4 x 19,541 + 13,430 + 14,679 =
106,273 (111,208 in the ECO revision). The tile has more cells than the ECO
revision's in less area, since the small gates take the place of larger
ones. The own checks pass (R32): the boundary clock spread within 30.5 ps
(``u_agg / u_tile2`` at the slow corner, limit 40 ps; 48.5 ps in R29 before
the top's clock trim offset of R30, whose 25.6 ps R32 kept for the new top),
flat timing +53.0 ps of setup and +7.4 ps of hold, the IR split 2.488%
together, SLVT 5.8 / 0.2 / 0.1% of cells. The scan shift check passed once it
followed the clock inverters that the top's repair put on two scan outputs.

Area by class
~~~~~~~~~~~~~

``make area-table`` on the ECO revision's final netlists and
``scripts/area_table.py`` on the area recovery's of R31 (um2, ECO revision then
area recovery):

.. list-table::
   :header-rows: 1

   * - class
     - tile
     - aggregator
     - top (own cells)
   * - registers
     - 1,720.9 / 1,720.7
     - 914.2 / 914.2
     - 1,182.9 / 1,182.9
   * - clock gates
     - 5.8 / 5.8
     - 3.4 / 3.4
     - 5.3 / 5.2
   * - clock tree buffers
     - 70.1 / 52.5
     - 42.3 / 30.0
     - 61.7 / 44.9
   * - hold buffers
     - 135.2 / 110.4
     - 258.2 / 162.2
     - 82.2 / 75.9
   * - repeaters
     - 87.0 / 99.9
     - 105.0 / 128.1
     - 502.4 / 178.0
   * - combinational
     - 1,173.7 / 1,003.6
     - 697.2 / 549.8
     - 751.3 / 584.1
   * - taps and tie cells
     - 77.8 / 76.3
     - 99.7 / 95.0
     - 121.3 / 118.8

The combinational logic gave most at the tile (the small gates), the hold
buffers and the combinational logic at the aggregator, and the repeaters at
the top, where the repairs added no buffers against coupling.

Tried and not kept (R29): synthesis at high effort and with the goal of area
(the same netlist as medium effort); xp gates at high effort (13.5 um2 less
by synthesis's count, for a worse estimate); 20% of M2 held back in the
aggregator (two tracks of overflow); bank pairs that kept only the gap or
stood off the 0.432 um grid (overflow, and M4 line ends 38 nm from bank 1's
pin vias); the trial aggregator of 157.842 um (55.2% utilization); the top
with the noise cures (2,441.9 um2 of own cells, over its goal). For the
boundary clock spread (R29): a skew bound of 20 ps in the aggregator's tree
(33.1 ps of register range, +28 um2) and the top's trim taking the aggregator
first (the same trims); the third fix, the trim offset, was kept (R30).

.. image:: images/eue_top_ar_final.png
   :alt: Final layout of the area recovery's top

The area recovery's top, drawn by ``flow/picture.tcl`` from the final layout
of R30, which R31 rebuilt byte for byte,
at 780 pixels, the scale of the ECO revision's top in the README (800 pixels
for 313.362 um): four tiles of 147.69 um, the aggregator of 155.466 um and the
top region of 139.904 um in the band.
