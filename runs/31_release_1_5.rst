R31 Release 1.5
===============

Release 1.5 adds the area recovery (``eue_tile_ar``, ``eue_agg_ar``,
``eue_top_ar``): the ECO revision at 800 MHz laid out again, from its RTL
unchanged, on smaller outlines, with the boundary clock spread closed by the
top's clock trim offset of R30. Every configuration of release 1.4 is
released as before.

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` ran on a clean checkout of
commit 37475c2, with an empty build folder and an empty home folder (three
sign-off runs side by side, 5 jobs each, 15 threads on the machine's 15
cores). It ended with exit 0 after 4 h 24 min 20 s of wall time (08:00:13 to 12:24:33). ``/usr/bin/time -v`` gave 7.8 GiB as the
largest resident set of one process, and the memory in use on the machine,
sampled every 10 s, peaked at 26.6 GiB (at 09:12). The CI rehearsal of commit 32666b1
shared the machine from 10:56 for about 17 minutes, and ``make handoff`` ran
beside the own checks.

No configuration of the area recovery has a row in ``signoff/pending``, so
its three ran with the release bars. As in R28, the low-power configurations
(their setup goal) and the changed tile (the ``[frozen]`` M1 item, a
``tool:`` row) have rows there, so they and the changed top ran without the
release bars.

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
     - SIGNOFF PASS, release
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg``
     - SIGNOFF PASS, release
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078 mW
     - 27 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF PASS, release
     - +136.6 ps
     - +10.1 ps
     - 1.93%
     - 161.153 mW
     - 27 of 30, 15 of 20
   * - ``eue_tile_eco``
     - SIGNOFF PASS, release
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_eco``
     - SIGNOFF PASS, release
     - +136.6 ps
     - +10.1 ps
     - 1.96%
     - 162.943 mW
     - 26 of 30, 15 of 20
   * - ``eue_tile_900``
     - SIGNOFF PASS, release
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_900``
     - SIGNOFF PASS, release
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_900``
     - SIGNOFF PASS, release
     - +85.8 ps
     - +10.5 ps
     - 2.19%
     - 182.361 mW
     - 26 of 30, 15 of 20
   * - ``eue_tile_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +7.4 ps
     - 0.27%
     - 17.083 mW
     - 28 of 30, 20 of 20
   * - ``eue_agg_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +10.1 ps
     - 0.18%
     - 17.750 mW
     - 28 of 30, 18 of 20
   * - ``eue_top_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +8.4 ps
     - 1.16%
     - 98.232 mW
     - 27 of 30, 17 of 20
   * - ``eue_tile_sp``
     - SIGNOFF PASS, release
     - +28.5 ps
     - +4.0 ps
     - 0.39%
     - 28.975 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_sp``
     - SIGNOFF PASS, release
     - +62.5 ps
     - +4.1 ps
     - 0.47%
     - 26.158 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_sp``
     - SIGNOFF PASS, release
     - +162.3 ps
     - +9.4 ps
     - 1.96%
     - 163.338 mW
     - 26 of 30, 15 of 20
   * - ``eue_tile_mo``
     - SIGNOFF OPEN
     - +27.1 ps
     - +4.0 ps
     - 0.39%
     - 29.164 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_mo``
     - SIGNOFF OPEN
     - +162.3 ps
     - +9.4 ps
     - 1.97%
     - 164.126 mW
     - 26 of 30, 14 of 20
   * - ``eue_tile_ar``
     - SIGNOFF PASS, release
     - +36.0 ps
     - +7.4 ps
     - 0.42%
     - 28.483 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_ar``
     - SIGNOFF PASS, release
     - +43.6 ps
     - +7.6 ps
     - 0.29%
     - 26.040 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_ar``
     - SIGNOFF PASS, release
     - +115.3 ps
     - +10.2 ps
     - 2.06%
     - 160.826 mW
     - 26 of 30, 15 of 20

The sixteen configurations of release 1.4 read the same figures as in R28.
The area recovery's tile and aggregator read R29's figures and its top
R30's, each within its record (the ``record`` check passed at all three).

The ``[frozen]`` M1 item of ``eue_tile_mo`` was tried again in this run, as
the machine's notes ask for every ``tool:`` row, with signoff 1.6d: 184
changes, each a VIA12 added or removed, as in R26 to R28. The row stays.

``make check-release`` found all 24 recorded files of the release commit equal
to their hashes (``flow/release_800.sha256``, ``release_900.sha256`` and
``release_spare.sha256``), so the five 800 MHz configurations, the grade and
the spare-cell and changed layouts are byte for byte those of releases 1.1,
1.2 and 1.4.

Every own check passed on the seven builds (base, ECO, grade, low-power,
spare-cell, changed and area recovery). On the area recovery: the four-state
run on the RTL and the netlists, scan shift through every chain (4 x 1,180
flops in each tile, 4 x 627 in the aggregator, 24 chains at the top), the
outline (1.202:1 within 1.15 to 1.25), flat timing (+53.0 ps of setup at the
slow corner, +7.4 ps of hold at the fast corner, margins +10 and +3 ps), the
boundary clock spread at all 36 groups within 31.5 ps (``top / u_agg`` at
the slow corner, limit 40 ps), and the floorplan check, which held the final
tile and aggregator at 56.1% (56% +-0.5). The five tile proofs ended with exit
0 in both steps (``equivalence-900``, ``-lp``, ``-sp``, ``-mo``, ``-ar``).

The wall time, 4 h 24 min, is within the 4 h 30 min aimed at but not well
inside it: the last top's sign-off run (``eue_top_mo``, 10:50 to 11:39) ran
with 10 of the 15 cores idle, and the own checks of the seven builds took
45 minutes beside the hand-off run. The estimate of about 4 h before the run
was 24 minutes short.

``make handoff`` on this build (11:39:31 to 12:36:49, beside the own checks,
with the source copies held) wrote 231 view files, 33 more than in R28 for
the area recovery's three levels, and all 84 hand-off SDC sessions passed in a
fresh timer, within 0.884 ps of the sign-off figures (the spare-cell tile's
setup, as in R28); the area recovery's 12 within 0.749 ps.

The build's area-recovery netlists and final layouts equal those of the
development build of R29 (tile, aggregator) and R30 (top); their hashes are
now in ``flow/release_area.sha256`` (commit 8f8f839), so ``make
check-release`` compares 30 files from the next release on.

Excerpts of the nineteen reports are in ``runs/excerpts/*_R31.txt``.
