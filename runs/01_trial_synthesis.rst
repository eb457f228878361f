R01 Trial synthesis of every level
==================================

The first synthesis of each level at full size, at the slow corner with RVT,
LVT and SLVT cells, registers kept and the instantiated clock gates kept. The
RTL was that of commits 6b66c57 (tile), d7aed51 (aggregator) and 7f7e839
(top).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
     - registers
     - cell area (um2)
     - macro area (um2)
     - SLVT
   * - eue_tile
     - 15,973
     - 22,000
     - 4,697
     - 2,560
     - 2,752
     - 6.0%
   * - eue_agg
     - 9,644
     - 20,000
     - 2,234
     - 1,366
     - 5,504
     - 4.5%
   * - eue_top (own logic)
     - 11,235
     - 11,000
     - 3,245
     - 1,693
     - 2,752
     - 0.3%

The tile and the aggregator stay well under their estimates. Nothing was
added to reach a size. The aggregator needs about half the cell area that the
plan assumed, so its width at 56% utilization shrinks from 171 um to about
150 um, and the top region widens.

Lane count
----------

The tile was synthesized with 16 lanes only. The 128-row weight layout and the
accumulator routing support the dense schedule at 16 lanes alone, so the lane
count is fixed rather than a parameter, and a second synthesis at fewer lanes
was not made. With 16 lanes the tile is already 27% under its estimate, so
fewer lanes would move it further from the estimate, not nearer.

Timing read from the netlists
-----------------------------

A quick slow-corner report with ideal clocks and no wires showed one real
miss, at the top:

.. code-block:: text

   el_valid -> u_load.el_ready      -66.6 ps   12-bit increment and compare behind the pin

It was fixed in the RTL (commit 7b4a807) by comparing the counts from
registers and letting el_valid only select between the results. The tile and
aggregator met setup with +67 ps and +44 ps on input paths.

Not checked in this run: anything after placement.
