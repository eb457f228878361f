Wavellite-EUE ECO revision
==========================

The ECO revision adds message pruning to the edge tile. An 8-bit threshold in
slot 1 of the tile configuration window is compared with feature 0 of each
new edge state in the write-back stage, and a message whose feature 0 is below
the threshold is not sent. Its edge state is still written. A threshold of 0,
the reset value, sends every message as the base revision does, and ``CAPS``
reads revision 2. The rule is given in the *Functional ECO* section of the
specification and in the *Tile configuration window* and *Messages* sections
of the interface.

The base revision's RTL, testbench and model stay as they are, so that
``make`` still rebuilds the base revision. This folder holds the changes as
patches and new files, and ``make eco-src`` applies them to a copy.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change, for ``patch -p1`` in a folder that holds ``rtl/``
   * - ``tb.patch``
     - the changes to the testbench files: ``CAPS`` revision 2, the address
       of slot 1, the threshold in the bench's model and in the count of
       sum-bank SRAM enables that a pass owes, the case folder, the
       spare-slot check from slot 2, and the call of the ECO steps
   * - ``tb/eue_tb_eco.svh``
     - the ECO steps of the testbench, included in its run class
   * - ``model.patch``
     - the configuration window and the core reset in the reference model
   * - ``model/gen_eco_cases.py``
     - writes the base cases and the cases with a threshold
   * - ``model/test_eco_model.py``
     - self-test of the ECO model and its cases, against the base revision
   * - ``write_designs.py``
     - writes the ECO design descriptions from the base ones
   * - ``eco.mk``
     - the make targets below, included from the ``Makefile``

The layout ECO of the routed tile has files of its own beside these.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``eue_tile_params`` (``u_params``)
     - register ``threshold[7:0]``, loaded by a configuration write of slot 1
       with bits ``[7:0]`` of the data and cleared by the core reset. It is
       clocked from the configuration registers' clock gate, which every
       configuration write opens.
   * - ``eue_tile_writeback`` (``u_writeback``)
     - ``message_push`` is the write-back pulse gated by
       ``{1'b0, new_state[6:0]} >= threshold``. It drives only the FIFO push
       and the count of held entries. The reservation is released on every
       write-back, and the state write, ``edge_done`` and
       ``writeback_done`` do not change. Slot 1 reads ``{24'd0, threshold}``,
       and ``CAPS`` is 0x0000_0210.
   * - ``eue_tile``
     - connects the threshold from ``u_params`` to ``u_writeback``, and the
       slot and data of a configuration write to ``u_params``

The register ``u_params.threshold`` and the patch point
``u_writeback.message_push`` are the names that the layout ECO works on.

Patched copy
------------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` into a new folder
beside ``build/eco/src``, applies the three patches, adds the new files,
writes a ``tb/bench.f`` that names the copy's files, and runs
``gen_eco_cases.py`` into ``tests/cases`` of the copy. The new copy replaces
the old one only when the two differ, so that a run reading the old copy is
left alone when nothing changed. The copy holds:

.. code-block:: text

   build/eco/src/rtl/          RTL of the ECO revision
   build/eco/src/tb/           testbench with the ECO steps, and bench.f
   build/eco/src/model/        reference model, generators and self-tests
   build/eco/src/tests/cases/  the base cases and the ECO cases

``BUILD`` moves it, as for the other targets: ``make eco-src
BUILD=/scratch/eco`` writes ``/scratch/eco/eco/src``. ``ECO_SRC`` names the
copy directly, and ``ECO_BASE`` takes the frozen sources from another
checkout of the base revision.

The design descriptions ``designs/eue_tile_eco.json`` and
``designs/eue_top_eco.json`` name the files of ``build/eco/src``, so run
``make eco-src`` with the default ``BUILD`` (``build`` may be a link) before
the sign-off command. They differ from the base descriptions in their file
paths, the include folder of the testbench, the model and the runs, and
``make eco-designs`` writes them again from ``design.json`` and
``designs/eue_tile.json`` after a change there.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-src``
     - writes the patched copy
   * - ``make eco-designs``
     - writes ``designs/eue_tile_eco.json`` and ``designs/eue_top_eco.json``
       from the base design descriptions
   * - ``make eco-model-test``
     - runs the base model's self-test with the ECO model on the base cases,
       then ``test_eco_model.py``
   * - ``make eco-bench``
     - builds the ECO testbench in Verilator and runs every run of
       ``designs/eue_top_eco.json``, printing the ``FIGURE`` and ``BENCH``
       lines
   * - ``make eco-test``
     - both of the above
   * - ``make eco-function``
     - the sign-off command's lock, design, bench, coverage and mutants
       checks on ``signoff/eue_tile_eco.toml`` and ``signoff/eue_top_eco.toml``

Reference model
---------------

The base model already takes the threshold as an argument of ``Engine``. The
model patch adds ``write_window`` and ``read_window`` (``CAPS`` with revision 2
in slot 0, the threshold in slot 1) and ``reset_core``, which clears the
threshold with the other core registers.

``gen_eco_cases.py`` writes the six base cases as ``gen_cases.py`` does, then
ten cases of iteration 0, each with a ``threshold.hex``. It finds edges with
a chosen feature 0 by walking the state of an edge from a fixed pool, so the
cases are the same bytes on every run.

.. list-table::
   :header-rows: 1

   * - case
     - edges
     - threshold
     - messages sent
     - content
   * - ``prune1024``, ``prune2048``
     - 1,024, 2,048
     - 64
     - 796, 1,592
     - the edges of ``workload1024`` and ``workload2048``
   * - ``threshold0`` to ``threshold255``
     - 256
     - 0, 1, 64, 127, 128, 255
     - 256, 252, 189, 24, 0, 0
     - one graph in which every tile holds an edge with each feature 0 of 0,
       1, 63, 64, 126 and 127
   * - ``prune_tiles``
     - 62
     - 64
     - 23
     - every edge of ``u_tile1`` pruned, the last edge of ``u_tile0``
       pruned, the last edges of ``u_tile2`` and ``u_tile3`` sent with
       feature 0 of 64 and 127, and consecutive edges of one tile to one
       receiver with one of them pruned
   * - ``prune_empty``
     - 2
     - 64
     - 1
     - ``u_tile0``'s edge pruned and ``u_tile1``'s sent at feature 0 equal to
       the threshold, with no edges in ``u_tile2`` and ``u_tile3``

``test_eco_model.py`` checks the window, the threshold at and around feature
0 on a weight set that copies the edge state, and the structure of the cases
above. It writes the cases again and compares them byte for byte, requires
every base case to stand unchanged among them, and requires the ECO model at
a threshold of 0 to give the base model's states and sums on every case.

Testbench
---------

The sign-off command allows twelve runs, and the base testbench uses all of
them. The ECO testbench therefore keeps the twelve runs and adds a step after
five of them, chosen with ``+eco=NAME``. ``+cases=DIR`` gives the folder of
the cases, ``tests/cases`` by default, and the two steps that read ECO cases
take the copy's folder. Each run does its base test first, on the ECO RTL at
a threshold of 0, so every base case is checked bit for bit against the base
revision's results.

.. list-table::
   :header-rows: 1

   * - run and step
     - what the step checks
   * - ``workload``, ``+eco=workload``
     - ``prune1024`` and ``prune2048`` at a threshold of 64, every state and
       sum, ``STALL_CYCLES`` zero, ``PASS_CYCLES`` apart by 8,192 within 2,
       and ``FIGURE edge_cycles_pruned`` at most 8.0
   * - ``counts``, ``+eco=pruning``
     - the six threshold cases, with ``PASS_CYCLES`` equal at every threshold
       within 2, then ``prune_tiles`` and ``prune_empty``
   * - ``apb_errors``, ``+eco=window``
     - slot 1 read back after writes with random upper bits, writes to every
       other slot, threshold writes refused during a pass and a held drain, a
       threshold read held through a pass, and writes taken during a clear
       and a held readout, each followed by a pass that must prune in all
       four tiles
   * - ``reset_core``, ``+eco=reset_core``
     - a core reset in mid-pass with a threshold set and a threshold read in
       the first cycle after it, then a pass in which every tile sends every
       message; a core reset while idle and a threshold write in the first
       cycle after it
   * - ``reset_apb``, ``+eco=reset_apb``
     - an APB reset with a threshold set and a read in the first cycle after
       it, an APB reset in a pruning pass, and an APB reset in each ``pclk``
       cycle of a threshold write, which takes effect in every tile or in
       none

Each case with a threshold is also checked against the bench's own model, so
the bench's pruning rule is checked against the reference model in every
pass. A pruned message must not enable a sum-bank SRAM, since the bench counts
two enables only for each message sent. The ``scan_start`` run passes at a threshold of 0 after a shift of
random data into every flop and a reset, which shows the threshold cleared in
every tile.

Changing a patch
----------------

``make eco-src`` stops when a patch no longer applies, for example after a
change to the testbench of the base revision. It leaves the partly patched
copy in ``build/eco/src.new``, with the rejected hunks beside their files.
Make those changes by hand there, then write the patch again from the base
files and that copy:

.. code-block:: sh

   for file in tb/eue_tb_pkg.sv tb/eue_tb_env_pkg.sv; do
     diff -u --label a/$file --label b/$file $file build/eco/src.new/$file
   done > eco/tb.patch

New files of the ECO stay whole in ``eco/tb`` and ``eco/model``.

Results
-------

These runs are on the ECO RTL made from the base sources of commit 98849e8,
with the testbench as it stood beside them.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-test``
     - pass in 40 s: both model self-tests, the testbench build and 12 of 12
       runs (17 s of runs). ``edge_cycles`` 7.999, ``edge_cycles_pruned``
       8.000, no stalls
   * - the 12 runs in the four-state simulator
     - 12 of 12 pass
   * - whole sign-off run of ``eue_tile_eco`` with the release bars (R16, again in R19 and R21)
     - SIGNOFF PASS: coverage 100% of lines, 99.5% of branches; mutants 26
       of 30 and 19 of 20 in control; 67 cells added, 0 moved
   * - whole sign-off run of ``eue_top_eco`` with the release bars (R16, again in R19 and R21)
     - SIGNOFF PASS: coverage 98.1% of lines, 97.1% of branches; mutants 26
       of 30 and 15 of 20 in control

The mutants drawn are those of the base revision, and so are the survivors.
None lies in the logic that the ECO changes. Both levels miss the aim of 28 of
30, and the top also 17 of 20 in control, as the base revision does. The
survivors and their reasons are listed in the open items (section *Mutant aim
not reached*).
Four faults planted in copies of the ECO RTL (a compare without equality, the
reservation released only on a push, the threshold kept through the core
reset, and a write of any slot taken as a threshold write) each fail at least
one ECO step.
