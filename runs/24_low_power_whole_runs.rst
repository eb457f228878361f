R24 Low-power implementation: whole runs of every level
=======================================================

With the settings that R23 kept (SRAM clock gates, synthesis gates of 32 bits
or more, 6x leaves in the tile and at the top, 4x leaves in clusters of 30
and 12 ps of hold margin in the aggregator, a 2 um macro halo at the top),
``make grade-lp`` laid out every level in ``build/lp`` (commit 46bfa86 and
the settings committed with it). Each level then ran whole with ``--record``:
``eue_tile_lp`` and ``eue_agg_lp`` side by side with 6 jobs each, then
``eue_top_lp`` with 8.

.. code-block:: text

   SIGNOFF OPEN eue_tile_lp (not signed off): 28 passed; open: goals
   SIGNOFF OPEN eue_agg_lp (not signed off): 28 passed; open: goals
   SIGNOFF OPEN eue_top_lp (not signed off): 28 passed; open: levels, goals

The one open goal at every level is ``setup_slack_ns`` (0 at an SRAM gate
latch's D pin, R23), listed in ``signoff/pending``; the top's levels check
is open because its partitions are. Every other goal is met: power, standard-
cell power, hold and utilization. A first whole run of each partition,
without ``--record``, had failed only the record check, since
``runs/signoff.csv`` had no rows for the new configurations.

Against the ECO revision
------------------------

The ECO revision's figures are R21's (``eue_tile_eco``, ``eue_agg``,
``eue_top_eco``). Power is in mW at the typical corner on the workload; SRAM
power is an estimate on the kit's model. At the top the SRAM row is the
top's own four macros, and the partitions come with their own runs'
power.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, ECO
     - tile, low power
     - aggregator, ECO
     - aggregator, low power
     - top, ECO
     - top, low power
   * - ``power_mw`` (goal)
     - 28.917
     - 17.083 (24.579)
     - 26.078
     - 17.750 (22.166)
     - 162.943
     - 98.232 (138.501)
   * - SRAMs, Liberty and fixed figures
     - 24.741
     - 14.062
     - 25.131
     - 16.920
     - 19.134
     - 10.803
   * - partitions
     -
     -
     -
     -
     - 141.748
     - 86.083
   * - standard cells (goal)
     - 4.176
     - 3.021 (3.758)
     - 0.947
     - 0.830 (0.852)
     - 2.060
     - 1.346 (1.854)
   * - clock / sequential / combinational
     - 1.188 / 2.103 / 0.886
     - 0.691 / 1.451 / 0.879
     - 0.428 / 0.398 / 0.121
     - 0.337 / 0.361 / 0.132
     - 0.941 / 0.893 / 0.227
     - 0.602 / 0.556 / 0.188
   * - leakage
     - 0.787
     - 0.784
     - 0.519
     - 0.520
     - 0.531
     - 0.530
   * - setup at SS (``setup_slack_ns``)
     - +29.8 ps
     - 0 ps
     - +41.6 ps
     - 0 ps
     - +136.6 ps
     - 0 ps
   * - SRAM gate clock-gating setup at SS
     -
     - +49.2 ps
     -
     - +44.0 ps
     -
     - +370.2 ps
   * - hold at FF
     - +7.3 ps
     - +7.4 ps
     - +9.7 ps
     - +10.1 ps
     - +10.1 ps
     - +8.4 ps
   * - placed cells
     - 19,485
     - 19,122
     - 14,469
     - 14,735
     - 19,094
     - 17,378
   * - cell area
     - 3,193.6 um2
     - 3,122.3 um2
     - 2,021.7 um2
     - 1,965.2 um2
     - 2,585.8 um2
     - 2,390.7 um2
   * - utilization (54 to 58%)
     - 56.4%
     - 55.7%
     - 56.1%
     - 55.7%
     - no target
     - no target
   * - IR drop
     - 0.39%
     - 0.27%
     - 0.28%
     - 0.18%
     - 1.96%
     - 1.16%
   * - SLVT share (own check)
     - 4.1%
     - 3.4%
     - 0.1%
     - 0.5%
     - 4.9%
     - 4.4%

Power falls by 40.9% in the tile, 31.9% in the aggregator and 39.7% at the
top with its partitions, and standard-cell power by 27.7%, 12.4% and 34.7%.
The SRAM gates give most of it: the Liberty power at the SRAM clock pins
falls from 12.91 to 2.24 mW in the tile, from 8.61 to 0.40 mW in the
aggregator and to 0.28 mW for the top's own banks, where the weight macros,
enabled in 47.5% of the cycles, keep most of the tile's share. The
combinational power of the aggregator rises by 0.011 mW, the OR gates and
latches of its four SRAM gates and their enables.

The power table of these runs (``make power-table POWER_CONFIGS="eue_tile_lp
eue_agg_lp eue_top_lp"``) counts 88.8% of the tile's register clock pins
behind a gate (73.9% in the ECO revision), 86.2% in the aggregator and 82.9%
at the top, and every SRAM clock pin. The registers outside a gate take
0.504 mW in the tile, against 1.164 mW. The table counts each SRAM gate's
OR gate as a clock gate and its latch as a register.

Function, equivalence and mutants
---------------------------------

The bench passed every run at each level, with 7.999 cycles an edge (8.000
with pruning). ``make equivalence-lp`` proved the placed low-power tile equal
to the patched RTL in two steps (exit 0, 10 s and 3 s), with the synthesis
gates taken from the hints of the stages folder.

The top's mutants, by the top-level testbench alone, were 24 of 30, under
the bar of 26: the draw on the patched RTL holds two mutants of the SRAM
gate that no output shows, its enable stuck at 1 (power only) and the
macro's ``ce_in`` stuck at 1 (the macro sees no clock edge when ``ce`` is
low). The gate watches of ``lp/tb`` (``lp/README.rst``), bound to the clock
gate cells and the SRAM models of the testbench, run as an extra bench of
``eue_top_lp`` and ``eue_tile_lp``, which the sign-off command counts outside
the release bars: the top then catches 27 of 30 and 17 of 20 in its whole
run. The tile's whole run, which took an earlier form of the watches that
bound to the wrappers and checked nothing once the mutants check flattens the
design, caught 26 and 19; a run of its function checks with the final watches
caught 28 of 30 and 20 of 20. The aggregator catches 28 of 30 and 18 of 20 with its unit
testbench. ``make lp-watch-bad`` shows each watch failing on a copy with one
gate broken.

Not done here: the release run of these configurations beside the others,
which is R25.
