Wavellite-EUE integration notes
===============================

Wavellite-EUE (``eue_top``) is a hard block of 313.362 x 254.07 um in ASAP7. It
routes signals on M1 to M7 and takes power on M8 and M9 from the chip's bump
array. You connect it to the node-update engine on its west edge, to the graph
loader on its south edge and to the APB bus on its north edge. Every port and
register is described in the *Wavellite-EUE interface* document, and the
pipeline and floorplan in the *Wavellite-EUE specification*.

Ports and budgets
-----------------

Every port is registered next to its pin, except that a ``ready`` input
drives only the load enables of the output stage behind it. The budgets below
are the external delays that the block's constraints assume in functional
mode, with a ``BUFx4_ASAP7_75t_R`` driving every input.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input and output delay
     - output load
   * - west
     - ``nl_*`` (node-state load), ``rs_*`` (receiver-sum readout)
     - ``clk``
     - 0.5 ns
     - 8 fF
   * - west
     - ``clk``, ``rst_n``
     -
     -
     -
   * - south
     - ``el_*`` (edge load), ``ed_*`` (edge-state drain)
     - ``clk``
     - 0.6 ns
     - 15 fF
   * - north
     - ``pclk``, ``presetn``, ``apb_*``
     - ``pclk``
     - 4 ns
     - 8 fF
   * - north
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk`` and ``pclk`` in shift mode
     - 4 ns
     - 8 fF

In shift mode every port has 4 ns. Every stream is a valid/ready link with the
ready rule of the interface. Your side may drop ``ready`` in any cycle, and no
beat is lost or repeated.

Clocks and resets
-----------------

``clk`` runs at 800 MHz (1.25 ns) and ``pclk`` at 100 MHz, asynchronous to
each other. In shift mode both run at 100 MHz. The block holds its own
synchronizers for the APB crossing, so you need no relation between the two
clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - minimum length
   * - ``rst_n``
     - low, asynchronous at the pin
     - 32 ``clk`` cycles
   * - ``presetn``
     - low, asynchronous at the pin
     - 4 ``pclk`` cycles

Each reset may be applied alone. A core reset stops any operation in the core
domain while the APB registers ``ID`` and ``BRIDGE`` keep answering. An APB
reset leaves a running pass to finish. No memory is cleared by a reset, so the
weights and edges survive it. ``clk`` must run during ``rst_n``, and ``pclk``
during ``presetn``.

Programming sequence
--------------------

#. Write the 512 words of the weight window (0x800 to 0xFFC) in ascending
   order, since each even word must come before its odd word.
#. Write ``EDGE_COUNT`` and stream the edges on ``el_*``.
#. For each iteration: load the node states on ``nl_*``, write CLEAR, write
   START with the iteration and wait for the done bit in ``STATUS``, then
   write ``NODE_COUNT`` and READOUT and take the sums on ``rs_*``.
#. Write DRAIN when you want the new edge states on ``ed_*``.

A command written while another runs ends with ``apb_pslverr`` and is not
carried out, so poll ``STATUS`` between commands. A pass of 2,048 edges takes
about 16,400 ``clk`` cycles.

Power
-----

``VDD`` and ``VSS`` are taken on M9, over 25 pin shapes each, from the chip's
bumps. The grid runs from M1 rails through M5 and M6 straps in the partitions
to M7, M8 and M9 at the top. The static IR-drop limit of 3% is shared out
between the levels, because their drops add: 0.6% for each partition and 2.4%
for the top's own grid. The sign-off figures are 0.39% (tile), 0.28%
(aggregator) and 1.93% (top), 2.32% in the worst stack, with 1.5 mW for each
256x32 or 128x64 macro, 2.5 mW for each 256x64 and 4 mW for each 256x128.

Views
-----

``make handoff`` writes the views of both revisions into
``build/handoff/base`` and ``build/handoff/eco``, a folder for each level.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - the routed DEF streamed with the cells' and the partitions' GDS; the
       SRAMs stay as black boxes of their abstract
   * - LEF
     - ``LEVEL.lef``
     - the router's abstract of the routed level
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - a timing model of the routed level with its own clock tree and
       parasitics, written in a session of its own for each corner, from the
       functional constraints without their driving cells
   * - Verilog netlist
     - ``LEVEL.v``
     - the router's final netlist, with scan chains, clock tree and fill
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off command's extraction of the routed level at each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints for each mode

The SRAM macros have only a typical Liberty view. Every constraint file
derates their delays by 10% each way, and timing figures of paths that start
or end at an SRAM pin are therefore estimates. The SRAMs' power is the
figure given above, not a characterized one.

Scan
----

The block carries 24 scan chains straight to its ports. Chains 0 to 22 shift
on ``clk`` and chain 23 on ``pclk``, and ``scan_en`` is shared. Hold
``scan_en`` low in functional mode. The chain numbering is given in the *Scan*
section of the interface. The chains of ``u_agg`` and chain 20 invert the data
that they shift.

.. list-table::
   :header-rows: 1

   * - chains
     - flops, base revision
     - flops, ECO revision
   * - 0 to 15, ``u_tile<t>`` chain ``k`` is chain ``4t + k``
     - 1,178 each
     - 1,178, and 1,186 in chains 3, 7, 11 and 15
   * - 16 to 19, ``u_agg``
     - 627 each
     - 627 each
   * - 20 to 22, the top's core domain
     - 1,037, 1,038, 1,038
     - the same
   * - 23, the top's APB domain
     - 132
     - 132

ECO revision
------------

The block comes in two revisions with the same outline, pins, clock tree and
top level. The ECO revision adds a pruning threshold in slot 1 of the tile
configuration window (0x104) and reports revision 2 in ``CAPS`` (0x100), where
the base revision reports 1. Read ``CAPS`` to tell the revisions apart.

With a threshold of 0, the reset value, the ECO revision sends every message
and gives the same states and sums as the base revision, but ``CAPS`` reads
revision 2. With a threshold above 0, an edge whose
new feature 0 is below it sends no message, so the receiver sums leave it out,
but its new state is still written and drained. A threshold of 128 or more
sends no message at all, and every pass still ends with the done bit.

Write the threshold while no pass or drain runs, since such a write then ends
with ``apb_pslverr`` and changes nothing. The core reset clears it, so write
it again after a core reset.

Between the revisions only the tile's layout differs. The ECO adds 67 cells
to each tile and moves none: the eight threshold flops, which join a leaf of
the configuration registers' clock gate and the end of the tile's scan chain
3, and the compare and read-back logic. Pins, outline, clock tree, the
aggregator and the top's own layout are the same, so the LEF of every level
is unchanged. The GDS, netlist, SPEF and Liberty of the tile change, and the
top's GDS and Liberty follow from them.
