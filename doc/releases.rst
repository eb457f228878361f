Wavellite-EUE releases
======================

Every release is one ``make release`` from a clean checkout with an empty
build folder. It rebuilds every level of every released configuration to GDS,
runs the sign-off command on each with the release bars and runs the
project's own checks. From release 1.2 on, it also compares the released
netlists and final layouts with their recorded hashes. ``make handoff`` then
writes the views from the same build. A
configuration with rows in ``signoff/pending``, or a top whose partition has
one, runs without the release bars and is not signed off.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - commit
     - content
   * - 1.0
     - R16
     - 435aba0
     - both revisions at 800 MHz
   * - 1.1
     - R19
     - 9f70e88
     - the top's input hold stage, the aggregator's unit testbench in sign-off
   * - 1.2
     - R21
     - 90cb3a3
     - the 900 MHz grade, plain hand-off SDC, the 800 MHz databases unchanged
   * - 1.3
     - R25
     - 0de2c50
     - the low-power implementation (OPEN on its setup goal), the released
       databases unchanged
   * - 1.4
     - R28
     - 4f3caa7
     - the spare-cell revision, and the metal-only change (OPEN on a ``tool:``
       row), the released databases unchanged (first run R27 on 894bc42,
       which did not land)
   * - 1.5
     - R31
     - 37475c2
     - the area recovery, the released databases unchanged
   * - 1.6
     - R33
     - d564d5a
     - the mended APB crossing in every top (laid out again in R32), the
       spare-cell top's clock trim offsets; FAIL at five tops on the mutant
       bar alone, the partitions' databases unchanged
   * - 1.7
     - R34
     - b3857ca
     - a testbench with a bound clock-gate watch, since withdrawn; OPEN at
       every configuration on the design check, the databases unchanged
   * - 1.8
     - R35
     - 38052a3
     - the testbench of release 1.6 again; FAIL at five tops on the mutant
       bar alone, the databases unchanged

After release 1.8
-----------------

Commit 5809206 adds register reads to the four-state run. Its ``make
release`` (run R36) was stopped before its end, so it made no release:
eighteen sign-off runs gave R35's verdicts and figures, and ``eue_top_mo``'s
run, the own checks, ``make check-release`` and the proofs did not end. The
four-state run of the final netlists passed on all seven builds, run by hand
on the release's build. Record: ``runs/36_four_state_reads.rst``.

Release 1.8
-----------

Release 1.8 releases every configuration with the testbench of release 1.6,
with no watch bound into the design, and the RTL, scripts and databases of
releases 1.6 and 1.7.

Run R35, one ``make release`` from a clean checkout of commit 38052a3 with an
empty build folder and an empty home folder (three sign-off runs side by
side, 5 jobs each), from 07:26:52 to 10:14:47 (2 h 47 min 55 s), ending with
exit 2 from the runs of the five failing tops.

SIGNOFF PASS with the release bars at ``eue_tile``, ``eue_agg``,
``eue_tile_eco``, ``eue_tile_900``, ``eue_agg_900``, ``eue_tile_sp``,
``eue_agg_sp``, ``eue_tile_ar`` and ``eue_agg_ar``; SIGNOFF FAIL, on the
mutant check alone, at ``eue_top``, ``eue_top_eco``, ``eue_top_900``,
``eue_top_sp`` and ``eue_top_ar``, where the testbench catches 25 of 30
mutants under the bar of 26 (open items, *Tops at a release*); SIGNOFF OPEN,
without the release bars, at the three low-power configurations (their setup
goal) and at ``eue_tile_mo`` and ``eue_top_mo`` (the ``tool:`` row). The ECO
revision's top fails, so the ECO revision is not signed off at every level.
``make check-release`` found all 30 recorded files equal. The own checks and
proofs ran, but their log was lost before it was read, so R35 records no
result of them, and ``make handoff`` was not run. Record: ``runs/35_release_1_8.rst``.

Release 1.7
-----------

Release 1.7 ran every configuration with a locked testbench that bound a
clock-gate watch to the kit's gate cell; that testbench has since been
withdrawn. The sign-off command's design check failed the bind as the bench
reaching inside the design, at every configuration, so the item stood in
``signoff/pending`` for all nineteen and nothing was signed off. Run R34, one
``make release`` from a clean checkout of commit b3857ca, ran every
configuration without the release bars, and every one ended SIGNOFF OPEN,
with every other check passed but the rows of the low-power setup goal and of
the changed tile. Its nineteen sign-off runs took 4 h 53 min 42 s of wall
time, and it was stopped at the start of its own checks, which ran by hand on
the same build and passed, as did ``make check-release`` (30 files equal) and
every proof. ``make handoff`` was not run on that build. Record:
``runs/34_release_1_7.rst``.

Release 1.6
-----------

Release 1.6 releases every configuration with the mended APB crossing, in
which an APB reset ends a tile-window read held by a pass or a drain at once
(R32), and the spare-cell top with two measured clock trim offsets, which
closed its boundary clock spread (R33). The partitions are those of releases
1.1 to 1.5.

Run R33, one ``make release`` from a clean checkout of commit d564d5a with an
empty build folder and an empty home folder (three sign-off runs side by side,
5 jobs each), ended with exit 2 after 5 h 50 min 19 s of wall time, from the
five failing tops' runs; every later step ran and passed.

With the release bars only the testbench counts, and it catches 25 of the 30
mutants at the base, ECO, 900 MHz, spare-cell and area-recovery tops, under
the bar of 26. These five tops ended SIGNOFF FAIL on that check alone, and are
not signed off in this release. The miss stands in ``signoff/pending`` as a
project row with its cause and the three attempts made (open items, *Tops at a
release*); in whole runs, which count the clock-gate watch, the same tops
ended SIGNOFF PASS in R32 (the spare-cell top on its layout before the trim
offsets).

SIGNOFF PASS with the release bars at ``eue_tile``, ``eue_agg``,
``eue_tile_eco``, ``eue_tile_900``, ``eue_agg_900``, ``eue_tile_sp``,
``eue_agg_sp``, ``eue_tile_ar`` and ``eue_agg_ar``; SIGNOFF FAIL, on the
mutant check alone, at ``eue_top``, ``eue_top_eco``, ``eue_top_900``,
``eue_top_sp`` and ``eue_top_ar``; SIGNOFF OPEN, without the release bars, at
the three low-power configurations (their setup goal) and at ``eue_tile_mo``
and ``eue_top_mo`` (the ``tool:`` row). ``make check-release`` found the 20
recorded partition netlists and final layouts equal; the five laid-out tops
equal the development build byte for byte and are recorded from this run in
``flow/release_tops.sha256`` (30 files from now on). Every own check passed on
all seven builds, the spare-cell top's boundary clock spread at 31.4 ps (50.5
ps in R32), and every tile and top proof ended with exit 0. ``make handoff``'s
targets ran on the same build as the runs ended: 231 files, and all 84
hand-off SDC sessions within 0.884 ps of their sign-off runs. Record:
``runs/33_release_1_6.rst``.

Release 1.5
-----------

Release 1.5 adds the area recovery of the ECO revision at 800 MHz
(``eue_tile_ar``, ``eue_agg_ar``, ``eue_top_ar``), signed off at every level:
6.3%, 11.5% and 19.9% less cell area at tile, aggregator and top, on outlines
fixed from its trial (a 2.6% smaller die). Every configuration of release 1.4
is released as before.

Run R31, one ``make release`` from a clean checkout of commit 37475c2 with an
empty build folder and an empty home folder, rebuilt every level of every
configuration to GDS and gave SIGNOFF PASS with the release bars at the
fourteen released configurations, and SIGNOFF OPEN at the three low-power
ones (their setup goal) and at ``eue_tile_mo`` and ``eue_top_mo`` (the
``[frozen]`` M1 item), which have a row in ``signoff/pending`` and so ran
without the release bars. ``make check-release`` found all 24 recorded
netlists and final layouts byte for byte those of releases 1.1, 1.2 and 1.4.

Every own check passed on all seven builds, the area recovery's boundary
clock spread within 31.5 ps, and the placed tiles of the grade, the low-power
implementation, the spare-cell revision and the area recovery and the routed
changed tile were proved equal to their RTL. It took 4 h 24 min 20 s of wall
time with three sign-off runs side by side
at five jobs each (15 threads on the machine's 15 cores), within the 4 h 30 min
aimed at but not well inside it, with 7.8 GiB of peak resident memory in one process and at most
26.6 GiB in use on the machine.
``make handoff`` then wrote the views of every build from R31's build (231
files), and every hand-off SDC passed its check in a fresh timer (84
sessions, within 0.884 ps of the sign-off figures).

Release 1.4
-----------

Release 1.4 adds the spare-cell revision of the ECO revision at 800 MHz,
signed off at every level, and the first metal-only change on its tile
(revision 3, a feature select of pruning), which is not signed off: it ends
SIGNOFF OPEN on one item that the sign-off command cannot pass for any
metal-only change, listed as a ``tool:`` row (open items, section *Frozen M1
of the changed tile*). Both 800 MHz revisions, the 900 MHz grade and the
low-power implementation are released as before.

Run R28, one ``make release`` from a clean checkout of commit 4f3caa7 with an
empty build folder and an empty home folder, rebuilt every level of both
revisions, the grade, the low-power implementation, the spare-cell revision
and the metal-only change to GDS, and gave SIGNOFF PASS with the release bars
at the eleven released configurations, SIGNOFF OPEN at the three low-power
ones (their setup goal) and at ``eue_tile_mo`` and ``eue_top_mo`` (the
``[frozen]`` M1 item), which have a row in ``signoff/pending`` and so ran
without the release bars. ``make check-release`` found all 24 recorded
netlists and final layouts byte for byte those of releases 1.1 and 1.2 and of
the first run of release 1.4, R27 (commit 894bc42), whose submission did not
land because CI failed in the reference model's self-test
(``runs/28_release_1_4_landing.rst``). R27 itself had ended with exit 0 after
3 h 16 min 34 s of wall time.

Every own check passed on all six builds, among them a new check that every
partition's timing view keeps its corners in order, and the placed tiles of
the grade, the low-power implementation and the spare-cell revision and the
routed changed tile were proved equal to their RTL. It took 3 h 34 min 41 s of
wall time, with 7.7 GiB of peak resident memory in one process and at most
27.8 GiB in use on the machine. ``make handoff`` then wrote the views of every
build from R28's build (198 files), and every hand-off SDC passed its check in
a fresh timer (72 sessions, within 0.88 ps of the sign-off figures).

The sixteen configurations and their verdicts in R28 are:

.. list-table::
   :header-rows: 1

   * - configuration
     - what it judges
     - verdict (R28)
   * - ``eue_tile``
     - the base tile
     - SIGNOFF PASS, release
   * - ``eue_agg``
     - the aggregator, the same in both 800 MHz revisions
     - SIGNOFF PASS, release
   * - ``eue_top``
     - the base top with four base tiles
     - SIGNOFF PASS, release
   * - ``eue_tile_eco``
     - the ECO tile, ``[frozen]`` against the base routed tile
     - SIGNOFF PASS, release
   * - ``eue_top_eco``
     - the unchanged top with four ECO tiles, ``[frozen]`` against the base
       top
     - SIGNOFF PASS, release
   * - ``eue_tile_900``
     - the ECO tile at 900 MHz, outline and pins ``[frozen]`` against the ECO
       tile
     - SIGNOFF PASS, release
   * - ``eue_agg_900``
     - the aggregator at 900 MHz, outline and pins ``[frozen]`` against the
       800 MHz one
     - SIGNOFF PASS, release
   * - ``eue_top_900``
     - the top at 900 MHz with four grade tiles and the grade aggregator
     - SIGNOFF PASS, release
   * - ``eue_tile_lp``
     - the low-power ECO tile, outline and pins ``[frozen]`` against the ECO
       tile
     - SIGNOFF OPEN: the setup goal at the SRAM gate latches
   * - ``eue_agg_lp``
     - the low-power aggregator, outline and pins ``[frozen]`` against the 800
       MHz one
     - SIGNOFF OPEN: as the tile
   * - ``eue_top_lp``
     - the low-power top with four low-power tiles and the low-power
       aggregator
     - SIGNOFF OPEN: as the tile, and its partitions open
   * - ``eue_tile_sp``
     - the spare-cell tile, outline and pins ``[frozen]`` against the ECO tile
     - SIGNOFF PASS, release
   * - ``eue_agg_sp``
     - the spare-cell aggregator, outline and pins ``[frozen]`` against the
       800 MHz one
     - SIGNOFF PASS, release
   * - ``eue_top_sp``
     - the spare-cell top with four spare-cell tiles and the spare-cell
       aggregator
     - SIGNOFF PASS, release
   * - ``eue_tile_mo``
     - the changed tile, base layers, M1, outline and pins ``[frozen]``
       against the spare-cell tile
     - SIGNOFF OPEN: the ``[frozen]`` M1 item, a ``tool:`` row
   * - ``eue_top_mo``
     - the spare-cell top's layout with four changed tiles, ``[frozen]``
       against its netlist
     - SIGNOFF OPEN: its partition open

R28's figures equal R27's, but for the spare-cell top's mutants (26 of 30
against 27, at the bar, from another draw). The commits after 4f3caa7 add
documents and run records, and none changes a built file. Excerpts of the
sixteen sign-off reports are in ``runs/excerpts/*_R28.txt``.

The 800 MHz figures of the README's targets table and of the implementation
results are the sign-off command's from run R21 (commit 90cb3a3). Runs R25
(commit 0de2c50), R27 (commit 894bc42) and R28 (commit 4f3caa7) rebuilt those
layouts byte for byte and gave the same figures.

Release 1.3
-----------

Run R25, on a clean checkout of commit 0de2c50 with an empty build folder and
an empty home folder, added the low-power implementation to both 800 MHz
revisions and the 900 MHz grade and ran the eleven sign-off configurations.
The three low-power configurations have a row in ``signoff/pending`` (their
setup goal), so they ran without the release bars and end SIGNOFF OPEN.
``make check-release`` found the fifteen recorded netlists and final layouts
of the 800 MHz configurations and the grade byte for byte those of releases
1.1 and 1.2, and the low-power implementation's are byte for byte those of
R24. The run ended with exit 0 after 1 h 54 min 26 s of wall time, with
7.5 GiB of peak resident memory in one process and at most 25.2 GiB in use on
the machine. ``make handoff`` wrote 132 files, and every hand-off SDC passed
its check (48 sessions, within 0.54 ps of the sign-off figures). Excerpts of
the eleven reports are in ``runs/excerpts/*_R25.txt``.

Release 1.2
-----------

Run R21, on a clean checkout of commit 90cb3a3 with an empty build folder and
an empty home folder, added the 900 MHz grade and ran the eight sign-off
configurations with the release bars, since ``signoff/pending`` was empty. The
netlists and final layouts of the five 800 MHz configurations equal those of
release 1.1, and the grade's final layouts equal those of R20 byte for byte.
The run ended with exit 0 after 1 h 26 min 11 s of wall time, with 7.8 GiB of
peak resident memory in one process and at most 23.0 GiB in use on the
machine. ``make handoff`` wrote 99 files, among them the plain hand-off SDC,
and every hand-off SDC passed its check (36 sessions). Excerpts of the eight
reports are in ``runs/excerpts/*_R21.txt``.

Release 1.1
-----------

Run R19, on a clean checkout of commit 9f70e88 with an empty build folder,
added the top's input hold stage (R17) and ran the five sign-off
configurations with the release bars, the aggregator's unit testbench now an
extra bench outside them. The tile and the aggregator came out byte for byte
as in R16, and the top as in R17. The run ended with exit 0 after 67 min 55 s
of wall time, and ``make handoff`` wrote the 66 view files of both revisions.
Excerpts of the five reports are in ``runs/excerpts/*_R19.txt``.

Release 1.0
-----------

Run R16, on a clean checkout of commit 435aba0 with an empty build folder,
built both revisions at 800 MHz and ran the five sign-off configurations with
the release bars. The layouts of the tile, the aggregator and the top came out
byte for byte as in R11. The run ended with exit 0 after 1 h 03 min of wall
time, and its largest process peaked at 7.4 GB. Excerpts of the five reports
are in ``runs/excerpts/*_R16.txt``.
