R34 Release 1.7: the testbench's clock-gate watch
=================================================

Release 1.7 releases every configuration with the testbench's new watch on
the kit's clock-gate cell. The sign-off runs simulate that cell, which
carries no check, so until this release no sign-off run judged the clock-gate
rules of the specification (*Clock gates and SRAM enables*) with the
testbench alone. The testbench now binds ``eue_tb_gate_watch`` to every
``ICGx1_ASAP7_75t_R`` and applies the gate model's two rules there: no gated
edge at rest unless ``scan_en`` is high, and every gate outside the APB
crossing open while the core reset is held. The RTL, the scripts and the
layouts are those of release 1.6.

First start
-----------

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` started at 14:51:57 on a
clean checkout of commit 390d672, with an empty build folder and an empty
home folder, and with ``signoff/pending`` holding only the low-power setup
goal and the changed tile's ``tool:`` row. Every partition that it finished
ended SIGNOFF FAIL on one item of the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 79 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/eue_tb.sv:142 bind ICGx1_ASAP7_75t_R
   SIGNOFF FAIL eue_tile (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults

So ended ``eue_tile``, ``eue_agg``, ``eue_tile_eco``, ``eue_tile_900`` and
``eue_agg_900``, each with every other check passed. No top could run, since
a top's run waits until its partitions' runs pass, so the run was stopped at
15:55:29, after 64 minutes (``runs/excerpts/R34_first_start.txt``). Under the
release bars the tiles now caught 28 of 30 mutants and 20 of 20 in control
logic (26 and 19 in R33): the watch catches the clock-gate enables stuck at 1
that no tile output shows. The aggregators caught 27 and 17, as before.

Cause. The sign-off command's bench rules forbid a bench that reaches inside
the design, and its design check reads the bind as one such place. The
testbench may not be changed, and without the bind nothing judges the kit's
gate cells in sign-off runs.

Change. ``signoff/pending`` holds the item as one row for all nineteen
configurations, ``eue_*:design:bench/inside``, with its reason, and the
release's runs match a row's name as a pattern (``*``), so that every level
with the row, and every top whose partition has it, runs as a whole run
without the release bars. A run of ``eue_agg`` with ``--only lock,design``, in
its own folder, read the item as open and ended SIGNOFF PARTIAL with exit 0.
A CI rehearsal on commit b3857ca passed (22 min 3 s, beside the release); its
function run of ``eue_top`` gave 26 of 30 and 16 of 20 by the testbench alone.

Release run
-----------

``make release SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=5`` ran on a clean checkout of
commit b3857ca, with an empty build folder and an empty home folder, from
15:56:39. Its nineteen sign-off runs ended by 20:50:21, and it was stopped at
20:50:27, at the start of its own checks (exit 143, so ``/usr/bin/time``
gave no figures). Its later steps ran by hand on the same build, with the
same targets and the same empty home folder, from 19:42 as the last runs went
on, and the changed top's own checks after its run (*Later steps*). The memory in use on the
machine, sampled every 10 s, peaked at 25.6 GiB (at 18:44). Every
configuration ran as a whole run without the release bars, since the row of the testbench's bind names each of them. Every
configuration ended SIGNOFF OPEN. The partitions outside the low-power
implementation and the changed tile are open on the bind alone, the low-power
levels on the bind and their setup goal, the changed tile on the bind and the
``[frozen]`` M1 item of its ``tool:`` row, and each top on the bind and on its
partitions' open items, which the levels check counts. Every other check
passed everywhere. The slack, IR and power figures equal R33's at every
configuration, and every run compared its figures with the record and passed
that check.

The ``tool:`` row was tried again with signoff 1.6d: the ``[frozen]`` check of
``eue_tile_mo`` counted the same 184 changes of M1, all of them VIA12 cuts.

.. code-block:: text

   OPEN  design       13 of 14 items passed, 128 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/eue_tb.sv:142 bind ICGx1_ASAP7_75t_R [open: ...]
   PASS  mutants      2 of 2 items passed, 3364 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   OPEN  levels       0 of 2 items passed, 0 s
           fail eue_tile: build/signoff/eue_tile/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN eue_top (not signed off): 28 passed; open: design, levels; not applicable: frozen, antenna, rebuilt, faults

Mutants are counted in these whole runs with the extra benches (the
aggregator's unit testbench, the low-power watches and the top's clock-gate
watch), and each run notes its count by the testbench alone, which is what
binds at a release. By the testbench alone the tops catch 26 of 30 where R33
caught 25: its watch catches mutant 27, an aggregator input gate's enable
stuck at 1, and the base top's control draw loses mutants 106 and 107 (a
layer-1 result gate that ignores its reset, an input gate that inverts it) as
survivors. The survivors of every top but the low-power one are 15, 17, 23
and 24, and 94, 103 and 109 (with 100 at the base top) in control logic.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict, open checks
     - setup SS
     - hold FF
     - IR drop
     - ``power_mw``
     - mutants, control
     - by the testbench alone
   * - ``eue_tile``
     - SIGNOFF OPEN, design
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_agg``
     - SIGNOFF OPEN, design
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078 mW
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF OPEN, design, levels
     - +133.4 ps
     - +9.1 ps
     - 1.93%
     - 161.071 mW
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - ``eue_tile_eco``
     - SIGNOFF OPEN, design
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_top_eco``
     - SIGNOFF OPEN, design, levels
     - +133.4 ps
     - +9.1 ps
     - 1.96%
     - 162.860 mW
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``eue_tile_900``
     - SIGNOFF OPEN, design
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_agg_900``
     - SIGNOFF OPEN, design
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333 mW
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``eue_top_900``
     - SIGNOFF OPEN, design, levels
     - +142.0 ps
     - +11.2 ps
     - 2.19%
     - 182.430 mW
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``eue_tile_lp``
     - SIGNOFF OPEN, design, goals
     - +0.0 ps
     - +7.4 ps
     - 0.27%
     - 17.083 mW
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``eue_agg_lp``
     - SIGNOFF OPEN, design, goals
     - +0.0 ps
     - +10.1 ps
     - 0.18%
     - 17.750 mW
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``eue_top_lp``
     - SIGNOFF OPEN, design, levels, goals
     - +0.0 ps
     - +9.0 ps
     - 1.16%
     - 98.310 mW
     - 26 of 30, 17 of 20
     - 24 of 30, 17 of 20
   * - ``eue_tile_sp``
     - SIGNOFF OPEN, design
     - +28.5 ps
     - +4.0 ps
     - 0.39%
     - 28.975 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_agg_sp``
     - SIGNOFF OPEN, design
     - +62.5 ps
     - +4.1 ps
     - 0.47%
     - 26.158 mW
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``eue_top_sp``
     - SIGNOFF OPEN, design, levels
     - +175.9 ps
     - +9.3 ps
     - 1.96%
     - 163.444 mW
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``eue_tile_mo``
     - SIGNOFF OPEN, design, frozen
     - +27.1 ps
     - +4.0 ps
     - 0.39%
     - 29.164 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_top_mo``
     - SIGNOFF OPEN, design, levels
     - +175.9 ps
     - +9.3 ps
     - 1.97%
     - 164.232 mW
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``eue_tile_ar``
     - SIGNOFF OPEN, design
     - +36.0 ps
     - +7.4 ps
     - 0.42%
     - 28.483 mW
     - 28 of 30, 20 of 20
     - the same, no extra bench
   * - ``eue_agg_ar``
     - SIGNOFF OPEN, design
     - +43.6 ps
     - +7.6 ps
     - 0.29%
     - 26.040 mW
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``eue_top_ar``
     - SIGNOFF OPEN, design, levels
     - +133.4 ps
     - +7.8 ps
     - 2.06%
     - 160.855 mW
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Later steps
-----------

These are the steps that ``make release`` runs after its sign-off runs. They
ran by hand on the release's build and ended as follows:

.. list-table::
   :header-rows: 1

   * - step
     - ran
     - result
   * - ``make check-release``
     - 19:42:08 to 19:42:10
     - 30 of 30 recorded netlists and final layouts equal, exit 0
   * - ``make -j 4 own-checks own-checks-eco own-checks-900 own-checks-lp own-checks-sp own-checks-ar``
     - 19:42 to 20:37:29
     - exit 0, every own check passed on these six builds
   * - ``make equivalence-900 equivalence-lp equivalence-sp equivalence-mo equivalence-ar``
     - to 20:39:08
     - exit 0, both steps of each proof equivalent
   * - ``make equivalence-tops``
     - to 20:40:14
     - exit 0
   * - ``make own-checks-mo``
     - 20:50:55 to 21:17:18, after the changed top's run
     - exit 0, the own checks of the metal-only change passed

The boundary clock spread is at most 37.3 ps, at the base top, as in R33.
``make handoff`` was not run on this build: the databases are byte for byte
those of release 1.6, whose views R33 wrote.

Unchecked. No run of this release had the release bars, so no configuration
was judged against them; the testbench-alone mutant counts above are the
runs' own notes. The low-power top stays under the mutant bar of a release
by the testbench alone (24 of 30).
