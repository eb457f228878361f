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

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - ``eue_top``
     - ``eue_tile``, ``eue_agg``
   * - GDS
     - yes, partitions merged
     - yes
   * - LEF
     - yes
     - yes
   * - Liberty, slow and fast corners
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, functional and shift modes
     - yes
     - yes

The Makefile builds these views from a clean checkout. Timing figures that
rest on the typical-only SRAM models are estimates.

Scan
----

The block carries 24 scan chains straight to its ports. Chains 0 to 22 shift
on ``clk`` and chain 23 on ``pclk``, and ``scan_en`` is shared. Hold
``scan_en`` low in functional mode. The chain numbering is given in the *Scan*
section of the interface.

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
