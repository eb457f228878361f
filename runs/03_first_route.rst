R03 First clock tree and routing
================================

The stages after placement (commit b9d2fb7) on the placements of R02.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - slow setup (ps)
     - fast hold (ps)
     - overflow
     - DRC
     - area
   * - eue_tile
     - final, extracted
     - +25.2
     - +4.7
     - 0
     - 0
     - 6,049 um2, 58%
   * - eue_agg
     - global route
     - -4.5
     - -28.3
     - 3 tracks
     - not routed
     -
   * - eue_top
     - clock tree
     - -15.2
     -
     - not routed
     - not routed
     -

The tile's tree reached 195 to 206 ps of latency with 10.7 ps of skew over
4,697 sinks, and hold repair added 779 buffers.

The aggregator stopped because its SRAMs, 84 um tall in an 88 um outline,
left a 3 um strip of rows below them that carried the south-edge wires and
the hold buffers. Its fast hold stayed at -25.7 ps after the tree on
``msg_valid``, which ran through about twelve logic levels to the FIFO count
and ``msg_ready``, so that the hold budget and setup could not both be met.

The top stopped at -15.2 ps after the tree on ``scan_in[10]`` (north edge) to
``u_tile2/scan_in[2]`` in functional mode. An earlier top run had reached
detailed routing with three shorts, one of them ``el_data[26]`` 32 nm from an
M7 strap.

Fixes that followed: the aggregator floorplan (R04), the pin registers at the
partition inputs (R05), setup on the scan ports declared false in functional
mode with its reason (commit f1bd3a3), and the strap keep-out computed from
the strap's centre.
