R30 Boundary clock spread of the area recovery: a third fix, kept
===================================================================

Run R29 left the area recovery (``eue_tile_ar``, ``eue_agg_ar``,
``eue_top_ar``) with one own check missed: the boundary clock spread between
``u_tile3``'s message link registers and the aggregator's input FIFO ready
registers read 48.5 ps at the slow corner, against the specification's 40 ps.
Two fixes were tried there and not kept (the aggregator's tree held to 20 ps of
skew; the top's trim taking the aggregator first). This run is the third
attempt. It was made on the development build of R29, commit a804323 plus the
change below, which landed as commit 37475c2.

Cause
-----

The top's tree stage delays each partition's clock pin by buffers so that the
middle of the partition's port registers meets the middle of the registers
across its boundary, at the slow corner, without derates, on the placement's
wire estimate (the layout flow's section on the clock tree). On R29's top it
read the aggregator's port registers 18.9 ps early and left them 2.7 ps early
after one buffer. The project's flat timing of the routed design (the register
table of ``make own-checks-ar`` at the slow corner) put the same registers
22.9 ps late against the same middle: the trim's estimate and the flat timing
disagreed by 25.6 ps at the aggregator. At the tiles they disagreed by
-9.0 to +2.4 ps, within one trim buffer's delay (16 to 19 ps).

Part of the disagreement was measured on R29's top alone, with the
partitions' views: the clock pin arrivals at the slow corner fell from the tree
stage's estimate to the flow's extraction of the routed top by 16.6 to 18.9 ps
at the four tiles, whose branches are long, but only by 10.4 ps at the
aggregator, whose branch is short (147.2 to 136.8 ps). The rest lies in how the
partitions' registers arrive in the flat timing against the insertion figures
of their own views; this run did not separate it further.

Change
------

``flow/cts.tcl`` takes an optional per-instance offset from the level's
settings (``balance_offsets``, in ps), which the trim adds to the partition's
port register target: the instance's port registers count that much later than
the estimate reads them. No other build sets it, so their trims are unchanged.
``flow/eue_top_ar.tcl`` sets ``u_agg`` to 25.6 ps, the figure above. The trim
then read the aggregator 6.7 ps late and gave it no buffer; the tiles' trims
came out as in R29 (``u_tile1`` one buffer, the others none).

The change reran the tree stage of the base tile and aggregator and of the
area-recovery tile and aggregator, with the same outputs (their later stages
found their inputs unchanged, and the final DEF files kept R29's hashes). The
area-recovery top ran again from its floorplan, since its settings file
changed; its placed DEF equals R29's, and its final DEF is new
(``662cb800...``).

Results
-------

``eue_top_ar`` ran whole with ``--record`` (14 jobs, 07:29 to 07:51), on the
partitions' reports of R29: SIGNOFF PASS, 30 passed, with setup +115.3 ps
(+114.1 in R29), hold +10.2 ps (+10.4), cell area 2,071.1 um2 (2,072.0),
power 160.826 mW (160.828) and 234,515 um of wire. The record's top rows were
rewritten with these figures.

The project's flat timing and spread checks on the same build
(``check-flat-timing`` and ``check-clock-skew`` with the area recovery's
folders and margins):

- flat timing: worst setup +53.0 ps (function, slow corner) and worst hold
  +7.4 ps (function, fast corner), margins +10 and +3 ps, PASS in both modes
  and corners
- boundary clock spread: all 36 boundary, mode and corner groups PASS; the
  widest are ``top / u_agg`` at the slow corner, 31.5 ps in both modes,
  ``top / u_tile3`` 28.5 ps and ``u_agg / u_tile1`` 27.9 ps. ``u_agg /
  u_tile3`` fell from 48.5 to 19.7 ps.

.. code-block:: text

   PASS skew/func/slow/top / u_agg: spread 31.5 ps over 599 registers, 297.3 ps at u_agg/cmd_op_pin$_DFF_P_/CLK to 328.8 ps at u_control.command_op$_DFFE_PP_/CLK (limit 40 ps)
   PASS skew/func/slow/u_agg / u_tile3: spread 19.7 ps over 221 registers, 298.8 ps at u_tile3/u_writeback.u_message_link.spare_data[52]$_DFFE_PP_/CLK to 318.5 ps at u_agg/g_input[3].u_input.u_fifo.in_ready$_DFF_P_/CLK (limit 40 ps)
   skew: 0 failures

The pending row ``check-clock-skew-ar`` was removed. The other own checks of
the area recovery were not run again here; the release run that follows runs
all of them from an empty build folder.

Weakness
--------

The offset is a figure measured on R29's layouts. A change of the
aggregator's or the top's layout can move the disagreement, and no stage
measures it again: only the spread check, which reads the flat timing after
sign-off, would show a miss.
