R21 Release 1.2: make release with the 900 MHz grade
====================================================

``make release`` ran once on a clean checkout of commit 90cb3a3, with an
empty build folder and an empty home folder: the base revision of every level
to GDS, the ECO on the routed tile and the top merged with the ECO tile, the
900 MHz grade of every level in ``build/g900``, the eight sign-off
configurations with the release bars (two runs side by side, 7 jobs each),
the comparison of the 800 MHz databases with release 1.1, then the own checks
of both revisions and of the grade side by side. It ended with exit 0 after
1 h 26 min 11 s of wall time (07:29:54 to 08:56:06). ``/usr/bin/time -v``
gave 7.8 GiB as the largest resident set of one process, and the memory in
use on the machine, sampled every 10 s, peaked at 23.0 GiB. No other run
shared the machine.

``signoff/pending`` was empty, so every configuration, the grade's included,
ran with the release bars.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - mutants, control
     - coverage, lines and branches
   * - ``eue_tile``
     - SIGNOFF PASS, release, 29 checks
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 26 of 30, 19 of 20
     - 100%, 99.5%
   * - ``eue_agg``
     - SIGNOFF PASS, release, 29 checks
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 27 of 30, 17 of 20
     - 100%, 98.6%
   * - ``eue_top``
     - SIGNOFF PASS, release, 30 checks
     - +136.6 ps
     - +10.1 ps
     - 1.93%
     - 27 of 30, 15 of 20
     - 98.1%, 97.0%
   * - ``eue_tile_eco``
     - SIGNOFF PASS, release, 30 checks
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 26 of 30, 19 of 20
     - 100%, 99.5%
   * - ``eue_top_eco``
     - SIGNOFF PASS, release, 31 checks
     - +136.6 ps
     - +10.1 ps
     - 1.96%
     - 26 of 30, 15 of 20
     - 98.1%, 97.1%
   * - ``eue_tile_900``
     - SIGNOFF PASS, release, 30 checks
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 26 of 30, 19 of 20
     - 100%, 99.5%
   * - ``eue_agg_900``
     - SIGNOFF PASS, release, 30 checks
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 27 of 30, 17 of 20
     - 100%, 98.6%
   * - ``eue_top_900``
     - SIGNOFF PASS, release, 31 checks
     - +85.8 ps
     - +10.5 ps
     - 2.19%
     - 26 of 30, 15 of 20
     - 98.1%, 97.1%

The netlists and final layouts of the five 800 MHz configurations equal those
of release 1.1, as ``check-release-800`` found:

.. code-block:: text

   build/eue_tile/1_synth.v: OK
   build/eue_tile/6_final.def: OK
   build/eue_agg/1_synth.v: OK
   build/eue_agg/6_final.def: OK
   build/eue_top/1_synth.v: OK
   build/eue_top/6_final.def: OK
   build/eue_tile_eco/1_synth.v: OK
   build/eue_tile_eco/6_final.def: OK
   build/eue_top_eco/6_final.def: OK

The grade's final layouts equal those of R20 byte for byte (sha256
724205e4... tile, 1db46048... aggregator, 493135e7... top), although R20 laid
the aggregator out at 4 threads and R21 at 8.

The own checks passed on all three:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
     - 900 MHz grade
   * - flat setup at SS
     - +29.8 ps
     - +29.8 ps
     - +34.0 ps
   * - flat hold at FF
     - +7.6 ps
     - +7.3 ps
     - +5.0 ps
   * - boundary clock spread
     - 31.8 ps
     - 31.8 ps
     - 25.5 ps
   * - SLVT share, tile / aggregator / top
     - 4.1% / 0.1% / 4.9%
     - 4.1% / 0.1% / 4.9%
     - 7.8% / 17.2% / 7.1%
   * - IR drop, top with the worst partition
     - 2.32%
     - 2.35%
     - 2.63%

The flat worst setup path at SS runs inside each tile's requantizer, from
``u_requant.stage0_multiplier[11]`` to ``stage1_high``, in both grades. The
first path of the flat report's whole-design section, from the top's
``u_control.broadcast_valid[2]`` to ``g_fill[2].u_fill.u_stage.out_valid``, is
the worst hold path at the slow corner (+26.0 ps), a scan path into ``SI``;
release 1.1's README had named it as the setup path.

Hand-off
--------

``make -j4 handoff`` then ran on R21's build (7 min 17 s) and wrote 99 files
into ``build/handoff/base``, ``eco`` and ``g900``: GDS, LEF, Liberty at three
corners, netlist, SPEF at three corners and a plain SDC for each mode of every
level. The hand-off SDC check opened 36 fresh timer sessions (9 levels, 2
modes, SS and FF) and all passed:

.. code-block:: text

   PASS handoff-sdc/base/eue_tile/shift/SS: setup 5550.237 ps, sign-off 5549.700 ps, difference +0.537 ps
   PASS handoff-sdc/base/eue_agg/func/SS: setup 42.094 ps, sign-off 41.574 ps, difference +0.520 ps
   PASS handoff-sdc/g900/eue_tile/func/SS: setup 19.958 ps, sign-off 20.123 ps, difference -0.165 ps
   PASS handoff-sdc/g900/eue_agg/func/SS: setup 19.738 ps, sign-off 19.942 ps, difference -0.204 ps
   PASS handoff-sdc/g900/eue_top/func/SS: setup 85.825 ps, sign-off 85.825 ps, difference -0.000 ps
   handoff-sdc: 36 passed, 0 failed

Every hold figure at FF matched to 0.001 ps. The largest differences, all at
SS, are on port paths, whose reference pin differs from the sign-off run's
per-corner choice. Each file's log gives the distance of its reference pin
from the two corners' own choices, for the arrivals that time the inputs and
for those that time the outputs (func mode; shift is the same):

.. list-table::
   :header-rows: 1

   * - level
     - base
     - ECO
     - 900 MHz grade
   * - tile, ``clk``
     - 0.54 / 0.71 ps
     - 0.46 / 0.67 ps
     - 0.32 / 0.95 ps
   * - aggregator, ``clk``
     - 0.56 / 0.95 ps
     - 0.56 / 0.95 ps
     - 0.20 / 4.58 ps
   * - top, ``clk``
     - 0.01 / 0.11 ps
     - 0.01 / 0.11 ps
     - 0.02 / 0.64 ps
   * - top, ``pclk``
     - 0.40 / 0.57 ps
     - 0.40 / 0.57 ps
     - 0.73 / 0.70 ps

An output path of the 900 MHz aggregator can therefore read up to 4.6 ps
from the sign-off run's figure for that path, although the worst setup and
hold of the file match.

``make own-checks-bad`` then ran on R21's build and hand-off (2 min 57 s).
Each of the twelve checks failed on its bad input, as it must, the two new
ones included: ``check-release-800-bad`` (a zeroed hash of the base tile's
final layout) and ``check-handoff-sdc-bad`` (the base tile's functional
hand-off SDC without the output delays of ``msg_valid``).

Excerpts of the eight sign-off reports are in ``runs/excerpts/*_R21.txt``.
