R29 Area recovery: area table, trials, outlines and whole runs
==============================================================

The area recovery lays out the ECO revision's RTL again at 800 MHz on smaller
outlines, in ``build/ar`` (``make grade-ar``). This run record covers the
area table, the trials that chose the settings, the fixed outlines and the
whole sign-off runs of ``eue_tile_ar``, ``eue_agg_ar`` and ``eue_top_ar``
on the layouts that the committed settings give. Every layout stage of a
level takes one to three minutes with 8 threads, so each change was judged
on a routed layout, and at global routing first.

Area table
----------

``make area-table`` on the ECO revision's final netlists (the build that
``make check-release`` finds equal to R21's) gave the table in the
specification's section *Area recovery*: registers 52.6 / 43.1 / 43.7% of
the standard cells of the tile, the aggregator and the top, combinational
logic 35.9 / 32.9 / 27.8%, hold buffers 4.1 / 12.2 / 3.0%, repeaters 2.7 /
5.0 / 18.6%, clock tree buffers 2.1 / 2.0 / 2.3%. Its totals without taps
equal the sign-off command's ``cell_area_um2`` of R28 to the last digit
(3,193.6, 2,021.7 and 2,585.8 um2).

Trials
------

Synthesis of the ECO tile (the synthesis report's area, SRAMs included, and its slack
estimate with ideal clocks):

.. list-table::
   :header-rows: 1

   * - settings
     - area (um2)
     - worst slack estimate (ps)
     - kept
   * - as the ECO revision (medium effort)
     - 5,299.7
     - -64.7
     - the reference
   * - ``-effort high``
     - 5,299.7
     - -64.7
     - no: the same netlist
   * - ``-goal area``
     - 5,299.7
     - -64.7
     - no: the same netlist
   * - xp and x1p gates allowed
     - 5,137.5
     - -286.8
     - yes: the layout's repairs close the estimate's miss (below)
   * - xp and x1p gates allowed, ``-effort high``
     - 5,124.0
     - -322.0
     - no: 13.5 um2 less for a worse estimate

The first layout trial (T1) took the tile to 147.69 um and the aggregator to
157.842 um wide, with the xp gates, slack beyond the margin given back as
smaller cells, hold pads by the miss and 6x leaf buffers:

- Tile: routed clean, 2,952.6 um2 of cells without taps, slow setup 21.1 ps
  and hold 2.7 ps on the global routes. Its pins had not moved: the copy
  took a pin for one of the north or south face only if its place lay on the
  die's edge, while a pin's place is the middle of its shape. With the face
  read from the pin's shape, the pins moved in proportion to the width
  (0.973), and the tile routed clean at 2,993.9 um2 of cells, setup 25.6 ps
  and hold 8.1 ps on the global routes.
- Aggregator: the same fault of the pin copy left ``msg_data[103]`` beyond
  the narrower die, and global routing stopped (GRT-0209). With the copy
  mended, M2 and M4 overflowed by a track each at the head of the east
  channel beside bank 0, where the gap between the bank pairs had gone from
  12.4 to 9.8 um. Holding back 25% of M2 (as the 900 MHz grade does) cleared
  the first global route, and the route after the repairs overflowed by one
  track; 20% overflowed by two at once, and was not kept. Standing the pairs
  0.5 um nearer the west end and 2.0 um nearer the east end, which keeps the
  gap at 12.3 um, routed clean, with 1,775.8 um2 of cells.
- Top, on these partitions: routed clean with 2,441.9 um2 of its own cells,
  11.9 um2 over the goal. Its repeaters had grown to 5,303 ``rebuffer`` cells
  (414.3 um2), and the repair after global routing inserted 2,009 buffers in
  1,997 nets, 3,518 nets being reported as nets into or over blocks that need
  sharper edges. A copy of the routing stage up to that repair, run on the
  top's tree database, inserted 2,009, 2,013 and 2,011 buffers as it stood,
  with the layout tool's coupling factor at 1 and with its placement aim;
  with the noise cures off it inserted 1 buffer, and the slow-corner setup
  slack on the global routes read 58.2 ps in place of 80.9 ps. With the cures
  off in every stage, the top routed clean with 2,080.6 um2 of own cells, and
  the partitions did not change.

Outlines
--------

The aggregator's trial at 157.842 um filled 55.2% of its core, under the
window of 55.5 to 56.5%. Its outline was fixed by the outline formula at
56.0%: 1,869.4 um2 of cells and taps and 5,617.9 um2 of SRAMs need a core of
13,370 um2, 154.278 um on 321 rows, a die of 155.466 x 88 um. The pairs then
stand 1.7 um nearer the west end and 3.2 um nearer the east end, again
leaving 12.3 um between them. The first route on that outline overflowed by
one horizontal track in the strip above bank 0 at the head of the east
channel; with 15% of M4 held back in place of 20% it routed clean, with
1,834.5 um2 of cells (more than on the wider trial, since the placement is
denser).

The tile's trial filled 56.06% of its core at 147.69 um. The outline formula
at exactly 56.0% gives 147.852 um, a die of 10,793 um2 over the ceiling, so
the tile keeps 147.69 x 73 um, the widest whole-site outline within it. The
top follows: 305.370 x 254.07 um, 1.20:1, channels of 9.92 to 9.99 um. Each
partition's ``growth_allowance`` was set from its final and placed areas
(5.7% and 13.8%), which moves no cell.

Whole runs
----------

Each configuration ran whole with the settings of commit 122585c: first
without ``--record`` (the partitions side by side with 5 jobs each; each
failed only ``record``, which had no row yet), then with ``--record`` (the
partitions with 5 jobs each, then the top with 12). The top ended FAIL on one
item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1170 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (264.34, 128.47) in eue_top, (264.30, 128.47) in eue_top, (264.34, 133.07) in eue_top and 3 more; stock blocks have none
           note: the deck ran on 162 of the die's 806 windows; --seed draws others

The markers lie in the aggregator, at the west edge of bank 1 (aggregator x
114.396 to 114.434 um). A KLayout query of the aggregator's GDS found an M4
wire ending at 114.396 um and the M4 of a VIA45 on the bank's pin starting at
114.434 um, 38 nm apart, and the same at 33 of bank 1's pins; the same query
found none in the ECO revision's aggregator or in any tile. Bank 1 stood at
114.372 um, 12 nm off the 48 nm tracks of M4 and M5 where the ECO revision's
bank 1 stands (115.992 um). The aggregator's own run had not drawn those
windows, and counts an SRAM's shapes as a block's, which the top's run does
not. The bank pairs were then placed 1.728 um (west) and 1.296 um (east) left
of the ECO revision's places, whole multiples of 0.432 um, which keep every
bank on the ECO revision's site and track grid and leave 12.76 um between the
pairs. The aggregator routed clean with 1,789.1 um2 of cells and no such line
end, and the top routed clean with 2,072.0 um2 of own cells. Its figures moved
by more than the record's 2% (cell area 1,834.5 to 1,789.1 um2), so the
aggregator ran whole with ``--record`` again, and then the top.

.. code-block:: text

   SIGNOFF PASS eue_tile_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eue_agg_ar: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eue_top_ar: 30 passed; not applicable: antenna, rebuilt, faults, record

Each then ran whole once more without ``--record``, the aggregator alone
with 10 jobs, then the top with 14 beside the tile with 4; each compared its
main figures with its recorded row (``record``) and passed:

.. code-block:: text

   SIGNOFF PASS eue_agg_ar: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eue_top_ar: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS eue_tile_ar: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's run counted each tile with the 28.48 mW of the tile's run, as its
power note says, while the tile's run stood beside it. The verdict lines are
in ``runs/excerpts/*_R29.txt``. Between the runs, the hand-off stage rebuilt
the aggregator's stages after a comment changed in its settings; the six
netlists and final layouts below kept their hashes, and the aggregator's
sign-off run was repeated because its layout's date was then newer than the
run's.

Two partial runs with ``--record`` in between (``--only`` of the size, slack,
power, bench, placement and routing groups) renewed the aggregator's rows, but
the top's partial run read the aggregator's partial report, whose power it
does not take (134.79 mW in place of 160.83 mW); the whole runs' rows replaced
them.

The netlists and final layouts of these runs:

.. code-block:: text

   b5661eee522284bde504f86b76c3872d459fd05fe7acf63e97b0a3d0b6c2fba0  build/ar/eue_tile/1_synth.v
   3b8dd8e43181390e2859611369f0ae35cc9c1c65f17f51ee6ac95bc2c3457180  build/ar/eue_tile/6_final.def
   8a48b34ff72a7f1d877825f21b2cff442a94ef59cf659e6e9c3463cbe1ef5b27  build/ar/eue_agg/1_synth.v
   3d34177ec47acb4c3c33a194751452b0a25b3b9393801a742eb71a16cb9553ac  build/ar/eue_agg/6_final.def
   becf2f0442b551cb5ae725fdd9dae0a55654c648530f02bb7554d75db8e3e585  build/ar/eue_top/1_synth.v
   0dde1452b084ededae5412ebcbfa3ae6c45d26343f5ad1601d15c9c73bb44f14  build/ar/eue_top/6_final.def

The figures, with the ECO revision's of R21, are in the implementation
results (section *Area recovery*): cell area 2,993.9 / 1,789.1 / 2,072.0 um2
(-6.3%, -11.5%, -19.9%), die 10,781.4 / 13,681.0 / 77,585.4 um2, utilization
56.06% / 56.09%, setup +36.0 / +43.6 / +114.1 ps, hold +7.4 / +7.6 /
+10.4 ps, power 28.483 / 26.040 / 160.828 mW, IR drop 0.42% / 0.29% / 2.06%.

``make equivalence-ar`` proved the placed tile equal to the ECO revision's
RTL in two steps, exit 0 each (10 s and 2 s). ``make handoff-ar-eue_top``
wrote the area recovery's views into ``build/handoff/ar`` (33 files: GDS,
netlist, LEF, three Liberty views, three SPEF files and two SDC files of each
level), and the hand-off SDC check, run on its three levels alone
(``HANDOFF_CASES``), passed all 12 sessions in a fresh timer within 0.345 ps
of the sign-off figures. 

``make own-checks-ar`` passed every own check but the boundary clock spread:
the four-state run on the RTL and the netlists, scan shift through every chain
(4 x 1,180 flops in each tile, 4 x 627 in the aggregator, 24 chains at the
top, 0 mismatches), SLVT 5.8 / 0.2 / 0.5% of cells, the outline (1.202:1
within 1.15 to 1.25, channels 9.92 to 9.99 um), no overflow in a macro channel
and no pin-access message at an SRAM, flat timing (worst setup +53.0 ps at the
slow corner and hold +7.4 ps at the fast corner, margins +10 and +3 ps), the IR
split (2.064% + 0.424% = 2.488%) and the views (836 arcs in corner order). The
floorplan check passed on each placed level and held the final tile and
aggregator at 56.1% (56% +-0.5). The boundary clock spread failed at one pair
of the 36:

.. code-block:: text

   FAIL skew/func/slow/u_agg / u_tile3: spread 48.5 ps over 221 registers, 298.1 ps at u_tile3/u_writeback.u_message_link.spare_data[52]$_DFFE_PP_/CLK to 346.6 ps at u_agg/g_input[3].u_input.u_fifo.in_ready$_DFF_P_/CLK (limit 40 ps)

Every other pair is within 38.1 ps (u_agg / u_tile2 at the slow corner). The
aggregator's 6x leaf buffers widen its own register range at the slow corner
from 22.9 to 28.6 ps (the top's tree stage reads 182.2 to 210.8 ps against the
ECO revision's 196.9 to 219.8 ps). The top's trim then delays the aggregator's
clock pin by one buffer, and u_tile1's, but not u_tile0's, u_tile2's and
u_tile3's: it judged u_tile3's port registers 9.4 ps early against the top's
registers alone, and one buffer would have left them 9.6 ps late. In the ECO
revision every partition got one buffer. The miss stands in
``signoff/pending`` (``check-clock-skew-ar``). One fix was tried and not
kept: the aggregator's tree held to 20 ps of skew in place of 30. At the top's
tree stage its registers then spread from 219.4 to 252.5 ps (33.1 ps, wider
than before), its cells grew by 28 um2 (1,817.1 um2), and the trim moved its
buffer from the aggregator to ``u_tile3``; the layouts went back to the
committed settings, whose hashes are listed above. A second was tried and
not kept: the top's trim taking the aggregator first, so that each tile counts
the trimmed aggregator. The tiles' trims came out as before (``u_tile3`` 9.4 ps
early, no buffer), since the middle of the registers across each tile is set
by the top's own registers, and the top's layout routed as before.
The 12x leaf buffers in the aggregator would cost about 0.04 mW of clock
power, which its power goal (26.078 mW, 26.040 mW now) cannot take.

CI, rehearsed on a clean checkout of commit 2c990ca with an empty build folder
and an empty home folder, passed in 16 min 9 s; it runs no check of the area
recovery.
