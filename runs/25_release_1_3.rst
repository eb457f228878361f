R25 Release 1.3: make release with the low-power implementation
===============================================================

``make release`` ran on a clean checkout of commit 0de2c50, with an empty
build folder and an empty home folder: both 800 MHz revisions, the 900 MHz
grade and the low-power implementation of every level to GDS, the eleven
sign-off configurations (two runs side by side, 7 jobs each), the comparison
of the released databases with their fifteen hashes, the own checks of every
build side by side, and the placed-tile proofs of the grade and the
low-power implementation. It ended with exit 0 after
1 h 54 min 26 s of wall time (12:54:09 to 14:48:35). ``/usr/bin/time -v``
gave 7.5 GiB as the largest resident set of one process, and the memory in
use on the machine, sampled every 10 s, peaked at 25.2 GiB. One flat timing
session of a few minutes (``check-flat-margin-bad`` on R24's build) shared
the machine at the start.

The three low-power configurations have a row in ``signoff/pending`` (the
setup goal, R23), so they ran as whole runs without the release bars, as
did nothing else:

.. code-block:: text

   signoff: eue_tile_lp has pending rows, so eue_tile_lp runs without the release bars
   signoff: eue_top_lp has pending rows, so eue_top_lp runs without the release bars
   signoff: eue_tile_lp has pending rows, so eue_top_lp runs without the release bars
   signoff: eue_agg_lp has pending rows, so eue_top_lp runs without the release bars

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - ``power_mw``
     - mutants, control
   * - ``eue_tile``
     - SIGNOFF PASS, release, 29 checks
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488
     - 26 of 30, 19 of 20
   * - ``eue_agg``
     - SIGNOFF PASS, release, 29 checks
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078
     - 27 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF PASS, release, 30 checks
     - +136.6 ps
     - +10.1 ps
     - 1.93%
     - 161.153
     - 27 of 30, 15 of 20
   * - ``eue_tile_eco``
     - SIGNOFF PASS, release, 30 checks
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917
     - 26 of 30, 19 of 20
   * - ``eue_top_eco``
     - SIGNOFF PASS, release, 31 checks
     - +136.6 ps
     - +10.1 ps
     - 1.96%
     - 162.943
     - 26 of 30, 15 of 20
   * - ``eue_tile_900``
     - SIGNOFF PASS, release, 30 checks
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333
     - 26 of 30, 19 of 20
   * - ``eue_agg_900``
     - SIGNOFF PASS, release, 30 checks
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333
     - 27 of 30, 17 of 20
   * - ``eue_top_900``
     - SIGNOFF PASS, release, 31 checks
     - +85.8 ps
     - +10.5 ps
     - 2.19%
     - 182.361
     - 26 of 30, 15 of 20
   * - ``eue_tile_lp``
     - SIGNOFF OPEN, 29 passed, goals open
     - 0 ps at the SRAM gate latches
     - +7.4 ps
     - 0.27%
     - 17.083
     - 28 of 30, 20 of 20 with the gate watches
   * - ``eue_agg_lp``
     - SIGNOFF OPEN, 29 passed, goals open
     - 0 ps at the SRAM gate latches
     - +10.1 ps
     - 0.18%
     - 17.750
     - 28 of 30, 18 of 20 with the unit testbench
   * - ``eue_top_lp``
     - SIGNOFF OPEN, 29 passed, goals and levels open
     - 0 ps at the SRAM gate latches
     - +8.4 ps
     - 1.16%
     - 98.232
     - 27 of 30, 17 of 20 with the gate watches

``make check-release`` found the netlists and final layouts of the five
800 MHz configurations those of release 1.1 and the grade's those of
release 1.2, byte for byte (fifteen files). The low-power implementation's
netlists and final layouts are byte for byte those of R24, whose figures the
implementation results give (section *Low-power implementation*). Every own
check passed on the base revision, the ECO revision, the grade and the
low-power implementation, flat timing of the low-power implementation with its
margins included, the floorplan check passed on every level of the grade and
the low-power implementation, and the placed tiles of the grade and of the
low-power implementation were proved equal to their RTL in two steps (exit 0
each).

A first attempt at this release, on commit a86e637, failed the ``frozen``
check of ``eue_top_900`` and ``eue_top_lp``:

.. code-block:: text

   eue_top_900 run error frozen.start: there is no file build/eue_top/6_final.def
   eue_top_lp run error frozen.start: there is no file build/eue_top_eco/6_final.def

Each of those runs starts its ``[frozen]`` table from another top's final
layout, which no prerequisite of its make target named. In R21 the base top
happened to be built first. Commit 0de2c50 makes each top's run wait for
that layout, and the attempt was stopped and started again from an empty
build folder.

After the release, in the same build, the new and changed failure cases
each failed on their bad inputs as they must: ``check-flat-timing-bad``
(with its message now "setup slack ... is under 0.0 ps"),
``check-flat-margin-bad``, ``check-release-bad``, ``power-table-bad`` and
the five cases of ``lp-watch-bad``. The other failure cases were not run
again; their checks did not change since R21. ``make -j4 handoff`` then wrote the views of both revisions, the grade and
the low-power implementation from this build (132 files, 9 min 43 s), and
every hand-off SDC passed its check in a fresh timer session (48 sessions,
within 0.54 ps of the sign-off figures).

Excerpts of the eleven reports are in ``runs/excerpts/*_R25.txt``.
