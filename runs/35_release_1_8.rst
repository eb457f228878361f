R35 Release 1.8: the testbench of release 1.6 again
===================================================

Release 1.8 releases every configuration with the testbench of release 1.6,
which binds nothing into the design, and with the release bars wherever
``signoff/pending`` has no row of the sign-off command's own. The RTL, the
scripts and the layouts are those of releases 1.6 and 1.7.

Change
------

Commit 38052a3 took the locked files in again. Only ``tb/eue_tb.sv`` changed,
back to the file of release 1.6: the clock-gate watch that release 1.7's
testbench bound to every ``ICGx1_ASAP7_75t_R`` is gone, and with it the bind
that the design check failed as the bench reaching inside the design. The
pending row of that bind was removed. The tops' mutant miss is listed again as
the project row ``release-mutants-tops``, whose key has no colon, so the
release still runs those tops with the release bars and their runs fail on
it. The release's runs read a pending row's name as it stands, as up to
release 1.6.

Release run
-----------

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` ran on a clean checkout of
commit 38052a3, with an empty build folder and an empty home folder (three
sign-off runs side by side, 5 jobs each, on the machine's 15 cores), from
07:26:52. It ended at 10:14:47, after 2 h 47 min 55 s, with exit 2 from the
runs of the five failing tops. Its nineteen sign-off runs ended by 09:37:12 (2 h 10 min
20 s, against 4 h 53 min 42 s in R34 on an earlier machine). The memory in use
on the machine, sampled every 10 s, reached 26,093 MiB at 08:17:28, the highest sample that was read; the
samples were lost with the machine before they were read to their end. A CI rehearsal on a
clean clone of the same commit ran beside it from 07:27 and passed in
11 min 29 s; its function run of ``eue_top`` gave 25 of 30 and 14 of 20 by
the testbench alone.

Nine partitions ended SIGNOFF PASS with the release bars: ``eue_tile``,
``eue_agg``, ``eue_tile_eco``, ``eue_tile_900``, ``eue_agg_900``,
``eue_tile_sp``, ``eue_agg_sp``, ``eue_tile_ar`` and ``eue_agg_ar``. The base,
ECO, 900 MHz, spare-cell and area-recovery tops ran with the release bars and
ended SIGNOFF FAIL on the mutant check alone, every other check passed, among
them ``levels``, which reads each partition's run as passed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1422 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see .../signoff/eue_top/mutants/mutants.csv
   SIGNOFF FAIL eue_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The ECO revision's top ``eue_top_eco`` is one of these, so the ECO revision
does not pass sign-off at every level. The survivors at every one of the five
are mutants 15, 17, 23, 24 and 27, and in control logic 94, 103, 106, 107 and
109, with 100 as well at the base top (14 of 20 there and 15 of 20 at the
others, where the control bar is 14). These are the survivors of R33.

The low-power configurations (their setup goal) and ``eue_tile_mo`` (the
``[frozen]`` M1 item of its ``tool:`` row) have rows in ``signoff/pending``,
so they and the changed top ran as whole runs without the release bars and
ended SIGNOFF OPEN on those items alone (the tops on ``levels``, which counts
their partitions' open items). Whole runs count the extra benches (the
aggregator's unit testbench and the low-power implementation's and the tops'
clock-gate watches); each run notes its count by the testbench alone, given
below. The ``tool:`` row was tried again with signoff 1.6d: the ``[frozen]``
check of ``eue_tile_mo`` counted the same 184 changes of M1, all of them VIA12
cuts, so the row stays.

The slack, IR and power figures equal R33's and R34's at every configuration,
and every run compared its figures with the record and passed that check.
Excerpts of each run are in ``runs/excerpts/*_R35.txt``; the table comes from
each run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - configuration
     - bars
     - verdict, checks not passed
     - setup SS
     - hold FF
     - IR drop
     - ``power_mw``
     - mutants by the testbench, of 30 and of 20 in control
     - with the extra benches (whole runs)
   * - ``eue_tile``
     - release
     - SIGNOFF PASS
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488 mW
     - 26, 19
     -
   * - ``eue_agg``
     - release
     - SIGNOFF PASS
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078 mW
     - 27, 17
     -
   * - ``eue_top``
     - release
     - SIGNOFF FAIL, mutants
     - +133.4 ps
     - +9.1 ps
     - 1.93%
     - 161.071 mW
     - 25, 14
     -
   * - ``eue_tile_eco``
     - release
     - SIGNOFF PASS
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917 mW
     - 26, 19
     -
   * - ``eue_top_eco``
     - release
     - SIGNOFF FAIL, mutants
     - +133.4 ps
     - +9.1 ps
     - 1.96%
     - 162.860 mW
     - 25, 15
     -
   * - ``eue_tile_900``
     - release
     - SIGNOFF PASS
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333 mW
     - 26, 19
     -
   * - ``eue_agg_900``
     - release
     - SIGNOFF PASS
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333 mW
     - 27, 17
     -
   * - ``eue_top_900``
     - release
     - SIGNOFF FAIL, mutants
     - +142.0 ps
     - +11.2 ps
     - 2.19%
     - 182.430 mW
     - 25, 15
     -
   * - ``eue_tile_lp``
     - whole run
     - SIGNOFF OPEN, goals
     - +0.0 ps
     - +7.4 ps
     - 0.27%
     - 17.083 mW
     - 26, 19
     - 28, 20
   * - ``eue_agg_lp``
     - whole run
     - SIGNOFF OPEN, goals
     - +0.0 ps
     - +10.1 ps
     - 0.18%
     - 17.750 mW
     - 27, 17
     - 28, 18
   * - ``eue_top_lp``
     - whole run
     - SIGNOFF OPEN, levels, goals
     - +0.0 ps
     - +9.0 ps
     - 1.16%
     - 98.310 mW
     - 23, 15
     - 26, 17
   * - ``eue_tile_sp``
     - release
     - SIGNOFF PASS
     - +28.5 ps
     - +4.0 ps
     - 0.39%
     - 28.975 mW
     - 26, 19
     -
   * - ``eue_agg_sp``
     - release
     - SIGNOFF PASS
     - +62.5 ps
     - +4.1 ps
     - 0.47%
     - 26.158 mW
     - 27, 17
     -
   * - ``eue_top_sp``
     - release
     - SIGNOFF FAIL, mutants
     - +175.9 ps
     - +9.3 ps
     - 1.96%
     - 163.444 mW
     - 25, 15
     -
   * - ``eue_tile_mo``
     - whole run
     - SIGNOFF OPEN, frozen
     - +27.1 ps
     - +4.0 ps
     - 0.39%
     - 29.164 mW
     - 26, 19
     - no extra bench
   * - ``eue_top_mo``
     - whole run
     - SIGNOFF OPEN, levels
     - +175.9 ps
     - +9.3 ps
     - 1.97%
     - 164.232 mW
     - 25, 15
     - 26, 17
   * - ``eue_tile_ar``
     - release
     - SIGNOFF PASS
     - +36.0 ps
     - +7.4 ps
     - 0.42%
     - 28.483 mW
     - 26, 19
     -
   * - ``eue_agg_ar``
     - release
     - SIGNOFF PASS
     - +43.6 ps
     - +7.6 ps
     - 0.29%
     - 26.040 mW
     - 27, 17
     -
   * - ``eue_top_ar``
     - release
     - SIGNOFF FAIL, mutants
     - +133.4 ps
     - +7.8 ps
     - 2.06%
     - 160.855 mW
     - 25, 15
     -

Later steps
-----------

After the sign-off runs the release ran ``make check-release``, the own
checks of the seven builds and the proofs of every routed top and tile.
``make check-release`` found all 30 recorded files equal. The release's log
was lost with the machine before the rest of it was read: its last lines show
the second step of the proof of the routed base top ending with exit 0, and
nothing else of those steps was read. R35 therefore records no result of the
own checks or of the other proofs.

Not run: ``make handoff``. Nothing else of the release was skipped.
