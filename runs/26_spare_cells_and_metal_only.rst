R26 Spare-cell revision and metal-only change: layouts and whole runs
=====================================================================

``make grade-sp`` laid out every level of the ECO revision again with spare
cells in ``build/sp``, and ``make mo-eue_tile mo-eue_top`` made the
revision-3 change on the routed spare-cell tile in ``build/mo`` (commits up
to 5bdcdc6, and bcfe73a for the changed tile's comparison netlist). The
partitions' pins came from release 1.3's ECO layouts. Each configuration then
ran whole with ``--record``: the two spare-cell partitions and the changed
tile side by side with 5 jobs each, then both tops with 7.

.. code-block:: text

   SIGNOFF PASS eue_tile_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eue_agg_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL eue_tile_mo (not signed off): 27 passed; failed: equiv; open: frozen; ...
   SIGNOFF PASS eue_top_sp: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL eue_top_mo (not signed off): 29 passed; failed: levels; ...

``eue_tile_mo`` failed ``equiv`` with 195 of 4,750 registers' next states
undecided, all in the lanes' multipliers: its ``files.synth`` was the changed
RTL synthesized onto the spare kinds, whose multipliers are built from other
cells than the layout's. With the changed RTL synthesized as the levels are
(``build/mo/eue_tile/1_synth.v``), ``--only equiv`` passed (6 of 6 items, 375
s), and ``--only size --record`` renewed the synthesis size. ``eue_top_mo``
failed only ``levels``, which reads the tile's report. The ``frozen`` item
``layer/M1`` of the changed tile is open (below).

Spare-cell layouts
------------------

.. list-table::
   :header-rows: 1

   * - level
     - spares, clusters
     - spare area
     - farthest register
     - setup SS
     - hold FF
     - utilization
   * - tile
     - 489 in 23 (the ``wb`` and ``cfg`` groups and 21 of 17 cells)
     - 61.5 um2, 2.01%
     - 16.9 um
     - +28.5 ps
     - +4.0 ps
     - 56.7%
   * - aggregator
     - 308 in 28 of 11 cells
     - 37.6 um2, 2.06%
     - 14.7 um
     - +62.5 ps
     - +4.1 ps
     - 56.0%
   * - top
     - 493 in 29 of 17 cells
     - 62.2 um2, 2.38%
     - 15.8 um
     - +162.3 ps
     - +9.4 ps
     -

What was changed on the way, each at the layout it concerned:

- The spare flops were first spliced after the nearest chain flop. In the
  aggregator that passed a spare flop's bit to a flop behind a clock gate,
  whose clock comes later, and since the spare flops are kept from the
  repairs, the step kept only 2.1 ps of hold (``--only slack``). Each spare
  flop is now spliced ahead of a chain flop on the ungated clock, and the
  worst hold path is no longer a scan step.
- The tile and aggregator then kept 4.0 and 4.1 ps of hold at FF, at SRAM
  data pins and a readout link register, against 7.3 and 9.7 ps in the ECO
  revision. A hold margin of 12 ps in place of 8 raised the figure after
  global routing from 3.4 to 6.9 ps, but sign-off read 3.5 ps after detailed
  routing, so it was not kept.
- The aggregator's first plan, with the tile's clusters of 17 cells, needed
  28 clusters for its reach and took 3.3% of its area. Its clusters hold one
  cell of each kind instead.
- The top's global routing overflowed by one M2 track at (167, 77) um, in
  the channel between the aggregator and the south-east tile, beside the
  cluster that serves that channel's pipeline registers. 906 of the top's
  3,245 registers stand in channels, so a cluster there cannot be avoided.
  With 15% of M2 held back in place of 20%, as the 900 MHz top does, the top
  routed with no overflow and no violation.
- The tile's groups were resized once to the change's own kinds (30 OAI22
  and 20 NAND2 by the write-back stage). The mapping then put the select
  decode on other spares, and the changed tile missed setup by 88 ps at SS
  through a spare flop with seven loads. The plan's sizes were restored.

Metal-only change
-----------------

The changed RTL synthesized onto the spare kinds without AO22 gave the
patch: 101 spares (43 AOI22, 16 OAI22, 16 INV, 13 NOR2, 10 NAND2 and 3
SDFH), 35 of them making another kind's function exactly with their other
inputs tied. 274 spare inputs and 21 loads moved, 98 nets were made, and the
router routed 194 nets again, with no violation. The sign-off command counts
196 nets rerouted and no cell added, removed, moved or resized. The
mask check lists V1 and M2 to M6 as changed and M1 and every base layer as
unchanged. The flow's timing report of the changed tile gives +29.4 ps of
setup at SS and +5.9 ps of hold at FF, and +84.0 and +17.0 ps on the paths
through the used spares.

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 98 s
           fail layer/M1: 184 changes: _00297_ (VIA12 gone from 110.943 25.767),
           _00348_ (VIA12 new at 126.603 24.759), ...

The command's ``[frozen]`` check counts each VIA12 that the change adds or
removes as a change of M1. Each via lands on a cell's M1 pin, and the mask
check finds the M1 layer of the two GDS files the same, so the item is listed
in ``signoff/pending`` as a ``tool:`` row. ``make equivalence-mo`` proved the
changed tile equal to the changed RTL in two steps (exit 0 in 7 s and 6 s),
with 3 spare flops named after ``u_params.feature[0..2]`` and 45 left
unread, after the proof's copy was made to bypass every pin that reads an
unused spare flop's scan net: a hold buffer on one such net had left step B
with an undriven net.

Own checks
----------

``make own-checks-sp`` passed: four-state runs, scan shift at every level
(four chains in each partition, 24 at the top), SLVT 2.9%, 0.1% and 4.6%,
outline, routing reports, flat timing (+66.3 ps setup at SS, +4.0 ps hold at
FF), boundary spread at most 29.0 ps, IR 0.391%, 0.469%, 1.960% and 2.429%
together, and the spare check at every level. The own checks of the changed
tile were first run on a view whose top folder had no routing reports and
whose tile had no second global routing. Both were changed (e087c59), and
the release run R27 runs them again.

Faults planted in the changed RTL
---------------------------------

No mutant of the sign-off command's draw falls in the select, so four faults
were planted in copies of the revision-3 RTL (``make mo-faults``,
``mo/plant_faults.sh``), and the bench fails on each:

.. code-block:: text

   mo-faults: select_ignored: +test=apb_errors +eco=window +mo=window fails: BENCH FAIL sums of a pass with a refused threshold write: 350 of 1024 sums differ
   mo-faults: select_kept_in_reset: +test=reset_core +eco=reset_core +mo=reset_core fails: BENCH FAIL feature select after a core reset reads 0x00000002, expected 0x00000000
   mo-faults: slot_decode: +test=apb_errors +eco=window +mo=window fails: BENCH FAIL feature select after a threshold write reads 0x00000007, expected 0x00000005
   mo-faults: readback_bit: +test=apb_errors +eco=window +mo=window fails: BENCH FAIL feature select reads 0x00000004, expected 0x00000005
   mo-faults: the bench fails on every planted fault, as it must
