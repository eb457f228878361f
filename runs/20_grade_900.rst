R20 900 MHz grade: first layouts and the input-pin class
=========================================================

The ECO revision was synthesized and laid out again at 1.111 ns at every
level (``make grade-900``, commits 8572611 and later, build folder
``build/g900``), on the 800 MHz outlines, with the 800 MHz pins copied from
the released layouts and the macro and partition places that the floorplan
derives from the outline. Every other setting was the 800 MHz one at first.

Synthesis at 1.111 ns
---------------------

Synthesis met the new period by its own layout estimate at every level, so
the 800 MHz netlist's miss at 1.111 ns (about -109 ps in the tile) did not
carry over. It chose more LVT and SLVT cells than at 1.25 ns:

.. list-table::
   :header-rows: 1

   * - level
     - estimate at 1.111 ns
     - cells
     - SLVT / LVT share
     - cell area
   * - tile
     - met, 1 ps to spare
     - 15,827
     - 6.3% / 9.6%
     - 2,560.4 um2 (ECO tile at 1.25 ns: 2,547.8, 5.8% / 5.4%)
   * - aggregator
     - met, 1 ps to spare
     - 10,077
     - 3.5% / 4.7%
     - 1,460.8 um2
   * - top
     - met, 0 ps to spare
     - 11,183
     - 1.2% / 1.4%
     - 1,693.6 um2

Placement, by path class
------------------------

``make g900-classes-LEVEL`` (``flow/path_classes.tcl``) sorts the worst path
to each of the 400 worst endpoints at the slow corner, with ideal clocks:

.. code-block:: text

   eue_tile 6_place, slow corner, 400 worst endpoints
   sram          1 endpoints, worst 130.7 ps
   control     none
   datapath    261 endpoints, worst -4.5 ps
         -4.5  u_array.weight2[9]$_DFF_P_/QN -> u_array.g_lane[9].u_lane.product[14]$_DFF_P_/D
   port          3 endpoints, worst 90.5 ps
   eue_agg 6_place, slow corner, 400 worst endpoints
   sram         71 endpoints, worst 136.1 ps
   control      16 endpoints, worst 92.5 ps
   datapath     24 endpoints, worst 159.4 ps
   port         12 endpoints, worst 80.9 ps
   eue_top 6_place, slow corner, 400 worst endpoints
   control      38 endpoints, worst 73.7 ps
   datapath    384 endpoints, worst 66.6 ps
   port         58 endpoints, worst 171.9 ps
   partitions    1 endpoints, worst 190.2 ps

The tile's MAC datapath is its only class near zero at placement, and the
repair after the tree closes it. The top's control register
``u_control.broadcast_valid[2]``, which release 1.1's README named as the
flat worst setup path, is not among the top's 400 worst endpoints. Flat timing
shows why: its path into ``g_fill[2].u_fill.u_stage.out_valid`` is a scan
path into the fill stage's ``SI`` pin, and the worst hold path at the slow
corner (+26.0 ps at 800 MHz), which the flat report lists ahead of the setup
paths. The aggregator and the top place with 67 ps or more to spare in every
class.

The input pins after the tree
-----------------------------

The partitions' input pins became the binding class once the tree was built
and hold was repaired. The -55 ps hold window of a partition input, with the
derates on the reference clock path and the capture path, needs 76 to 94 ps
of delay at the fast corner on the aggregator's message inputs, and the
input's setup budget shrank from 430 ps to 374 ps. The aggregator then missed
setup after the tree, and the flow did not start global routing:

.. code-block:: text

   hold: msg_data[48] padded with 8 buffers, hold slack -76.0 to 15.8 ps
   cts: slow-corner WNS after the tree -0.81 ps, MISSED
   msg_data[48] -> msg_features_pin[42]: 8 x HB1xp67 (RVT) 240 ps, port buffer 51 ps,
     hold buffer at the register 48 ps, capture clock 31 ps before the reference pin

A hold buffer costs setup at the slow corner in proportion to its delay at
the fast corner. From the kit's tables at 10 ps slew and 0.72 fF, the ratio
of slow to fast delay is 1.91 for ``HB1xp67`` in RVT, 1.77 in LVT and 1.69 in
SLVT, and 1.94, 1.77 and 1.65 for ``HB2xp67``. Three changes were tried at
the aggregator, each from the tree stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - after the tree
     - global routing
   * - 1
     - hold margin 4 ps in place of 8
     - -16.6 ps: the hold repair put an ``HB2xp67`` (54 ps) at the register
     - not started
   * - 2
     - hold repair with SLVT ``HB*xp67`` only, pins padded with SLVT ``HB1xp67``
     - +29.8 ps
     - 1 track over on M2, at the head of the east channel (bank 0's read
       pins); with 25% of M2 held back in place of 30%, 1 track at the
       strip above the same bank
   * - 3
     - as 2, pins padded with SLVT ``HB2xp67`` (16 ps at the fast corner,
       so no more cells than RVT ``HB1xp67``), 25% of M2 held back
     - +19.7 ps
     - no overflow, +12.0 ps setup and +5.2 ps hold after repair

Attempt 1 was dropped, and attempt 3 became the grade's setting at every
level (``flow/LEVEL_900.tcl``). With 30% of M2 held back, attempt 3 still
overflowed by 2 tracks on one edge pair at the head of the east channel. The
top, with the grade's partitions, overflowed by one M2 track at the
aggregator's north-west corner, where the north-west tile's messages meet the
aggregator's pins, and routed clean with 15% of M2 held back in place of 20%.

Pins
----

The first layouts let the pin placer place the partition pins. It follows
the netlist, and 233 of the tile's 265 pins moved. The floorplan now copies
every pin's layer, shape and place from the 800 MHz final layout
(``FLOW_PIN_SOURCE``), and the sign-off configurations hold outline, pins and
pin order ``[frozen]`` against the 800 MHz layouts. At placement the tile's
WNS with copied pins was -4.5 ps, against +10.8 ps with the placer's
pins, and both closed after the tree.

Sign-off
--------

Whole sign-off runs of the three grade configurations on this build:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - hold FF
     - power
     - IR drop
     - placed cells
     - checks
   * - ``eue_tile_900``
     - +20.1 ps (input ``gq_ready``)
     - +7.3 ps
     - 32.3 mW
     - 0.44%
     - 19,272
     - 29 passed, ``record`` failed (no rows yet)
   * - ``eue_agg_900``
     - +19.9 ps
     - +5.0 ps
     - 29.3 mW
     - 0.29%
     - 15,915
     - 29 passed, ``record`` failed (no rows yet)
   * - ``eue_top_900``
     - +85.8 ps
     - +10.5 ps
     - 182.4 mW
     - 2.19%
     - 18,070
     - 29 passed, ``levels`` and ``record`` failed

The ``levels`` check of the top reads the partitions' verdicts, which
``record`` failed, since ``runs/signoff.csv`` had no rows of the grade yet.
The grade's rows were then recorded by whole runs with ``--record``, and all
three gave SIGNOFF PASS (30 checks at the top, 29 in each partition). The
mutants caught equal the ECO revision's at 800 MHz, since the RTL is the same:
26 of 30 and 19 of 20 in the tile.

The own checks (``make own-checks-900``) all passed on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, placed, with the growth after placement
     - tile 57.1%, aggregator 57.3% (56% +-2); final 56.6% and 56.9%
   * - cell area against the ECO tile at 800 MHz
     - 3,217.7 um2 against 3,193.6 um2, 24.1 um2 of the 170 um2 budget
   * - SLVT share
     - tile 7.8%, aggregator 17.2%, top 7.1%
   * - IR split
     - top 2.19% + tile 0.44% = 2.63% (3% limit)
   * - boundary clock spread
     - at most 25.5 ps (``u_agg`` against ``u_tile3``, func, slow)
   * - flat timing
     - setup +34.0 ps at SS (``u_tile0/u_requant.stage0_multiplier[11]`` to
       ``stage1_high[18]``), hold +5.0 ps at FF (inside the aggregator,
       ``g_bank[3].u_bank.read_features[16]`` to
       ``g_input[0].u_input.u_fifo.entry[0][18]``, a scan path, equal to the
       aggregator's own run)
   * - global-route overflow and SRAM pin access, scan shift, four-state run
     - passed at every level

``make equivalence-900`` proved the grade's placed tile netlist equal to the
ECO revision's RTL in two steps, each with exit 0 (8 s and 2 s).

What is left unchecked: the grade's hold margin at the aggregator is 5.0 ps at
FF, the smallest of any level of either grade.
