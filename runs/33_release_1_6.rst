R33 Release 1.6: the mended APB crossing
========================================

Release 1.6 releases every configuration with the mended APB crossing of R32.
Before it, the spare-cell top's clock trim took two measured offsets against
its boundary clock spread, and three attempts were made at the tops' mutant
count under the release bars. The release ran on a clean checkout of commit
d564d5a.

Spare-cell top: boundary clock spread
-------------------------------------

R32 left the spare-cell top, and the changed top that shares its layout, over
the specification's 40 ps between registers across a partition boundary:
``u_tile2``'s message link registers and the aggregator's input FIFO ready
registers lay 50.5 ps apart at the slow corner in function mode.

Cause. The flat timing of R32's routed top (the register table of ``make
own-checks-sp``) was set against the clock trim's placement estimate, with
each partition's port registers measured against the middle of the registers
across its boundary, taken in the trim's own order:

.. list-table::
   :header-rows: 1

   * - partition
     - estimate after the trim
     - flat timing, R32
     - disagreement
   * - ``u_tile0``
     - 4.7 ps late, 1 buffer
     - 3.6 ps late
     - 1.1 ps
   * - ``u_tile1``
     - 4.3 ps late, 1 buffer
     - 8.0 ps late
     - 3.7 ps
   * - ``u_tile2``
     - 9.0 ps early, no buffer
     - 12.9 ps early
     - 3.9 ps
   * - ``u_tile3``
     - 9.9 ps late, 1 buffer
     - 11.3 ps late
     - 1.4 ps
   * - ``u_agg``
     - 4.2 ps late, 1 buffer
     - 22.4 ps late
     - 18.2 ps

The aggregator's disagreement is the one of the area recovery's R29 top (25.6
ps there): its short top-level clock branch gains less once routed than the
tiles' long ones. ``u_tile2`` sat at the edge of the trim's rule, which takes
a buffer out where it overshoots by as much as it helps (9.0 ps early against
about 9 ps late with one).

Change. ``flow/eue_top_sp.tcl`` sets ``balance_offsets {u_agg 18.2 u_tile2
-3.9}``, the two disagreements of more than a few ps that decide a buffer; the
others lie within 3.7 ps. The trim then read ``u_tile2`` 12.9 ps early and
7.4 ps late after one buffer, and the aggregator 6.2 ps late with none; the
other tiles' trims came out as in R32. The top routed with no violation after
detailed routing.

Check in the development build. A run of the sign-off command on the new
top with ``--only parasitics,slack,clocks`` (its own folder) gave setup
+175.9 ps and hold +9.3 ps (R32: +167.7 and +9.5), with its clock checks
passed. The project's flat timing and spread checks on those parasitics (the
spare-cell partitions' reports of R32) passed in both modes and corners:
worst setup +66.3 ps at the slow corner and worst hold +4.0 ps at the fast one,
and every one of the 36 boundary, mode and corner groups within 31.4 ps
(``top / u_agg``, slow corner). ``u_agg / u_tile2`` fell from 50.5 to 20.7 ps.

.. code-block:: text

   cts: u_tile2 port registers read -3.9 ps later, by the level's offset
   cts: u_tile2 port registers 12.9 ps before the registers across its boundary, -7.4 ps after 1 buffers
   cts: u_agg port registers read 18.2 ps later, by the level's offset
   cts: u_agg port registers -6.2 ps before the registers across its boundary, -6.2 ps after 0 buffers
   PASS skew/func/slow/u_agg / u_tile2: spread 20.7 ps over 221 registers (limit 40 ps)
   PASS skew/func/slow/top / u_agg: spread 31.4 ps over 598 registers (limit 40 ps)

Tops' mutants under the release bars
------------------------------------

Under the release bars only the testbench counts, and the base, ECO, 900 MHz,
spare-cell and area-recovery tops catch 25 of the 30 mutants drawn, under the
bar of 26. Their survivors are 15 (the bridge's clear of ``request_seen`` when
a cut-off access ends), 17 and 23 (arbiter order), 24 (``fill_idle`` ignoring
a waiting fill command) and 27 (an aggregator input gate's enable stuck at 1).
The whole runs count the clock-gate watch of ``tests/watch`` as an extra
bench, which catches 27. Three attempts were made in this run:

1. More runs of the testbench. The compiled mutant bench of R32's base top ran
   1,080 times against mutants 15, 17, 23, 24 and 27: eleven of its twelve
   tests (all but ``scan_start``) with seeds 1 to 8, and the five tests that
   draw random streams (``backpressure``, ``random``, ``ordering``,
   ``iterations``, ``counts``) with seeds 9 to 40 against all but mutant 15.
   Every run passed, so no seed of the testbench catches any of them. Without
   a mutant, the twelve runs take 20 s together.
2. More patience at the top. The proofs that replace a mutant that changes no
   output stopped undecided at every survivor (empty logs, a 20 s CPU limit),
   and mutant 27 only opens a gate more often. A function run of the base top
   without the watch and with ``patience = 4`` (a copy of the configuration,
   in its own folder) left those proofs at 20 s and ended with the same 25 of
   30 and 14 of 20.
3. A test for mutant 15. The unit testbench of the crossing's core side
   (``tests/bridge``) raises a request again while the access that its fall
   cut off still runs, and fails on the bridge without the clear (``make
   test-bridge-bad``, every seed). As an extra bench of the base top it could
   not count: a function run passed it with mutant 15 on, since the sign-off
   command mutates the top as one flattened module and the bench simulated
   the bridge unmutated. It runs in CI instead.

At the top, a request rises again only after an APB reset. The reset reaches
the APB side through its synchronizer and lasts at least 4 ``pclk`` cycles, 32
``clk`` cycles, while the core side ends a cut-off access within a few ``clk``
cycles of the request's fall, so no legal input reaches mutant 15. The
testbench may not be changed, nor the design or the draw. The miss stands in
``signoff/pending`` as a project row (``release-mutants-tops``), whose key has
no colon, so the command still judges these tops with the release bars.

Release run
-----------

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` ran on a clean checkout of
commit d564d5a, with an empty build folder and an
empty home folder (three sign-off runs side by side, 5 jobs each, on the
machine's 15 cores), and ended after 5 h 50 min 19 s of wall time
(01:51:02 to 07:41:22) with exit 2, from the five failing tops' runs; every
later step of the release ran and passed. ``/usr/bin/time -v`` gave 7.6 GiB as
the largest resident set of one process, and the memory in use on the machine,
sampled every 10 s, peaked at 27.8 GiB (at 04:37). The run took 1 h 26 min
longer than R31: two CI rehearsals, the development checks of this record and
the hand-off targets shared the machine with it, and the last top's run
(``eue_top_mo``, 05:52 to 06:45) could start only after the changed tile's.
A first start of the same run was stopped after 31 minutes, when its first
partition's run gave the lock check as not applicable: that checkout stood
where the locked files could not be found. The run above started again from
nothing, in a checkout where the lock check ran and passed at every
configuration.

The low-power configurations (their setup goal) and the changed tile (its
``tool:`` row) have rows in ``signoff/pending``, so they and the changed top
ran without the release bars and ended SIGNOFF OPEN as in R32; every other
configuration ran with the release bars. The nine other partitions ended
SIGNOFF PASS, and the base, ECO, 900 MHz, spare-cell and area-recovery tops
SIGNOFF FAIL on the mutant check alone, every other check passed (25 of 30
caught, where the bar is 26; 14 to 15 of 20 in control logic, where it is
14). Under the release bars the aggregators catch 27 of 30, without their
unit testbench. The slack, IR and power figures equal R32's everywhere but at
the spare-cell and changed tops (setup +175.9 ps against +167.7 and +167.6,
hold +9.3 against +9.5, power within 0.001 mW), and every run compared its
figures with the record and passed that check.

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
     - SIGNOFF PASS
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg``
     - SIGNOFF PASS
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078 mW
     - 27 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF FAIL
     - +133.4 ps
     - +9.1 ps
     - 1.93%
     - 161.071 mW
     - 25 of 30, 14 of 20
   * - ``eue_tile_eco``
     - SIGNOFF PASS
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_eco``
     - SIGNOFF FAIL
     - +133.4 ps
     - +9.1 ps
     - 1.96%
     - 162.860 mW
     - 25 of 30, 15 of 20
   * - ``eue_tile_900``
     - SIGNOFF PASS
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_900``
     - SIGNOFF PASS
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_900``
     - SIGNOFF FAIL
     - +142.0 ps
     - +11.2 ps
     - 2.19%
     - 182.430 mW
     - 25 of 30, 15 of 20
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
     - +9.0 ps
     - 1.16%
     - 98.310 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_sp``
     - SIGNOFF PASS
     - +28.5 ps
     - +4.0 ps
     - 0.39%
     - 28.975 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_sp``
     - SIGNOFF PASS
     - +62.5 ps
     - +4.1 ps
     - 0.47%
     - 26.158 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_sp``
     - SIGNOFF FAIL
     - +175.9 ps
     - +9.3 ps
     - 1.96%
     - 163.444 mW
     - 25 of 30, 15 of 20
   * - ``eue_tile_mo``
     - SIGNOFF OPEN
     - +27.1 ps
     - +4.0 ps
     - 0.39%
     - 29.164 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_mo``
     - SIGNOFF OPEN
     - +175.9 ps
     - +9.3 ps
     - 1.97%
     - 164.232 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_ar``
     - SIGNOFF PASS
     - +36.0 ps
     - +7.4 ps
     - 0.42%
     - 28.483 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_ar``
     - SIGNOFF PASS
     - +43.6 ps
     - +7.6 ps
     - 0.29%
     - 26.040 mW
     - 27 of 30, 17 of 20
   * - ``eue_top_ar``
     - SIGNOFF FAIL
     - +133.4 ps
     - +7.8 ps
     - 2.06%
     - 160.855 mW
     - 25 of 30, 15 of 20

Own checks. Every own check passed on all seven builds (base, ECO, 900 MHz,
low power, spare cells, changed, area recovery): the four-state runs, scan
shift through every chain, SLVT shares, outlines and channels, route reports,
flat timing, the boundary clock spread, the IR split, the views, the spare and
mask checks and the floorplan checks. The boundary clock spread is at most
37.3 ps at the base top, 37.2 ps at the ECO top, 25.0 ps at 900 MHz, 31.9 ps
in the low-power top, 30.5 ps in the area recovery and 31.4 ps at the
spare-cell and changed tops (``top / u_agg``, slow corner; 50.5 and 50.4 ps in
R32). Flat timing at the spare-cell top reads +66.3 ps of setup at SS and
+4.0 ps of hold at FF, as in R32, and its spares take 2.63% of its own
standard-cell area. The five tile proofs (``equivalence-900``, ``-lp``,
``-sp``, ``-mo``, ``-ar``) and ``make equivalence-tops`` ended with exit 0 in
both steps.

Hand-off. ``make handoff``'s targets ran by hand on this build, in the same
empty home folder, as the levels' runs ended: 15 levels from 05:10 to 06:04
(53 min 40 s), the low-power, spare-cell and area-recovery tops and the
changed tile and its aggregator from 06:04 to 06:43 (each top's target writes
its partitions' views again), and the changed top and ``make
check-handoff-sdc`` from 06:47 to 07:08, beside the own checks. The 21 levels
got their views, 231 files, and all 84 hand-off SDC sessions passed in a fresh
timer within 0.884 ps of their sign-off runs, as in R31.

Hashes. The five laid-out tops of this build (netlists and final layouts) are
byte for byte those of the development build, the spare-cell top's new layout
included. They are recorded in ``flow/release_tops.sha256``, so ``make
check-release`` compares 30 files from now on.
