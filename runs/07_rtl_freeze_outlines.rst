R07 RTL freeze and the outlines at 56%
======================================

The RTL was frozen at commit fb9f91b; later commits change only an assertion
(86c9af8) and no synthesized cell. The outlines were then derived from the
measured areas of R06: each partition's counted cell and tap area is grown by
the share that its final layout added, and divided with the macros by 0.56.

.. list-table::
   :header-rows: 1

   * - level
     - growth allowance
     - die (um)
     - die area (um2)
     - final utilization
     - slow setup (ps)
     - fast hold (ps)
     - overflow / DRC
   * - eue_tile
     - 9.3%
     - 151.794 x 73
     - 11,081.0
     - 56.3%
     - +20.9
     - +8.0
     - 0 / 0
   * - eue_agg
     - 24.5%
     - 160.326 x 88
     - 14,108.7
     - 56.1%
     - +40.6
     - +10.2
     - 0 / 0
   * - eue_top
     -
     - 313.362 x 254.07 (1.233:1)
     - 79,615.9
     -
     - +137.0
     - +3.5
     - 0 / 0

The first top run on the wider die stopped at global routing with 5 tracks of
overflow in the halo row under ``u_tile0``'s south-east corner. Buffers of pins
on the north and south faces had been legalized into the head of the column
channel, so their wires ran down over a tile, along the band's channel and
back up. The placement stage now moves each such buffer into the channel just
beyond the tile, straight under or over its pin (281 buffers at the top, none
in the partitions).

Channels: 9.774 um between the tile columns, 9.944 and 9.92 um between the
band and the tile rows. The boundary clock spread is within 40 ps at both
corners, but with little to spare: top and ``u_tile2`` at the slow corner
read 37.7 ps. Flat timing read +6.4 ps of setup and +1.7 ps of hold.
