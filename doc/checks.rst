Project checks
==============

The sign-off command judges most targets of Wavellite-EUE. The checks below
cover the rest: they simulate the design where a simulation is the proof,
read the layout and the reports of the layout stages, and time the three
levels together. ``make signoff`` runs them all through ``make own-checks``,
which runs every check and fails at the end if any of them failed. A check
that cannot read its inputs fails, and each one prints a ``PASS`` or
``FAIL`` line for every item that it judges.

You can run one check by its target, for example ``make check-slvt``. The
work files go to ``build/checks/``.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - bound
   * - ``check-fourstate``
     - the top RTL, then every level's final netlist (or, until all three
       exist, the synthesized ones) with the ASAP7 cell models
     - no control output unknown at any clock edge after reset, and
       ``STATUS`` reports the pass done
   * - ``check-scan-shift-LEVEL``
     - the level's stitched netlist (``6_final.v``, ``6_place.v``, or a
       netlist written from ``6_place.def``), with the partitions' netlists
       at the top
     - every chain runs from ``scan_in[k]`` to ``scan_out[k]``, holds at
       least one flop and one clock, and shifts a random pattern without a
       mismatch
   * - ``check-slvt``
     - each level's ``6_final.v``, else ``1_synth.v``
     - at most 32% of the level's own standard cells are SLVT
   * - ``check-outline``
     - the top's ``6_final.def``, else ``6_place.def``, and the partitions'
       abstracts
     - die aspect ratio 1.1 to 1.3, every channel between partitions more
       than 0 and at most 10 um
   * - ``check-route-LEVEL``
     - ``reports/congestion.rpt``, ``reports/route_drc.rpt`` and
       ``logs/route.log`` of the level, and its layout
     - no overflow box in a macro channel, no router violation or
       pin-access message at an SRAM
   * - ``check-flat-timing``
     - every level's final netlist and parasitics from sign-off, and the
       top's functional and shift constraints
     - no negative setup or hold slack at the slow and fast corners
   * - ``check-clock-skew``
     - the boundary tables of flat timing, else each level's clock arrival
       report
     - registers on either side of a partition boundary within 40 ps at
       every corner
   * - ``check-ir-split``
     - each level's ``build/signoff/LEVEL/report.json``
     - each partition at most 0.6%, the top at most 2.4%, and the top with
       the worst partition at most 3%

Four-state simulation
---------------------

The bench ``tests/fourstate/eue_fourstate_tb.sv`` drives every input to a
known value, holds ``rst_n`` for 40 core cycles and ``presetn`` for 6 APB
cycles, and starts with every register unknown. It then waits for
``BRIDGE`` bit 0, writes the weight window, the counts, the node states and
the edges of ``tests/cases/small3``, and starts the pass. From the release
of the resets on, it checks ``nl_ready``, ``el_ready``, ``rs_valid``,
``ed_valid``, ``apb_pready`` and ``apb_pslverr`` at every edge of ``clk`` and
``pclk``. Data outputs and ``scan_out`` are not checked. The netlist run uses
the cell models without their timing blocks.

Scan shift simulation
---------------------

The script traces each chain from ``scan_in[k]`` through buffers, inverters
and the ``SI`` and ``QN`` pins of the scan flops, and counts the inversions
along the way. Every ``SDFH`` flop inverts, so the expected output is the
input delayed by the chain length and inverted when the count is odd. It
also traces each flop's clock back through buffers and clock gates to a
port. The shift itself runs in Icarus Verilog with ``scan_en`` high and both
clocks at 10 ns, and compares each ``scan_out`` bit after the chain's length.

Macro channels
--------------

A macro channel is the space between two facing macros, or between a macro
and the core edge, that is at most 15 um wide and holds no other macro. At
the top the partitions count as macros. Overflow outside those regions is
counted but not judged here.

Report formats
--------------

The routing stages write these files in ``build/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - content
   * - ``reports/congestion.rpt``
     - global routing, with ``-congestion_report_file``
     - one ``violation type:`` entry with a ``bbox`` line for each
       overflowing box, empty when none overflows
   * - ``reports/route_drc.rpt``
     - detailed routing, with ``-output_drc``
     - one ``violation type:`` entry with ``srcs`` and ``bbox`` lines for each
       violation, empty when there is none
   * - ``logs/route.log``
     - detailed routing
     - the router's messages, read for pin-access messages that name an
       SRAM
   * - ``reports/clock_arrival_CORNER.tsv``
     - the clock tree stage, at the slow and fast corners
     - columns ``pin``, ``arrival_ps`` and ``peer``, described below

In the clock arrival report, each row gives a register clock pin on a port
path and its propagated arrival from the level's ``clk`` port, in ps. A
partition gives ``-`` as the peer. The top gives the partition instance that
its register talks to, and one row for each partition's clock pin
(``u_tile0/clk``) with the peer ``clock``. The skew check reads these only
when flat timing has not run.

Failure cases
-------------

Each check has a bad input in ``tests/cases/bad_*`` and a target
``check-NAME-bad`` that passes only when the check fails on it.
``make own-checks-bad`` runs them all. ``check-flat-timing-bad`` needs every
level's final netlist.
