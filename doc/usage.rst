Using the repository
====================

The test command, which CI runs on every landing, is::

    make ci

It runs the reference model's self-test, the four-state run of the top RTL
with its two bad inputs, the aggregator's unit testbench, the
unit testbench of the register crossing's core side with its bad input, the
testbench with its clock-gate and SRAM watches in Verilator, the ECO
revision's model self-test and testbench, the low-power RTL's testbench with
the project's gate watches, revision 3's model self-tests and testbench, the
design rules, testbench, coverage and mutants of the sign-off command on the
RTL of every level, the tile's flow through placement and the equivalence
proof of its placed netlist against the RTL, the early sign-off checks of
every placed level, and the floorplan check. It took 25 min 3 s in a
rehearsal on a clean checkout of commit 5809206 with an empty home folder,
beside the release run R36, and 16 min 42 s in a
rehearsal on a clean checkout with an empty home folder (commit 32666b1), on a
machine that the release run R31 shared, 19 min 33 s on commit 4f3caa7 beside
R28, and 17 min 2 s alone on commit ec2db12. CI failed on commit
4bd848b, whose generated case folder held a hand-edited README and the
planted-fault script; both were set right before R28.

The other targets are:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make synth-LEVEL``
     - synthesizes a level into ``build/LEVEL/1_synth.v``; the top waits for
       its partitions' final views
   * - ``make place-LEVEL``
     - runs a level through placement
   * - ``make gds-LEVEL views-LEVEL``
     - runs a level to its GDS, and writes its views
   * - ``make eco-eue_tile eco-eue_top``
     - the ECO on the routed tile, and the top merged with the ECO tile
   * - ``make equivalence-eue_tile EQ_NETLIST=NAME``
     - proves a netlist of the tile equal to its RTL, in two steps
   * - ``make equivalence-tops``
     - proves the routed top of the base revision, the grade, the low-power
       implementation, the spare-cell revision and the area recovery equal
       to its RTL, in two steps (``equivalence-top``,
       ``equivalence-top-GRADE``); the ECO and the changed top are the base
       and the spare-cell top's layouts
   * - ``make grade-900``
     - lays out every level of the ECO revision's 900 MHz grade in
       ``build/g900``
   * - ``make g900-TARGET``
     - runs a level target in the grade, such as ``make g900-place-eue_tile``
       or ``make g900-classes-eue_agg``
   * - ``make classes-LEVEL``
     - the worst paths of a placed level by class (SRAM, control, datapath,
       port, partitions)
   * - ``make grade-lp``
     - lays out every level of the low-power implementation in ``build/lp``
   * - ``make lp-TARGET``
     - runs a level target of the low-power implementation, such as
       ``make lp-place-eue_tile``
   * - ``make lp-src lp-bench``
     - the low-power RTL in ``build/lp/src``, and the locked testbench on it
       with the gate watches
   * - ``make lp-function``, ``make lp-watch-bad``
     - the sign-off command's function checks on the low-power RTL; the gate
       watches failing on broken copies
   * - ``make grade-sp``, ``make sp-TARGET``
     - lays out every level of the spare-cell revision in ``build/sp``, or
       runs one level target, such as ``make sp-spare-eue_tile``
   * - ``make mo-eue_tile mo-eue_top``
     - the metal-only change on the routed spare-cell tile in
       ``build/mo/eue_tile``, and the spare-cell top with the changed tile
   * - ``make mo-src mo-test``
     - the revision-3 sources in ``build/mo/src``, their model self-tests and
       the twelve bench runs
   * - ``make equivalence-sp``, ``make equivalence-mo``
     - the placed spare-cell tile against the ECO RTL, and the changed tile
       against the changed RTL, in two steps
   * - ``make own-checks-sp``, ``make own-checks-mo``
     - the own checks with the spare check, and for the change also the mask
       check and the top's DEF hash
   * - ``make mo-spare-table MO_RUN=RUN``
     - writes ``doc/metal_only_spares.rst`` from the changed tile's list of
       used spares
   * - ``make grade-ar``, ``make ar-TARGET``
     - lays out every level of the area recovery in ``build/ar``, or runs one
       level target, such as ``make ar-place-eue_agg``
   * - ``make own-checks-ar``, ``make equivalence-ar``
     - the own checks on the area recovery, with its floorplan check on the
       final partitions; its placed tile against the ECO RTL, in two steps
   * - ``make area-table``
     - sums the standard cells of final netlists by class and unit
       (``AREA_LEVELS``, ``AREA_OUT``); by default the ECO revision's
   * - ``make power-table``
     - splits the power of sign-off runs by level, unit and class of cell
       (``POWER_CONFIGS``, ``POWER_RUNS``)
   * - ``make signoff``
     - rebuilds both revisions, the grade, the low-power implementation, the
       spare-cell revision, the metal-only change and the area recovery to
       GDS, runs the sign-off command on all nineteen configurations, compares
       the released databases with their hashes, then runs the own checks on
       every build and the tile proofs of the grade, the low-power
       implementation, the spare-cell revision, the change and the area
       recovery
   * - ``make release``
     - ``make signoff`` with the release bars; a configuration with rows in
       ``signoff/pending``, or a top whose partition has one, runs without
       them
   * - ``make check-release``
     - compares the partitions' netlists and final layouts of the 800 MHz
       configurations, the grade, the spare-cell revision and the change, and
       the area recovery with ``flow/release_800.sha256``,
       ``flow/release_900.sha256``, ``flow/release_spare.sha256`` and
       ``flow/release_area.sha256`` (20 files)
   * - ``make equivalence-900``, ``make equivalence-lp``
     - proves the grade's or the low-power implementation's placed tile equal
       to its RTL, in two steps
   * - ``make handoff``
     - writes GDS, LEF, Liberty, netlist, SPEF and plain SDC of every level of
       both revisions, the grade, the low-power implementation, the spare-cell
       revision and the metal-only change into ``build/handoff/base``,
       ``eco``, ``g900``, ``lp``, ``sp`` and ``mo``, and checks each SDC in a
       timer session of its own (``make check-handoff-sdc``)
   * - ``make own-checks``, ``make own-checks-eco``, ``make own-checks-900``,
       ``make own-checks-lp``
     - the project's own checks of targets that the sign-off command does not
       measure
   * - ``make own-checks-bad``
     - shows each own check failing on its bad input
   * - ``make check-views``
     - checks that every partition's and top's timing view keeps fast below
       typical below slow on each arc and was written without a driving cell
       (one of the own checks; ``check-views-bad`` writes a fast view with the
       slow delays)
   * - ``make mo-faults``
     - plants four faults in copies of the revision-3 RTL and requires the
       bench to fail on each
   * - ``make eco-src eco-test``
     - the ECO revision's patched sources in ``build/eco/src``, and their
       model and testbench runs
   * - ``make model``
     - the aggregator's protocol models (needs the Debian package ``rumur``;
       outside CI)
   * - ``make cases``
     - regenerates ``tests/cases`` from the reference model

A stage is redone only when the hash of its inputs changes. ``build/`` may be
a link to a folder elsewhere. The ECO revision's RTL, testbench and model
changes are patches in ``eco/``, applied to a copy, so that the base
revision's files stay as they were frozen.
