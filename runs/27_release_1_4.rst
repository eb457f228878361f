R27 Release 1.4: make release with the spare-cell revision and the metal-only change
===================================================================================

``make release`` ran on a clean checkout of commit 894bc42, with an empty
build folder and an empty home folder: both 800 MHz revisions, the 900 MHz
grade, the low-power implementation, the spare-cell revision and the
metal-only change of every level to GDS, the sixteen sign-off configurations
(three runs side by side, 5 jobs each), the comparison of the released
databases with their fifteen hashes, the own checks of all six builds side by
side, and the placed-tile proofs of the grade, the low-power implementation
and the spare-cell revision and the routed changed tile's proof. It ended with
exit 0 after 3 h 16 min 34 s of wall time (18:05:44 to 21:22:19). ``/usr/bin/time -v``
gave 7.5 GiB as the largest resident set of one process, and the memory in use
on the machine, sampled every 10 s, peaked at 29.1 GiB. A CI rehearsal on a
clean checkout of e087c59, the own checks and hand-off views of the changed
tile in the working build and the planted-fault runs shared the machine in
the first hour.

The low-power configurations have a row in ``signoff/pending`` (the setup
goal, R23), and so does the changed tile (the ``[frozen]`` M1 item, R26), so
they and the changed top ran as whole runs without the release bars:

.. code-block:: text

   signoff: eue_tile_lp has pending rows, so eue_tile_lp runs without the release bars
   signoff: eue_agg_lp has pending rows, so eue_agg_lp runs without the release bars
   signoff: eue_top_lp has pending rows, so eue_top_lp runs without the release bars
   signoff: eue_tile_mo has pending rows, so eue_tile_mo runs without the release bars
   signoff: eue_tile_mo has pending rows, so eue_top_mo runs without the release bars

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
     - 27 of 30, 15 of 20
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

The verdicts:

.. code-block:: text

   SIGNOFF PASS eue_tile_sp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS eue_agg_sp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS eue_top_sp: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN eue_tile_mo (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eue_top_mo (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

The other eleven read as in R25, the low-power ones OPEN on their goals. The
lock check reads N/A in every run, since the clean checkout has no lock folder
beside it; ``signoff lock`` in the working copy passes (65 locked files, no
pending row outside the locked list).

``make check-release`` found all fifteen released files equal to their
hashes. The netlists and final layouts of the spare-cell revision and the
metal-only change equal R26's byte for byte, and their hashes, read from this
build, are now in ``flow/release_spare.sha256``.

Every own check passed on the six builds (base, ECO, grade, low-power, spare-cell and changed), among them the spare check at every spare-cell level and of the changed tile with its 101 used spares and revision 0x03, the mask check (V1 and M2 to M6 changed, M1 and every base layer the same) and the comparison of the two tops' DEF files (equal). The four tile proofs ended with exit 0 in both steps (``equivalence-900``, ``-lp``, ``-sp``, ``-mo``). ``make handoff`` then ran on this build (20:37 to 20:53, beside the own checks, with the source copies held as they were): 198 view files, and all 72 hand-off SDC sessions passed, within 0.88 ps of the sign-off figures (the spare-cell tile's functional setup).
