R19 Release 1.1: make release from a clean checkout
===================================================

``make release`` ran once on a clean checkout of commit 9f70e88, with an
empty build folder: the base revision of every level to GDS, now with the
top's input hold stage (R17), the ECO on the routed tile and the top merged
with the ECO tile, the five sign-off configurations with the release bars
(two runs side by side, 7 jobs each), then the own checks of both revisions
side by side. It ended with exit 0 after 67 min 55 s of wall time. Peak
memory was not sampled in this run. The router's logs give at most 1.5 GB,
and R16 saw 7.4 GB in its largest process.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - mutants, control
     - coverage, lines and branches
   * - ``eue_tile``
     - SIGNOFF PASS, release, 29 checks
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 26 of 30, 19 of 20
     - 100%, 99.5%
   * - ``eue_agg``
     - SIGNOFF PASS, release, 29 checks
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 27 of 30, 17 of 20
     - 100%, 98.6%
   * - ``eue_top``
     - SIGNOFF PASS, release, 30 checks
     - +136.6 ps
     - +10.1 ps
     - 1.93%
     - 27 of 30, 15 of 20
     - 98.1%, 97.0%
   * - ``eue_tile_eco``
     - SIGNOFF PASS, release, 30 checks
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 26 of 30, 19 of 20
     - 100%, 99.5%
   * - ``eue_top_eco``
     - SIGNOFF PASS, release, 31 checks
     - +136.6 ps
     - +10.1 ps
     - 1.96%
     - 26 of 30, 15 of 20
     - 98.1%, 97.1%

The release bars count the aggregator's top-level testbench alone, so its
unit testbench, now an extra bench (R18), did not take part in these counts.

The tile and the aggregator came out byte for byte as in R16
(``6_final.def`` sha256 5fe29b0a... and 28f56a91...), and the top as in R17
(9f7bd8ec...). The top's hold stage padded the same 45 inputs with 45
buffers in one round and routed them with no violation. The top has 19,094
placed cells, 45 more than in R16, which makes 111,287 in all (111,503 in the
ECO revision). The ECO added 67 cells to the tile and moved none.

Every own check passed on both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - flat timing, func SS setup
     - +29.8 ps
     - +29.8 ps
   * - flat timing, func FF hold
     - +7.6 ps, inside each tile (``u_requant.g_result[2].layer2_words[25]``
       to ``layer1_words[25]``)
     - +7.3 ps, inside each ECO tile (``u_requant.g_result[0].layer1_words[67]``
       to ``u_params.shift2[4]``)
   * - flat timing, shift FF hold
     - +10.6 ps
     - +10.6 ps
   * - boundary clock spread, worst
     - 31.8 ps
     - 31.8 ps
   * - IR split, top and worst partition
     - 2.32%
     - 2.35%
   * - scan shift
     - 24 chains, 0 mismatches
     - 24 chains, chains 3, 7, 11 and 15 of 1,186 flops, 0 mismatches
   * - routing reports
     - pass, the top's hold stage routed clean
     - pass
   * - four-state run, SLVT share, outline
     - pass
     - pass

The worst flat hold is now each revision's tile's own worst path, at the same
figure as in the tile's run. ``make handoff`` then wrote the 66 view files of
both revisions from this build.

A CI rehearsal of ``make ci`` on a clean checkout of commit 527af00, with an
empty home folder, passed in 12 min 47 s after this run. It now also runs the
aggregator's unit testbench inside the sign-off command's function checks.
