R28 Release 1.4 again, from the commit that lands
=================================================

Release 1.4's first run, R27 (commit 894bc42), passed, but its submission did
not land: CI failed after 2 s in the reference model's self-test, because the
planted-fault script of the revision-3 bench had been put in the generated
case folder and the case folder's README had been edited by hand, so neither
matched the case generator. A clean CI rehearsal of the first fix then failed
in the ECO model's self-test for the same script. The script moved to
``mo/plant_faults.sh``, the README is the generator's again, and the CI
rehearsal of 4f3caa7 on a clean checkout with an empty home folder passed in
19 min 33 s (beside this run). This run repeats the release on that commit,
so that the release commit is the one that lands. The commits between
894bc42 and 4f3caa7 add documents, run records, the hashes of the spare-cell
and changed layouts, the pictures, the planted-fault test, and a new own
check of the partitions' timing views (``check-views``, below).

``make release`` ran on a clean checkout of commit 4f3caa7, with an empty
build folder and an empty home folder, as R27 did (three sign-off runs side
by side, 5 jobs each). It ended with exit 0 after 3 h 34 min 41 s of wall
time (21:28:40 to 01:03:22). ``/usr/bin/time -v`` gave 7.7 GiB as the largest
resident set of one process, and the memory in use on the machine, sampled
every 10 s, peaked at 27.8 GiB. The CI rehearsal shared the machine in the
first 20 minutes, and ``make handoff`` ran beside the own checks from 00:16.

As in R27, the low-power configurations (their setup goal) and the changed
tile (the ``[frozen]`` M1 item, a ``tool:`` row) have rows in
``signoff/pending``, so they and the changed top ran without the release
bars.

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

Every figure equals R27's but one: the spare-cell top's mutants read 26 of
30 (27 in R27), at the bar of 26. In R27 the command set its mutant 27 aside
by its rule (a change of a RAM's idle pins) and drew another; in R28 mutant
27 is ``msg_ready == hold_next`` stuck at 1 in an input clock gate's enable
of the aggregator (power only, as the earlier clock-gate survivors), which
the bench cannot see. The draw follows the run's paths, which differ between
the two build folders.

The ``[frozen]`` M1 item of ``eue_tile_mo`` was tried again, as the machine's
notes ask for every ``tool:`` row, first on R27's build (``signoff run
signoff/eue_tile_mo.toml --only frozen``, 69 s) and then in this run, with
signoff 1.6d: 184 changes, each a VIA12 added or removed, as in R26 and R27.
The row stays.

``make check-release`` found all 24 recorded files equal to their hashes
(``flow/release_800.sha256``, ``release_900.sha256`` and
``release_spare.sha256``), so the five 800 MHz configurations, the grade and
the spare-cell and changed layouts are byte for byte those of releases 1.1,
1.2 and R27.

Every own check passed on the six builds, among them the new view check,
which read 836 arcs in four view folders of each build in corner order. The
spare check of the changed tile found its 101 used spares, the mask check
V1 and M2 to M6 changed (10 of 35 layers), and the two tops' DEF files were
equal. The four tile proofs ended with exit 0 in both steps
(``equivalence-900``, ``-lp``, ``-sp``, ``-mo``; 45 unused spare flops left
unread and 3 named after their registers in the changed tile).

``make handoff`` on this build (00:16:43 to 01:11:37, beside the own checks,
with the source copies held) wrote 198 view files, and all 72 hand-off SDC
sessions passed, within 0.884 ps of the sign-off figures (the spare-cell
tile's setup, as in R27).

Excerpts of the sixteen reports are in ``runs/excerpts/*_R28.txt``.
