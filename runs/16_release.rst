R16 Release 1.0: make release from a clean checkout
===================================================

``make release`` ran once on a clean checkout of commit 435aba0, with an
empty build folder: the base revision of every level to GDS, the ECO on the
routed tile and the top merged with the ECO tile, the five sign-off
configurations with the release bars (two runs side by side, 7 jobs each),
then the own checks of both revisions side by side. It ended with exit 0
after 1 h 03 min of wall time; the largest single process peaked at 7.4 GB.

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
     - +8.3 ps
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
     - +8.3 ps
     - 1.96%
     - 26 of 30, 15 of 20
     - 98.1%, 97.1%

The layouts of the tile, the aggregator and the top came out byte for byte
as in R11 (``6_final.def`` sha256 5fe29b0a..., 28f56a91..., 8ef96f23...),
since the top is again synthesized after the partitions' final views. The
ECO added 67 cells to the tile and moved none; ``[frozen]``, ``goals`` and
``record`` passed at both ECO levels.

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
     - +5.6 ps
     - +5.0 ps
   * - flat timing, shift FF hold
     - +10.4 ps
     - +10.4 ps
   * - boundary clock spread, worst
     - 31.8 ps
     - 31.8 ps
   * - IR split, top and worst partition
     - 2.32%
     - 2.35%
   * - scan shift
     - 24 chains, 0 mismatches
     - 24 chains, chains 3, 7, 11 and 15 of 1,186 flops, 0 mismatches
   * - four-state run, SLVT share, outline, routing reports
     - pass
     - pass

The worst flat hold of the ECO revision, +5.0 ps, is on the same top input
path as the base revision's (R13). It is listed as open (open items, section
*Hold margin*).

The run's log also holds lines of the own checks of an earlier, stopped run
of the same folder, which kept writing into it for the first minutes and
failed for lack of the new layouts. They are not part of this run's result.
A CI rehearsal on a clean checkout of commit dc0c0d7, with an empty home
folder, passed in 11 min 39 s.
