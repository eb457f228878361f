R15 make release from a clean checkout: a top synthesized too early
===================================================================

``make release`` ran once on a clean checkout of commit 76b79f9, with an empty
build folder: both revisions to GDS, the five sign-off configurations with the
release bars, two runs side by side, then the own checks. Every sign-off run
passed, and one own check failed.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - mutants, control
   * - ``eue_tile``
     - SIGNOFF PASS, release
     - +29.8 ps
     - +7.6 ps
     - 26 of 30, 19 of 20
   * - ``eue_agg``
     - SIGNOFF PASS, release
     - +41.6 ps
     - +9.7 ps
     - 27 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF PASS, release
     - +111.9 ps
     - +7.7 ps
     - 27 of 30, 15 of 20
   * - ``eue_tile_eco``
     - SIGNOFF PASS, release
     - +29.8 ps
     - +7.3 ps
     - 26 of 30, 19 of 20
   * - ``eue_top_eco``
     - SIGNOFF PASS, release
     - +111.9 ps
     - +7.7 ps
     - 26 of 30, 15 of 20

The base own checks failed on the boundary clock spread:

.. code-block:: text

   FAIL skew/func/slow/u_agg / u_tile0: spread 42.6 ps over 221 registers, 319.2 ps at
        u_tile0/u_writeback.u_message_link.out_data[68]$_DFFE_PP_/CLK to 361.8 ps at
        u_agg/g_input[0].u_input.u_fifo.in_ready$_DFF_P_/CLK (limit 40 ps)
   FAIL skew/func/slow/u_agg / u_tile2: spread 40.9 ps over 221 registers
   FAIL skew/shift/slow/u_agg / u_tile2: spread 40.9 ps over 136 registers

The top had 19,678 placed cells against 19,049 in R11, and 111.9 ps of setup
slack against 136.6 ps, from the same RTL. Its synthesis took the partitions'
slow views where they existed when make reached it. In R11 make built the
partitions first and the top saw their final views. Here two levels ran side
by side, and the top was synthesized at 22:06:14, before the tile's first
view was written at 22:06:55, so it saw none. A later make in the same folder
would have found the views and synthesized the top again.

The top is now synthesized only after both partitions' final layouts, timed
by their slow views, as in every run before this one. The own checks of the
two revisions now run side by side. Not run: the own checks of the ECO
revision, which were stopped once the base checks had failed.
