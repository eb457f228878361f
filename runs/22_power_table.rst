R22 Power of release 1.2
========================

The power of the ECO revision at 800 MHz, which the low-power implementation
is measured against, was read from the sign-off runs of R21's build (commit
90cb3a3): ``eue_tile_eco``, ``eue_agg`` and ``eue_top_eco``, on the
workload at the typical corner. No flow and no sign-off ran. The power table
reads each run's ``report.json``, ``power/instances.tsv``,
``power/clocks.log``, ``activity/activity.tcl`` and ``layout/final.v``, the
fixed SRAM figures of the limits and the kit's SRAM Liberty:

.. code-block:: text

   make power-table POWER_RUNS=/var/cache/eue-r21/signoff
   power: eue_tile_eco: 28.917 mW, macros 24.741 mW, standard cells 4.176 mW, 3489 of 4720 registers behind a gate
   power: eue_agg: 26.078 mW, macros 25.131 mW, standard cells 0.947 mW, 2165 of 2508 registers behind a gate
   power: eue_top_eco: 162.943 mW, macros 160.882 mW, standard cells 2.060 mW, 2395 of 3245 registers behind a gate

It took 5 s and wrote ``build/power/power_table.rst``, from which the tables
below are taken, and ``build/power/power_table.tsv``. Every SRAM figure is an
estimate on the kit's SRAM model, which charges 1.345 pJ on each clock
transition whether or not the SRAM is enabled and has no enable-dependent
power.

Classes of cells
----------------

Each cell of the final netlist is put in one class:

.. list-table::
   :header-rows: 1

   * - class
     - recognized by
   * - SRAM
     - a ``fakeram*`` cell. Its clock pin takes the Liberty energy per transition
       times the pin's transition rate in the workload, and the rest of its
       internal power, its switching and its leakage (128.9 uW) are listed apart
   * - partition
     - at the top, an instance of ``eue_tile`` or ``eue_agg``, counted with the
       ``power_mw`` of its own run, as the top's power check states
   * - clock gate
     - an ``ICG*`` cell
   * - clock tree buffer
     - any other cell of the sign-off's clock group (an output that carries a
       clock). All of them carry the names of the tree builder (``clkbuf_*``)
       or of ``flow/cts.tcl`` (``sram_clock_buffer_*``,
       ``partition_clock_buffer_*``), and every cell of those names is in the
       group
   * - register
     - the sign-off's sequential group, less SRAMs and partitions
   * - hold buffer
     - named by the hold repair (``hold*``), ``pad_input_ports``
       (``port_hold*``), ``flow/hold.tcl`` (``input_hold*``) or
       ``flow/eco.tcl`` (``eco_hold*``), whatever the cell. Most are
       ``HB*`` cells, but the hold repair also used ``BUF*`` cells
   * - repeater
     - named by the repair (``rebuffer*``, ``load_slew*``, ``max_length*``,
       ``wire*``, ``split*``), by ``flow/place.tcl`` (``port_buffer*``) or by
       the scan stitch (``scan_out_buffer_*``). The setup repair also chose
       ``HB1xp67`` cells (122 in the tile, 52 in the aggregator, 1,055 at the
       top), which count here
   * - combinational
     - every other cell: synthesis cells, the repair's ``remap*`` cells, the
       ECO's ``eco_*`` cells and tie cells

The classes add up to the sign-off command's own split at every level, to
1 uW: clock tree buffers and clock gates to ``clock_power_mw``, registers to
``sequential_power_mw``, the rest to ``combinational_power_mw``. The SRAMs,
their fixed figures and the partitions add up to ``macro_power_mw``.

The netlist is flat, so a unit is the first level of a hierarchical name
(``u_array``, ``g_bank[0]``). Synthesis cells and inserted buffers have no
such name. Each of them is shared out over the units that its outputs reach
through other unnamed cells, a clock tree buffer in proportion to the clock
pins below it and any other cell in proportion to its loads. A cell that
reaches only ports takes its drivers' units. The level's own registers, its
partitions and what is left form the level's glue.

Power by level
--------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``eue_tile_eco``
     - ``eue_agg``
     - ``eue_top_eco``
   * - ``power_mw``
     - 28.917
     - 26.078
     - 162.943
   * - internal / switching / leakage
     - 15.737 / 1.394 / 0.787
     - 9.220 / 0.339 / 0.519
     - 10.011 / 0.652 / 0.531
   * - ``clock_power_mw`` / ``sequential_power_mw`` / ``combinational_power_mw``
     - 1.188 / 2.103 / 0.886
     - 0.428 / 0.398 / 0.121
     - 0.941 / 0.893 / 0.227
   * - ``macro_power_mw``
     - 24.741
     - 25.131
     - 160.882
   * - partitions, each with its own run
     -
     -
     - 141.748
   * - SRAM clock pins, Liberty (SRAMs)
     - 12.912 (6)
     - 8.608 (4)
     - 8.608 (4)
   * - SRAM other pins, switching and leakage, Liberty
     - 0.829
     - 0.523
     - 0.526
   * - SRAM fixed figures of the limits
     - 11.000
     - 16.000
     - 10.000
   * - standard cells, ``power_mw - macro_power_mw``
     - 4.176
     - 0.947
     - 2.060
   * - clock tree buffers (cells)
     - 1.176 (263)
     - 0.424 (158)
     - 0.933 (234)
   * - clock gates (cells)
     - 0.011 (22)
     - 0.004 (13)
     - 0.008 (20)
   * - registers (cells)
     - 2.103 (4,720)
     - 0.398 (2,508)
     - 0.893 (3,245)
   * - of which not behind a gate
     - 1.164 (1,231)
     - 0.327 (343)
     - 0.736 (850)
   * - combinational logic (cells)
     - 0.741 (10,957)
     - 0.066 (6,258)
     - 0.079 (7,984)
   * - hold buffers (cells)
     - 0.024 (2,282)
     - 0.019 (4,041)
     - 0.003 (1,396)
   * - repeaters (cells)
     - 0.121 (1,241)
     - 0.035 (1,491)
     - 0.145 (6,215)

At the top, ``macro_power_mw`` holds the four tiles at 28.917 mW each and
the aggregator at 26.078 mW, 141.748 mW together, and the top's own four
``fakeram_256x64``: 9.134 mW by Liberty and 10.000 mW of fixed figures.
Over the whole block (four tiles, the aggregator and the top's own cells) the
SRAMs take 73.2 mW by Liberty, 68.9 mW of it at their clock pins, beside
70.0 mW of fixed figures, and the standard cells take 19.7 mW: registers
9.7 mW (5.7 mW in registers not behind a gate), clock tree 6.1 mW,
combinational logic 3.1 mW, repeaters 0.66 mW, hold buffers 0.12 mW and
clock gates 0.06 mW.

The tile's tree is 245 ``BUFx12f_ASAP7_75t_L`` at 1.110 mW, 18
``BUFx16f`` at 0.066 mW and nothing else. The aggregator's is 144
``BUFx12f`` at 0.408 mW, and the top's 211 ``BUFx12f`` at 0.873 mW.

Units
-----

The largest units of the three levels, in mW:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - SRAMs, Liberty
     - clock tree
     - registers (not behind a gate)
     - combinational
     - total
     - registers behind a gate
   * - top
     - ``u_gather``
     - 9.134
     - 0.362
     - 0.308 (0.276)
     - 0.032
     - 9.881
     - 600 of 892
   * - tile
     - ``u_array``
     - 4.615
     - 0.387
     - 0.899 (0.161)
     - 0.608
     - 6.604
     - 992 of 1,154
   * - tile
     - ``u_writeback``
     - 4.564
     - 0.322
     - 0.464 (0.453)
     - 0.015
     - 5.374
     - 56 of 544
   * - tile
     - ``u_fetch``
     - 4.563
     - 0.137
     - 0.145 (0.138)
     - 0.005
     - 4.860
     - 384 of 531
   * - aggregator
     - ``g_bank[0]`` to ``[3]``, each
     - 2.283
     - 0.022 to 0.026
     - 0.007 (0.003)
     - 0.011 to 0.015
     - 2.331 to 2.338
     - 192 of 195
   * - aggregator
     - glue
     -
     - 0.242
     - 0.267 (0.267)
     -
     - 0.513
     - 0 of 286
   * - tile
     - ``u_requant``
     -
     - 0.070
     - 0.181 (0.013)
     - 0.103
     - 0.385
     - 1,239 of 1,251
   * - tile
     - ``u_fill``
     -
     - 0.109
     - 0.160 (0.160)
     - 0.004
     - 0.278
     - 0 of 169
   * - top
     - ``u_control``
     -
     - 0.121
     - 0.144 (0.144)
     - 0.002
     - 0.271
     - 0 of 148
   * - tile
     - ``u_fill_fifo``
     -
     - 0.079
     - 0.130 (0.130)
     - 0.002
     - 0.214
     - 0 of 141

The registers not behind a gate that cost most are the tile's message FIFO
(``u_writeback.u_message_fifo.entry``, 268 registers, 0.245 mW), the tile's
fill FIFO (``u_fill_fifo.entry``, 132, 0.121 mW), ``u_array.hidden`` (112,
0.105 mW), the message link's ``out_data`` and ``spare_data``
(``u_writeback.u_message_link``, 150, 0.142 mW),
the aggregator's port registers ``msg_features_pin`` and ``msg_node_pin``
(264, 0.246 mW) and the top's fill response FIFOs
(``g_fill[*].u_fill.u_response.entry``, 256, 0.242 mW). The aggregator's
tree serves its ungated port registers mostly, so 0.242 of its 0.424 mW falls
to the glue.

Clock gating
------------

3,489 of 4,720 register clock pins (73.9%) are behind a clock gate in the
tile, 2,165 of 2,508 (86.3%) in the aggregator and 2,395 of 3,245 (73.8%) at
the top. No SRAM clock pin is behind a gate (0 of 6, 0 of 4 and 0 of 4). Each
gate's ``GCLK`` rate over its ``CLK`` rate equals its enable duty to 0.001:

.. list-table::
   :header-rows: 1

   * - gates
     - ``ENA`` high
     - clock pins behind each
   * - tile ``u_array.g_gate[0..3]``
     - 0.474
     - 232 to 264
   * - tile ``u_requant.u_stage_gate``
     - 0.400
     - 215
   * - tile ``u_writeback.u_state_gate``
     - 0.119
     - 56
   * - tile ``u_requant.g_result[*]``, 8 gates
     - 0.015
     - 128
   * - tile ``u_fetch.g_entry[*]``, 6 gates
     - 0.008
     - 64
   * - tile ``u_params``, 2 gates
     - 0.001
     - 768 and 50
   * - aggregator ``g_input[*]``, ``u_readout``
     - 0.035 to 0.048
     - 277 and 289
   * - aggregator ``g_bank[*]``, 8 gates
     - 0.012 to 0.013
     - 64 and 128
   * - top ``u_apb.u_hold_gate``, ``u_drain``, ``g_fill[*]``
     - 0.125, 0.119, 0.099
     - 43, 182, 90
   * - top ``u_readout``, ``u_gather.g_response[*]``
     - 0.060, 0.046 to 0.049
     - 572, 134
   * - top ``u_load``, 6 gates, ``u_bridge``, 2 gates, ``u_gather.u_write_gate``
     - 0.010 to 0.030
     - 33 to 95

SRAMs
-----

Every SRAM clock pin toggles at 1.6 G transitions a second, the full clock,
and takes 2.152 mW, against its access duty (``ce_in`` high):

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - cell
     - ``ce_in`` high
     - fixed figure
   * - tile
     - ``u_array.u_weight0``, ``u_weight1``
     - ``fakeram7_128x64``
     - 0.475, 0.475
     - 1.5 mW
   * - tile
     - ``u_fetch.g_list[0]``, ``[1]``
     - ``fakeram7_256x32``
     - 0.020, 0.010
     - 1.5 mW
   * - tile
     - ``u_writeback.g_state[0]``, ``[1]``
     - ``fakeram_256x64``
     - 0.039, 0.020
     - 2.5 mW
   * - aggregator
     - ``g_bank[0..3]``
     - ``fakeram_256x128``
     - 0.038 to 0.040
     - 4.0 mW
   * - top
     - ``u_gather.g_bank[0..3]``
     - ``fakeram_256x64``
     - 0.031 to 0.033
     - 2.5 mW

A clock that runs only in the cycles with ``ce_in`` high would take, on this
model, 10.68 mW less in each tile, 8.27 mW less in the aggregator and 8.33 mW
less at the top's own SRAMs, 59.3 mW over the block, before the cost of the
gates and of their enables.

Goals of the low-power implementation
-------------------------------------

From these runs, the bounds on ``power_mw`` (85% of the ECO revision's) and
on the standard-cell power ``power_mw - macro_power_mw`` (90% of the ECO
revision's) are:

.. list-table::
   :header-rows: 1

   * - level
     - ``power_mw``
     - at most
     - standard cells
     - at most
   * - tile
     - 28.917
     - 24.580 (-4.338)
     - 4.1763
     - 3.7587 (-0.4176)
   * - aggregator
     - 26.078
     - 22.166 (-3.912)
     - 0.9471
     - 0.8524 (-0.0947)
   * - top with its partitions
     - 162.943
     - 138.501 (-24.441)
     - 2.0605
     - 1.8544 (-0.2060)

Order of the work
-----------------

The SRAM clocks come first. The aggregator must find 3.9 mW and has only
0.95 mW of standard cells, and the tile must find 4.3 mW against 4.2 mW of
standard cells, so neither power goal can be met without gating the SRAM
clocks from their accesses, which reaches both goals on the model with room
to spare. The standard-cell goals then rest on the registers not behind a gate
(1.16 mW in the tile, 0.33 mW in the aggregator, 0.74 mW at the top), above
all the FIFOs and port registers named above, and on the clock tree
(1.18, 0.42 and 0.93 mW), whose cells are almost all ``BUFx12f``. Gating
those registers also takes the tree buffers below the new gates to the gate's
duty. Combinational logic matters only in the tile (0.74 mW, 0.61 mW of it in
the MAC array). Hold buffers (0.024, 0.019 and 0.003 mW) and repeaters
(0.121, 0.035 and 0.145 mW) come last, since at no level would removing all of
them save as much as the standard-cell goal asks.

What is not checked
-------------------

The SRAM figures, and any gain from gating their clocks, are estimates on the
kit's SRAM model. The activity comes from a simulation without cell delays,
so glitch power is left out, as the sign-off command notes. The sharing of
unnamed cells over units is a rule of this table, not a figure of the sign-off
command, so a unit's clock tree and combinational power can move by the
shares of cells that serve several units. The gain of an SRAM clock gate
above leaves out the gate, its enable logic and any change of the tree.
