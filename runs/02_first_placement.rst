R02 First placement of every level
==================================

Floorplan, power grid, taps, scan swap, global placement with scan stitching
by location, and detailed placement, on the netlists of R01 (layout commit
26a025f). Timing is at the slow corner with estimated wires, ideal clocks,
5% OCV and 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - trial global-route overflow
   * - eue_tile
     - 145.26 x 73
     - 56.8%
     - +57.6 / 0
     - -67.2
     - 0
   * - eue_agg
     - 150.01 x 88
     - 56.6%
     - +77.8 / 0
     - -66.7
     - 28 gcell edges
   * - eue_top
     - 300.35 x 254.07
     - n/a
     - -29.2 / -46.6
     - -6.4
     - 16 gcell edges

Every level is within 5% of the period (62 ps), which the plan asks of
placement before RTL freeze. The hold misses are the partitions' input ports
against their -55 ps hold budget, before any clock tree or repair.

The top's worst path ran from ``u_tile0``'s scan output across the tile on M7
to the north edge, under the catch-all 0.6 ns port budget that functional mode
applies to scan ports. The aggregator's overflow lay in the strip below its
84 um tall SRAMs and along its east edge.

Scan chains: tile 4 x about 1,174 flops, aggregator 4 x about 559, top
3 x about 1,038 on ``clk`` and 1 x 132 on ``pclk``. The floorplan check passed
on all three levels, and failed as it must on a copy with one macro turned
back to R0.
