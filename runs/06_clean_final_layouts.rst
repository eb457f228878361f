R06 First clean final layout of every level
===========================================

The netlists with the pin registers of R05 (commits 0cb5e35 and fb9f91b),
through every stage in the project's build folders. The stage scripts are
those of commit 5184baa.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - stage reached
     - setup (ps)
     - fast hold (ps)
     - overflow
     - DRC
   * - agg_r1
     - eue_agg
     - before (banks on the south edge)
     - global route
     - +21.4
     - +6.5
     - 2
     -
   * - agg_r4
     - eue_agg
     - banks turned and centred
     - global route
     - +28.4
     - +7.7
     - 3
     -
   * - agg_r5
     - eue_agg
     - banks 2 and 3 in the west pair
     - final
     - +52.1
     - +8.3
     - 0
     - 0
   * - top_r5
     - eue_top
     - buffer at every port, at the pin
     - clock tree
     - -38.0
     -
     -
     -
   * - top_r10
     - eue_top
     - hold buffers beside the port's load, one slew repair
     - final
     - +65.7
     - +5.8
     - 0
     - 0
   * - tile_r10, agg_r14, top_r11
     - all
     - a port keeps a buffer that it already meets
     - final
     - +34.6, +61.5, +166.8
     - +4.7, +3.6, +7.5
     - 0
     - 0

Aggregator overflow. The route guides showed 860 nets crossing the line
between the bank pairs, where only M6 runs horizontally over the SRAMs. The
synthesized readout select joins banks 0 and 1 in the first channel, adds
banks 2 and 3 in the second, and sends the result to the readout registers at
the west end, so every read-data bit crossed the middle twice:

.. code-block:: text

   rd_out[9]: AO32 at (52.6, 84.2) -> AO221 at (92.9, 84.8) -> register at (12.3, 80.5)

With banks 2 and 3 in the west pair the bits cross once (860 to 769 nets), and
the overflow fell from 2 tracks to none.

Port buffers. A sign-off timing run of top_r3 failed the electrical check on
nine scan-enable pins (worst 0.381 ns of slew against 0.32) and on
``apb_psel`` and ``presetn``, which met logic with no buffer. The case
analysis on ``scan_en`` had hidden its tree from every repair, so the routing
stage now lifts it for one slew and load repair. A buffer at each port placed
at the pin then cost 43 ps of setup on ``el_data[5]`` (an HB1 driving 80 um
from the south edge), so hold buffers now stand beside the port's only load.

Boundary clock spread at the slow corner, final state: top and ``u_agg``
31.2 ps, top and the tiles 31.8 to 32.4 ps, ``u_agg`` and the tiles 14.4 to
18.5 ps; at the fast corner 9.3 to 18.9 ps. An earlier top had 40.7 ps
between the top and ``u_agg``.

The partitions ended at 58.7% and 59.1% utilization, because the outlines were
sized from the synthesized area and the tree, hold buffers and repairs add
about three points. That led to R07.
