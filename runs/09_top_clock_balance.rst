R09 Top clock balance and sign-off of the top
=============================================

After R07, the project's own check of the boundary clock spread failed at the
slow corner: the tiles' port registers were clocked 314 to 325 ps after the
clock pin, the top's boundary registers 352 to 367 ps.

.. code-block:: text

   FAIL skew/func/slow/top / u_tile2: spread 51.4 ps
   FAIL skew/func/slow/u_agg / u_tile0: spread 43.2 ps

The partitions' views gave the top's tree the insertion delay of their latest
register (196 ps in the tile), not that of their port registers (157 to
173 ps). A new stage now times each final partition as its views are timed,
and the top's tree is built against the middle of its port registers' range
(commit 63fbf68). A trim after the tree then adds buffers at a partition's
clock pin while each brings its port registers nearer the registers across its
boundaries. Judged against the top's registers alone, the aggregator took two
buffers and landed 20 ps late against the tiles; its target now includes the
tiles' message-link registers, and it takes one (commit e487e07).

.. list-table::
   :header-rows: 1

   * - boundary, func, slow
     - R07 (ps)
     - first balance (ps)
     - R09 (ps)
   * - top and u_tile0 to u_tile3
     - 41.7 to 51.4
     - 19.6 to 23.7
     - 19.9 to 25.6
   * - top and u_agg
     - 22.9
     - 30.4
     - 15.3
   * - u_agg and the tiles
     - 35.9 to 43.2
     - 37.5 to 47.9
     - 18.8 to 31.8

At the fast corner and in shift mode every boundary is within 29.1 ps. Only
the top's clock tree and the stages after it were rebuilt, with no overflow
and no routing violation. The whole sign-off run of the top then gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS eue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 136.6 ps
   * - hold slack, func, FF
     - 8.3 ps
   * - IR drop
     - 1.93%
   * - flat timing, worst setup and hold over the whole design
     - 29.8 ps (func, SS), 5.6 ps (func, FF)
   * - worst boundary hold in flat timing
     - 21.6 ps (u_tile0 to the top, FF)
