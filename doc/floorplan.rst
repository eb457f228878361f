Wavellite-EUE floorplan
=======================

Wavellite-EUE is laid out in three levels. The edge tile ``eue_tile`` and the
aggregator ``eue_agg`` are hardened partitions, and the top ``eue_top`` places
them as hard macros around its own logic: four tiles in two rows, with a band
between the rows that holds the top region at the west and the aggregator at
the east. The plan behind this arrangement is in the *Wavellite-EUE
specification*, section Floorplan. This guide covers how the layout flow turns
that plan into a placed design at each level, up to and including placement.

Running the layout
------------------

Each stage is one Tcl script in ``flow/`` that reads the previous stage's
checkpoint and writes its own, as a router database and as a DEF. The settings
of each level are in ``flow/eue_tile.tcl``, ``flow/eue_agg.tcl`` and
``flow/eue_top.tcl``, arranged by stage. The router and its options are named
in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - output in ``build/LEVEL/``
   * - ``make floorplan-LEVEL``
     - outline, macros, halos, channel blockages, pins
     - ``2_floorplan.odb``, ``2_floorplan.def``
   * - ``make power-LEVEL``
     - power grid and grid-only drop estimate
     - ``3_power.*``, ``reports/grid_ir_VDD.rpt``, ``reports/grid_ir_VSS.rpt``
   * - ``make taps-LEVEL``
     - well taps and row-end taps
     - ``4_taps.*``
   * - ``make scan-LEVEL``
     - scan flops in place of plain flops
     - ``5_scan.*``
   * - ``make place-LEVEL``
     - global placement, scan stitching, repair, legalization, slow-corner timing
     - ``6_place.*``, ``reports/place_*.rpt``
   * - ``make abstract-LEVEL``
     - abstract and one timing view per corner of a partition
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - ``make check-floorplan-LEVEL``
     - floorplan and scan check of the placed design
     - printed
   * - ``make picture``
     - picture of the placed top
     - ``eue_top/reports/placed.png``

A stage runs again only when the content of its inputs changes: its input
checkpoint or netlist, its scripts, the level's settings, the shared
``flow/load.tcl`` and, from placement on, the constraints. Each stage keeps a
hash of them in ``build/LEVEL/STAGE.stamp``, as the stages after placement do
(*Layout after placement*), because a checkout sets every file's date. The top's floorplan
waits for the partitions' final views in ``build/LEVEL/views/``, so
``make place-eue_top`` builds both partitions to their final layout first. The stages read the netlist ``build/LEVEL/1_synth.v`` and the
functional constraints ``constraints/LEVEL_func.sdc``. You can point a level at
other files with ``NETLIST_LEVEL=`` and ``SDC_LEVEL=`` on the make command line.
The router runs with a fixed thread count (``PNR_THREADS``, 8), so that a run
repeats exactly.

Outlines
--------

A partition's height is fixed by its tallest macros, 73 um for the tile and
88 um for the aggregator. Its width is derived at every floorplan from the
synthesized netlist, so that cells, taps and macros fill 56% of the core in the
final layout. The floorplan stage counts each plain flop at the area of the
scan flop that will replace it and adds an allowance for the taps. It then
grows these cells and taps by the level's ``growth_allowance``, the share that
the stages after placement add. The core is inset by about 0.6 um from the die
on every side, so that it holds a whole number of rows and sites, and its width
is rounded up to a whole site.

.. code-block:: text

   core width = ((cells + scan extra + taps) x (1 + growth) + macros) / 0.56 / core height

The port buffers, the clock tree, the hold buffers at the input pins and the
repairs at global routing add cells that the netlist does not hold. The growth
allowance is measured on the final layout of the frozen netlist, laid out in an
outline sized without it, as that layout's cell and tap area over the area
that the floorplan counted. The level's settings hold both figures, so you
measure them again in the same way whenever the netlist changes. The
aggregator grows most, because about 430 of its ports get a buffer at the pin
and 291 of its inputs get hold buffers.

.. list-table::
   :header-rows: 1

   * - level
     - counted cells and taps (um2)
     - final cells and taps (um2)
     - growth allowance
   * - ``eue_tile``
     - 2,951.2
     - 3,226.2
     - 9.3%
   * - ``eue_agg``
     - 1,682.3
     - 2,093.8
     - 24.5%

The frozen netlist gives the outlines below. The floorplan log prints the same
figures at every run. Setting ``outline_width`` in the level's settings fixes
the die width and skips this derivation. Placed utilization is taken after the placement repair,
and final utilization in the final layout, both as standard cells, taps and
macros over the core.

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2)
     - scan extra (um2)
     - macros (um2)
     - taps (um2)
     - growth (um2)
     - core (um)
     - die (um)
     - die area (um2)
     - placed utilization
     - final utilization
   * - ``eue_tile``
     - 2,545.6
     - 343.5 (4,712 flops)
     - 2,829.0
     - 62.1
     - 275.0
     - 150.606 x 71.82
     - 151.794 x 73
     - 11,081.0
     - 54.4%
     - 56.3%
   * - ``eue_agg``
     - 1,424.6
     - 182.8 (2,508 flops)
     - 5,617.9
     - 84.2
     - 413.8
     - 159.138 x 86.67
     - 160.326 x 88
     - 14,108.7
     - 53.9%
     - 56.1%

The aggregator comes out 11 um narrower than the 171 um first estimate of the
plan, because its synthesis has about 8,800 cells rather than 20,000.

The top has no utilization target. Its die is two tiles and one channel wide,
and two tiles, the band and two channels high.

.. code-block:: text

   width  = 151.794 + 9.774 + 151.794 = 313.362 um
   height = 73 + 10 + 88 + 10 + 73, rounded up to whole rows = 254.07 um
   area   = 313.362 x 254.07 = 79,615.9 um2 (1.23:1)

The partitions' corners are placed on a 0.432 um grid in x and a 0.192 um grid
in y, which are common multiples of the M4, M5 and M6 track pitches and of the
site width. Their pins then land on the top's routing tracks. Each corner is
rounded down, so no channel exceeds 10 um.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_tile0``
     - R0
     - 0, 180.864
     - 151.794, 253.864
   * - ``u_tile1``
     - R0
     - 161.568, 180.864
     - 313.362, 253.864
   * - ``u_tile2``
     - MX
     - 0, 0
     - 151.794, 73
   * - ``u_tile3``
     - MX
     - 161.568, 0
     - 313.362, 73
   * - ``u_agg``
     - R0
     - 152.928, 82.944
     - 313.254, 170.944
   * - top region
     -
     - 0, 82.944
     - 142.928, 170.944

The channels between the tile columns are 9.774 um wide, and those between the
band and the tile rows 9.944 um (south) and 9.92 um (north).

Macros
------

The flow finds the macros by their master in the netlist and pairs the
instances of each master in name order. In every pair the west macro is
mirrored (MY), so that the pins of both macros, which sit on the left edge of
an unturned fakeram, face the shared channel between them. A level that sets
``macro_mirror_x`` also turns both macros about the x axis (R180 and MX), which
moves the pins at the foot of the macro to its head. A pair is placed by
an anchor along the row: ``west`` and ``east`` hold it 2 um from that end of
the core, or at the distance that the pair gives, ``middle`` centres it, and a
number places its centre at that share of the width. A pair takes the next two
instances in name order, or the two from the place in that order that the pair
gives as its fifth item.

.. list-table::
   :header-rows: 1

   * - level
     - pair
     - anchor
     - pin channel (um)
     - face
   * - ``eue_tile``
     - edge lists (``fakeram7_256x32``)
     - west
     - 6
     - outer face (north at R0)
   * - ``eue_tile``
     - weights (``fakeram7_128x64``)
     - middle
     - 6
     - outer face
   * - ``eue_tile``
     - edge states (``fakeram_256x64``)
     - east
     - 6
     - outer face
   * - ``eue_agg``
     - banks 2 and 3 (``fakeram_256x128``), R180 and MX
     - west, 20.9 um
     - 16
     - middle of the core
   * - ``eue_agg``
     - banks 0 and 1, R180 and MX
     - east, 27 um
     - 16
     - middle of the core
   * - ``eue_top``
     - node banks 0 and 1 (``fakeram_256x64``)
     - 0.27 of the top region
     - 6
     - middle of the band
   * - ``eue_top``
     - node banks 2 and 3
     - 0.73 of the top region
     - 6
     - middle of the band

In the tile the macros stand along the outer face, so the rows along the inner
face run the full width for the gather, array and write-back logic and for the
pins. The aggregator's 84 um macros stand in the middle of its core, so a strip
of about 2 um without rows is left over and under them. Every wire between the
two pairs must cross two banks, where only M6 runs horizontally, or use these
strips, and the message pins of the tiles enter at both the north and the south
face. The banks are turned about the x axis, so that their read data pins stand
at the head of the macro beside the north strip, and only the address and
control pins reach down to the south strip. The readout selects banks 0 and 1
first and joins banks 2 and 3 to that result, so banks 2 and 3 stand at the
west end, nearer the readout pins, and the read data crosses the middle of the
row once rather than twice. Each pair's two bank pipelines sit in its 16 um
channel, which stays open to placement. The two pairs stand 12.3 um apart,
and the rows between them take most of what the growth allowance added to the
width. The 21 um at the west end holds the message inputs of ``u_tile0`` and
``u_tile2``, the readout and the control, and the 27 um at
the east end the inputs of ``u_tile1`` and ``u_tile3``, under those tiles'
message pins. In the top region the gather crossbar sits
between the two pairs, with the APB logic above them and the loader below.

Every macro has a 1 um halo in the partitions and a 2 um halo at the top, and
the rows are cut back to it. At the top, 1 um left one M2 track of overflow at
node bank 2's south-west corner, where the top's own logic crowds below the
macro, whatever share of M2 global routing held back (R23, R32). A strip of rows
under 5 um between a macro and the core's edge is cut too, because it would
only draw buffers and sideways wires into a gap that routes poorly. The row
cutter goes by each macro's own halo and can leave such a strip, so the
floorplan stage splits the strip's rows itself. In the aggregator that clears the strips
over and under the banks. A sliver under 1 um between
a macro or partition and the die's edge is blocked on every layer below the
vertical pin layer, so that the router takes no jogs there. Each pin channel of
the tile and the top carries a soft placement blockage. Global placement then leaves the channel to
pin access, while repair and legalization may still put buffers there, such as
the hold buffers that the macro inputs will need. The partitions at the top
have the same 2 um halo, so the 10 um channels keep 5.7 um of rows for the
message register stage.

Pins
----

Pins are placed on planned stretches of one face. A stretch is given as a share
of the face's length, measured from its lower or left end.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - face
     - stretch
     - layer
   * - ``eue_tile``
     - clock, reset, scan, control, gather, fill, response
     - bottom (inner face)
     - 0.01 to 0.58
     - M5
   * - ``eue_tile``
     - ``msg_*``
     - bottom
     - 0.82 to 0.99
     - M5
   * - ``eue_agg``
     - messages of ``u_tile0`` and ``u_tile2``
     - top and bottom
     - 0.005 to 0.14
     - M5
   * - ``eue_agg``
     - messages of ``u_tile1`` and ``u_tile3``
     - top and bottom
     - 0.83 to 0.99
     - M5
   * - ``eue_agg``
     - ``ro_*``
     - left (toward the top region)
     - 0.20 to 0.80
     - M4
   * - ``eue_agg``
     - clock, reset, scan, ``cmd_*``, ``busy``, ``pass_done``
     - left
     - 0.84 to 0.98
     - M4
   * - ``eue_top``
     - ``clk``, ``rst_n``, ``nl_*``, ``rs_*``
     - left (west), within the band
     - 0.31 to 0.69
     - M4
   * - ``eue_top``
     - ``el_*``, ``ed_*``
     - bottom (south)
     - 0.04 to 0.46
     - M7
   * - ``eue_top``
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - top (north)
     - 0.04 to 0.46
     - M7

In a partition the pin placer orders the pins within each stretch. The tile's
message stretch runs from x 124.5 to 150.3 um of its inner face, which is 286.1
to 311.9 um of the die for ``u_tile1`` and ``u_tile3``, and 133.1 to 158.9 um
of the aggregator. The aggregator's stretches for those tiles lie right under
them. ``u_tile0`` and ``u_tile2`` end 1.1 um west of the aggregator, so their messages
enter it at the west end of its top and bottom faces. The readout pins stand in
the middle of the left face, so that the read data of the four banks crosses
the macros at every height rather than along the south edge.

The pin placer keeps pins off every stretch of a face that a partition touches,
even on M7, which the partitions leave free. The top therefore spreads its
pins evenly over the free tracks of each stretch, in bus order, and leaves out
the tracks within 0.3 um of its own M7 straps. The power grid centres the first
strap of a pair on the pair's offset, so a pair covers from half a strap width
before the offset to one and a half widths and the spacing after it.

Power grid
----------

Every level has VDD and VSS rails on M1 and M2 along the rows, joined by via
stacks to M5 straps and by M5 to M6 straps. The macros' supply pins on M4 are
reached by vias from the M5 straps over them. A partition brings its supply
out on its M6 straps, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - all
     - 0.018
     - rails
     - 0.54 (two rows)
     -
   * - M5
     - all
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - all
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - top
     - 0.544
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - top
     - 1.6
     - 1.6
     - 12.5
     - 5.0
   * - M9
     - top
     - 1.6
     - 1.6
     - 12.5
     - 5.0

The top's M5 and M6 straps stop at the partitions, whose abstracts block M1 to
M6. Its M7 straps cross the partitions and drop onto their M6 supply pins. A
VDD and VSS pair of M7 straps, with one track of clearance on each side, takes
about 13% of the M7 tracks, so 87% stay free for the wires that cross the
tiles. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one
of 0.114 um, because the default via arrays break the cut spacing rules on
those layers.

The power stage estimates the static drop of the bare grid with the macro
powers of the specification and no standard cells. A partition is fed over its
M6 straps. The top is fed from one bump array per rail on a 50 um pitch, the
VSS array offset by half a pitch, each bump being the strap points under a
16 um pad. Every tile counts as 11 mW and the aggregator as 16 mW. The results
are estimates, because cell power is left out and the macro views are
typical-only.

.. list-table::
   :header-rows: 1

   * - level
     - macro power (mW)
     - VDD drop
     - VSS drop
     - limit
   * - ``eue_tile``
     - 11
     - 0.25%
     - 0.25%
     - 0.6%
   * - ``eue_agg``
     - 16
     - 0.25%
     - 0.30%
     - 0.6%
   * - ``eue_top``
     - 70
     - 0.59%
     - 0.73%
     - 2.4%

At a 25 um pitch on M8 and M9 the top read 0.99% and 2.03%, which left too
little room for the cells' own current, so the pitch was halved.

Taps
----

``TAPCELL_ASAP7_75t_R`` is placed at both ends of every row piece and at most
25 um apart within it, which keeps every cell within the kit's 30 um of a tap.
The short rows in the pin channels get a tap at each end.

Scan
----

After the floorplan, every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` scan
flop of the same drive. Both store the inverse of D at QN, so the function is
unchanged while ``scan_en`` is low. SE is tied to the ``scan_en`` net. A
register of any other kind stops the stage, since it would stay off the chains.

After global placement each clock's scan flops are split into vertical bands of
equal count, one for each chain of that clock. A chain runs out from its
``scan_in`` port through one half of its band, always to the nearest flop not
yet taken, and back through the other half toward its ``scan_out`` port, which
a buffer drives. Both ends of a chain therefore lie near the ports. The chains therefore invert at every
flop. A chain never ends on a synchronizer's first stage. The repair that
follows builds a buffer tree on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops a chain
   * - ``eue_tile``
     - ``scan_in[0]`` to ``scan_in[3]``
     - ``clk``
     - 1,174 or 1,175
   * - ``eue_agg``
     - ``scan_in[0]`` to ``scan_in[3]``
     - ``clk``
     - 558 or 559
   * - ``eue_top``
     - ``scan_in[20]`` to ``scan_in[22]``
     - ``clk``
     - 1,037 or 1,038
   * - ``eue_top``
     - ``scan_in[23]``
     - ``pclk``
     - 132

The top's ports 0 to 19 connect straight to the partitions' chains, as the
*Wavellite-EUE interface* document lists under Scan.

Placement
---------

Global placement is timing-driven, with the functional constraints and a
target density of 0.7 in the tile, 0.5 in the aggregator and 0.6 at the top.
The aggregator's rows are only about a quarter full, and at 0.7 its bank
pipelines crowded the lowest read-data pins of the banks. Repair then buffers
long and heavily loaded nets. Every port that meets logic or a register
directly, rather than a buffer, then gets a BUFx2 at its pin. That buffer, or
the one that a port already meets, is kept by the later repairs, which would
otherwise take it off and leave a hold buffer to drive the port's wire. At the
top, many pins on the north and south faces stand over a tile and reach the
rows only on vertical M7 across it. The buffer of such a pin is moved into the
channel beyond that tile, straight below or above the pin. Left at the pin, it
would be legalized into the head of the column channel, and the port's wire
would run down over the tile, along the band's channel and back up again, which
overflowed the halo row under ``u_tile0``. The cells are then legalized. The stage fails, and
writes ``6_place_failed.*`` instead of its checkpoint, when any of these holds:

* a constraint matches no object,
* an endpoint is neither timed nor bounded by a path delay,
* a register has no clock, or a loop or unconnected generated clock is found,
* a supply pin of any instance is unconnected, or a supply grid is broken,
* a macro is not fixed, lies outside the die or overlaps another.

The timing reports in ``reports/`` are taken at the slow corner with estimated
wires and ideal clocks, including the 5% derates and the 35 ps setup
uncertainty of the constraints.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps), ideal clocks
     - worst setup endpoint
   * - ``eue_tile``
     - +41.1
     - 0
     - -38.9
     - ``u_requant.stage1_high[20]``
   * - ``eue_agg``
     - +81.5
     - 0
     - -39.8
     - ``g_bank[3].u_bank.sum[47]``
   * - ``eue_top``
     - +39.0
     - 0
     - +21.7
     - ``u_load.load_count[11]``

The partitions' hold misses are on input ports, whose -55 ps minimum delay
makes each partition pad its own port paths. They are left to hold repair after
the clock tree. The top is timed against the partitions' final views.

Final layouts
-------------

The pictures below show the routed partitions of run R11 (commit 98849e8),
drawn by ``make picture-final-LEVEL FLOW_PICTURE_WIDTH=700``. The supply grid
is left out, so that the macros, the channels and the pin groups on the
outline stay visible.

.. figure:: images/eue_tile_final.png
   :width: 700

   ``eue_tile``. The six macros stand along the north face in three facing
   pairs (edge lists at the west, weights in the middle, edge states at the
   east). The logic fills the rows along the south face, where the control,
   gather and fill pins sit at the west and the message pins at the east.

.. figure:: images/eue_agg_final.png
   :width: 700

   ``eue_agg``. The four 256x128 banks stand in two pairs in the middle of
   the core, each pair's bank pipelines in the 16 um channel between its
   macros. The message pins enter at both ends of the north and south faces,
   and the readout and control pins sit on the west face.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads a level's placed DEF, the cell and macro
LEFs and the level's settings, and holds them to the floorplan and scan
targets. It prints each item as it checks it and exits with 1 on any miss.

* Utilization is 56% within 2 points in each partition. A placed design is held
  to this with its cells and taps grown by the level's growth allowance, which
  reads about one point high, because the placement repair's buffers are
  already in the placed area. With ``--final`` the check takes a final DEF as
  it stands.
* Every macro has a halo of at least the planned width, and no row enters it.
* Every pair faces, with both pin edges toward a channel of the planned width.
  The channel carries a placement blockage, or none where the level places
  logic in its channels.
* At the top every partition has its planned slot and orientation, and no
  channel between partitions exceeds 10 um.
* Every signal pin lies on its planned stretch of its planned face.
* Signals route on M1 to M6 in a partition and M1 to M7 at the top, supplies
  reach no higher than M6 and M9, M8 and M9 carry supply straps, and at least
  70% of the M7 tracks are free.
* Every flop is a scan flop on exactly one chain, each chain runs from its
  ``scan_in`` to its ``scan_out`` port, mixes no clocks and does not end on a
  synchronizer's first stage, and at the top the partitions' chains reach
  their ports.

``tests/cases/bad_floorplan/rotated_macro.py`` turns the first mirrored macro of a
placed DEF back to R0 and runs the check on the result, which must fail on
that pair.

.. code-block:: text

   $ python3 tests/cases/bad_floorplan/rotated_macro.py eue_tile
   case: u_array.u_weight0.u_ram turned from MY to R0
   FAIL pair u_array.u_weight0.u_ram u_array.u_weight1.u_ram facing: N and N, pin edges left and left
   case: the check fails on the rotated macro, as it must

Open items
----------

In the aggregator, about 770 nets cross the two banks between the pairs. The
global route fits them, but the router still marks about 5% of the die, over
the banks near their heads, as fuller than detailed routing can fill.
