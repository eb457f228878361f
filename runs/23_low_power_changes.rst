R23 Low-power implementation: the changes, each judged by sign-off power
========================================================================

The power table of release 1.2 (R22) set the order of the work: the SRAM
clocks, the registers outside a clock gate, then the clock tree. Each change
below was laid out at every level it touches and judged by the sign-off
command's power check on the routed layout (``--only power,slack`` or
``power,slack,clocks``, each in its own output folder), with activity from the
workload's simulation of the final netlist. Candidates that differ in a
setting were built beside ``build/lp`` in scratch folders (``build/lpcg``,
``build/lpx1`` to ``build/lpx8``) from settings files that were not kept. The
RTL of every candidate is the patched copy of ``make lp-src``.

Power of a partial run leaves out the partitions at the top, since the
command counts a partition only with a whole run of its own, so the top's
rows give its own power. Every figure is in mW; SRAM figures are estimates on
the kit's SRAM model.

SRAM clock gates and 6x tree leaves
-----------------------------------

The first candidate took the SRAM clock gates of ``lp/rtl.patch`` and
``BUFx6f`` leaf buffers in place of ``BUFx12f``. The leaf buffer was chosen
on the 800 MHz tile's placed layout, re-running only the tree stage and
reading the clock group of ``report_power`` at the typical corner with
default activity:

.. list-table::
   :header-rows: 1

   * - leaf buffers
     - clock group internal / total
     - setup after the tree (slow)
   * - ``BUFx12f`` (release 1.2)
     - 1.14 / 2.67
     - +66.5 ps
   * - ``BUFx6f``
     - 0.76 / 2.22
     - +63.3 ps
   * - ``BUFx4f``
     - 0.73 / 2.24
     - +46.0 ps
   * - ``BUFx6f``, clusters of 30 within 60 um
     - 0.69 / 2.12
     - +38.3 ps

The net switching of the clock (the registers' clock pins and the wire)
stays near 1.45 either way, and only the buffers' own power falls.
``repair_timing -recover_power 100`` after the tree's repair changed no cell
of that layout, so it was not kept.

.. list-table::
   :header-rows: 1

   * - level
     - ``power_mw``
     - standard cells
     - clock / sequential / combinational
     - goal on standard cells
   * - tile, ECO revision (R21)
     - 28.917
     - 4.176
     - 1.188 / 2.103 / 0.886
     - 3.758
   * - tile, SRAM gates and 6x leaves
     - 17.933
     - 3.865
     - 0.882 / 2.097 / 0.886
     - missed
   * - aggregator, ECO revision (R21)
     - 26.078
     - 0.947
     - 0.428 / 0.398 / 0.121
     - 0.852
   * - aggregator, SRAM gates and 6x leaves
     - 17.805
     - 0.885
     - 0.327 / 0.410 / 0.148
     - missed
   * - top's own, ECO revision (R21)
     - 21.195
     - 2.060
     - 0.941 / 0.893 / 0.227
     - 1.854
   * - top's own, SRAM gates and 6x leaves
     - 12.613
     - 1.811
     - 0.696 / 0.891 / 0.224
     - met

The SRAM gates met every ``power_mw`` goal by far: the tile's Liberty SRAM
power fell from 13.74 to 3.07 mW. The tree saved 0.3 mW of clock power in the
tile and 0.1 in the aggregator, but the registers were unchanged, and the
gates' latches and OR gates added 0.01 to 0.03 mW. The tile and the
aggregator missed their standard-cell goals.

Registers outside a clock gate
------------------------------

The table of R22 gave 1.16 mW in the tile's 1,231 registers outside a gate,
most of them FIFO entries and link registers loaded under an enable. Synthesis
was set to gate the clocks of registers that share an enable (first 8 bits or
more to a gate, then 32), and the scan step was made to tie those gates' test
enables to ``scan_en``. The tile took 126 gates at 8 bits, the aggregator 185.

.. list-table::
   :header-rows: 1

   * - candidate
     - tile: standard cells, hold at FF
     - aggregator: standard cells, hold at FF
     - top's own: standard cells
   * - SRAM gates and 6x leaves
     - 3.865, +8.5 ps
     - 0.885, +4.9 ps
     - 1.811
   * - and gates of 8 bits or more
     - 2.988, +8.9 ps
     - 0.883, +9.3 ps
     - 1.368
   * - and gates of 32 bits or more
     - 3.021, +7.4 ps
     - 0.828, +4.6 ps
     -

Gating took 0.76 mW off the tile's registers and 0.4 mW off the top's, but
in the aggregator the tree grew by what the registers saved: its many small
gates each got a branch of their own. With 32 bits or more only the large
groups are gated, and the aggregator then met its goal with 3% to spare. The
tile gave up 0.03 mW of its margin, so one threshold serves every level.

The aggregator's tree and hold
------------------------------

The aggregator's hold at the fast corner came out at +4.6 ps with the
32-bit threshold, under the project's bar of +5 ps. A hold margin of 12 ps in
the flow alone gave +5.1 ps. Leaves of ``BUFx4f`` in clusters of up to 30
registers within 60 um, with the same margin, gave +10.1 ps:

.. list-table::
   :header-rows: 1

   * - aggregator candidate
     - standard cells
     - clock / sequential / combinational
     - hold at FF
   * - 8 bits, 6x leaves in clusters of 30 within 60 um
     - 0.855
     - 0.382 / 0.339 / 0.134
     - +9.2 ps
   * - no synthesis gates, 4x leaves in clusters of 30
     - 0.850
     - 0.297 / 0.406 / 0.146
     - +7.5 ps
   * - 32 bits, 6x leaves, hold margin 12 ps
     - 0.827
     - 0.323 / 0.363 / 0.142
     - +5.1 ps
   * - 32 bits, 4x leaves in clusters of 30, hold margin 12 ps (kept)
     - 0.830
     - 0.337 / 0.361 / 0.132
     - +10.1 ps

The top's routing
-----------------

With these settings the top's global routing left one M2 track of overflow
beside a macro, at the south-west corner of node bank 2 (83.8 to 84.4 um,
106.0 to 106.6 um), where the gather crossbar's logic sits below the macro:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:10 usage:11 congestion:1
   bbox = (83.7900, 106.0200) - (84.3600, 106.5900) on Layer -
   M2   563687   58727   10.42%   1 / 0 / 1

Holding back 20%, 15% and 10% of M2 left the gcell's capacity at 10 tracks,
so the layer adjustment was not the limit. A macro halo of 2 um in place of 1
and a placement density of 0.55 in place of 0.60 each routed clean; the halo
kept +6.7 ps of hold after global routing against +5.2 ps, and was kept.

Setup at the gate latches
-------------------------

Every level's ``setup_slack_ns`` reads 0 in these runs, at the D pin of an
SRAM gate's latch:

.. code-block:: text

   setup/func/SS 0 ns (at least 0), u_fill_fifo.entry[1][42]$_DFFE_PP_/QN
     to u_array.u_weight0.u_clock_gate.u_idle_latch/D
   gating_setup/func/SS 0.063993 ns (at least 0),
     u_writeback.g_state[1].u_state.u_clock_gate.u_idle_latch/Q
     to u_writeback.g_state[1].u_state.u_clock_gate.u_clock_or/B

The enable is launched at the edge that opens the latch, so the latch always
borrows, and the timer gives a borrowing latch zero slack at its D pin. The
margin shows at the OR gate's clock-gating check, +64 ps in the tile and
+99.5 ps in the aggregator at the slow corner, half a period after the
launch. The flow's setup repair also reads those latch ends at zero and
works on them without gain. The goal of +10 ps on ``setup_slack_ns`` is
therefore listed in ``signoff/pending`` at each level, and the flat timing
check counts a borrowing latch at the end of its borrowed path.

Not checked here: the partitions' power inside the top's total, which only
whole runs give (R24).
