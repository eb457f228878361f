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
weights and edges survive it. Both clocks must run while either reset is
asserted. An access waiting for the core domain ends only once the APB domain
has seen the core reset, and the core side ends an access cut off by an APB
reset only once it has seen the request fall. Outside the resets either clock
may stop. The other domain goes on, and an access to the core domain waits
until ``clk`` runs.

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
``build/handoff/base`` and ``build/handoff/eco``, and those of the ECO
revision's 900 MHz grade and its low-power implementation into
``build/handoff/g900`` and ``build/handoff/lp``, a folder for each level.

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
     - plain constraints for each mode, written from the level's constraints
       on the final layout (see Hand-off constraints)

The SRAM macros have only a typical Liberty view. Every constraint file
derates their delays by 10% each way, and timing figures of paths that start
or end at an SRAM pin are therefore estimates. The SRAMs' power is the
figure given above, not a characterized one.

Hand-off constraints
--------------------

Each hand-off SDC holds plain SDC commands only, with no ``source``,
procedure or variable, so you can read it in your own timer beside the
netlist, the SPEF and the kit's Liberty. Times are in ps and capacitances in
fF, the units of the kit's Liberty. The files set no units, so read them in a
session whose first Liberty uses those units.

.. list-table::
   :header-rows: 1

   * - content
     - commands
   * - clocks with their setup and hold uncertainty, the tree propagated
     - ``create_clock``, ``set_clock_uncertainty``, ``set_propagated_clock``
   * - port budgets, each referred to one register clock pin of the level
     - ``set_input_delay``, ``set_output_delay``, with ``-reference_pin``
   * - drivers and loads
     - ``set_driving_cell`` (``BUFx4_ASAP7_75t_R`` at every input),
       ``set_load``
   * - derates, 5% early and late on cells and nets and 10% on the SRAMs
     - ``set_timing_derate``
   * - the mode, ``scan_en`` at 0 in ``func`` and at 1 in ``shift``
     - ``set_case_analysis``
   * - exceptions, at the top only: the bounds between ``clk`` and ``pclk``
       and from ``rst_n`` and ``presetn``, and in ``func`` no setup check
       from ``scan_in`` or to ``scan_out``
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path``

The comments and written reasons of the block's constraint files are not
kept, nor their order by clock and interface. You find the reason for each
budget and exception in ``constraints/LEVEL_MODE.sdc``. The first lines of
each hand-off SDC name the files that it was written from.

The block's own constraints count every port budget from the mean clock
arrival at the level's registers, which the timer measures on the routed
layout. ``make handoff`` replaces that measurement by its result. The script
``flow/handoff_sdc.tcl`` reads the level's final netlist, the sign-off
parasitics, the partitions' hand-off Liberty of the same revision at the top,
and the level's constraint files, in three sessions with one corner each.
The first two measure every register's early and late clock arrival at SS
and at FF, and the register nearest the mean at that corner, leaving the
SRAMs and partitions out as the sign-off run does. The sign-off run refers a
port budget to that register at each corner, but a hand-off SDC holds one
pin for both corners, and no register has all four arrivals of the two
corners' own choices. An input path is timed from the reference's late
arrival for setup and its early arrival for hold, an output path the other
way round, and the input paths are the ones that bind the partitions. The
script therefore takes the register whose late arrival at SS and early
arrival at FF lie nearest those of the two corners' own choices, and among
equals the one nearest in the other two. The third session, at SS, writes
what the timer holds with ``write_sdc`` and refers every port delay of the
clock to that pin. The log of each file names the pin and its distance from
the corners' own choices, for inputs and for outputs
(``build/logs/handoff/REVISION_LEVEL_MODE.log``).

``make handoff`` ends with ``make check-handoff-sdc``, which opens a fresh
OpenSTA session for each level, mode and corner (SS and FF) of both
revisions and the grade. A session reads the hand-off netlist, the hand-off
SPEF of the corner, the kit's cell and SRAM Liberty of the corner (the
sequential cells from the copy described below), at the top the partitions'
hand-off Liberty of the corner, and the hand-off SDC, and nothing else of the
project. It fails on a command that is not plain SDC, a message
while the SDC is read, a connected cell without a timing view, and any
``check_setup`` warning. The only warnings let through are those that the
sign-off run also accepts: ``rst_n`` and ``presetn`` have no input delay,
since ``set_max_delay`` alone bounds them, and the first stages of their
synchronizers are unconstrained endpoints. The session then compares the
worst setup slack at SS and the worst hold slack at FF with the sign-off
run's figure for the same mode and corner, and fails on a difference of more
than 1 ps. The figures of the release's hand-off are in its run record.

An output path's own slack may differ from the sign-off run's by the
distance for outputs that the log gives. At the 900 MHz aggregator that is
4.6 ps (run R21), while its worst setup and hold match within 0.2 ps.

Note that the kit's clock gates (``ICGx*``) give their rising ``CLK`` to
``GCLK`` arc no condition, beside a falling arc under the condition
``(ENA) + (!ENA * SE)``. In shift mode ``SE`` is 1, so that condition is
always true, and OpenSTA then disables the unconditional arc as a default
one. No rising clock passes a gate, and every register behind one is
unclocked. With the kit's Liberty as it is, the check found 5,695
unconstrained endpoints in the base tile's shift mode, 2,824 in the
aggregator's and 3,349 at the top, on run R19's layouts. Both the SDC writer
and the check therefore read the kit's sequential cells from a copy without
that condition (``scripts/clock_gate_liberty.awk``, written to
``build/liberty/clock_gates``), as the sign-off run does. If you time the
shift mode in OpenSTA, read the sequential cells the same way.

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

900 MHz grade
-------------

The ECO revision also comes laid out for 900 MHz (1.111 ns). Its ports,
register map, cycle behaviour, outline, pins and partition places are those
of the ECO revision at 800 MHz, so the chip's floorplan takes either. The top
port budgets are the same in ns. Every level's netlist, layout, GDS, SPEF,
Liberty and SDC differ, and its hand-off SDC sets the clock at 1,111 ps. For
the IR analysis each SRAM takes 900/800 of its 800 MHz power: 1.6875 mW for
each 256x32 or 128x64 macro, 2.8125 mW for each 256x64 and 4.5 mW for each
256x128.

Low-power implementation
------------------------

The ECO revision also comes as a low-power implementation at 800 MHz. Its
ports, register map, cycle behaviour, outlines, pins and partition places
are those of the ECO revision, so the chip's floorplan and constraints take
either. Each SRAM's clock comes through a gate of its own that rests high,
and synthesis gates more registers, so every level's netlist, layout, GDS,
SPEF, Liberty and SDC differ. Each SRAM enable now has half a period to reach
its gate's latch inside the level; no partition port feeds one, so the port
budgets are unchanged. The latches are the block's only ones. A timer reads
their D pins as zero setup slack, since they borrow, and the margin of each
gate is in its clock-gating check. The SRAM power of this implementation
rests on the kit's SRAM model, which has no enable-dependent power, so the
power saved at the SRAMs is an estimate.


Spare cells and revision 3
--------------------------

The spare-cell revision is the ECO revision at 800 MHz with spare cells laid
in at every level. Its ports, register map, cycle behaviour, outlines, pins
and partition places are the ECO revision's, and ``CAPS`` still reads
revision 2, so the chip's floorplan and constraints take either. Every
level's netlist, layout, GDS, SPEF, Liberty and SDC differ. The spare flops
are scan flops in the level's chains, so each partition's chains are longer
by its spare flops (48 in a tile, 28 in the aggregator, 58 at the top), and
the spare gates draw only leakage.

Revision 3 is a change in the metal and via layers of the spare-cell tile
alone. It adds ``FEATURE`` in slot 2 of the tile configuration window
(0x108), whose bits ``[2:0]`` choose the feature that the threshold prunes
on, and reports revision 3 in ``CAPS``. Software for revision 2 runs
unchanged, since ``FEATURE`` resets to 0 and a write of ``THRESHOLD`` never
changes it. Write ``FEATURE`` while no pass or drain runs, and again after a
core reset, as for the threshold. The tile's LEF is unchanged; its GDS
differs in V1 and M2 to M6 only, and its netlist, SPEF and Liberty follow.
The top's own layout is the spare-cell top's, so only the top's GDS and
Liberty change with the tile. The select's three flops are spare flops,
already on the chains, so the chain lengths do not change.
