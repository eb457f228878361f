Open items
==========

``signoff/pending`` holds the low-power implementation's setup goal at each of
its three levels, the changed tile's ``[frozen]`` M1 item, a ``tool:`` row, and
the project row ``release-mutants-tops`` for the tops' mutant count under the
release bars, and nothing else. The items below are open, worst first, and each gives the run
that measured its figures.

Frozen M1 of the changed tile
-----------------------------

This item is a ``tool:`` row of ``signoff/pending``. The sign-off command's
``[frozen]`` check of ``eue_tile_mo`` counts each VIA12 that the change adds
or removes as a change of M1 (184), although each via's M1 shape lies inside
the cell pin that it lands on, so no metal-only change of these cells can pass
``layers = ["M1"]``. The project's mask check stands in: it compares the
spare-cell and the changed tile's GDS layer by layer and finds M1 and every
base layer the same, and V1 and M2 to M6 changed; the DEF layer check finds no
M1 wire changed. ``eue_tile_mo`` and ``eue_top_mo`` end SIGNOFF OPEN, not
signed off. The check was tried again with signoff 1.6d on R27's build, in
R28, R31, R32 and R34 to R36, and counted the same 184 changes each time.

Tops at a release
-----------------

Release 1.8 (R35) ends SIGNOFF FAIL at the base, ECO, 900 MHz, spare-cell and
area-recovery tops on the mutant bar alone, with every other check passed:
under the release bars only the testbench counts, and it catches 25 of the 30
mutants drawn, under the bar of 26. The stopped release run R36 gave the same
verdicts at these five tops. These tops are not signed off. The ECO
revision's top is one of them, so the ECO revision does not pass sign-off at
every level and the job is not done. The miss stands in ``signoff/pending`` as
the project row ``release-mutants-tops``, with a key that has no colon, so the
command still judges these tops with the release bars (a row under the
command's own key would make ``make release`` run them without the bars).

The survivors are 15, 17, 23, 24 and 27. Mutant 15 is the bridge's clear of
``request_seen`` when a cut-off access ends. It changes an output only if a
new request rises before the cut-off access has ended. At the top a request
rises again only after an APB reset, which lasts at least 4 ``pclk`` cycles
(32 ``clk`` cycles), while since the mend of R32 the core side ends a cut-off
access within a few ``clk`` cycles of the request's fall; so no legal input
reaches it, and before the mend ``reset_apb`` caught it. Mutant 27, an
aggregator input gate's enable stuck at 1, only opens a gate more often, which
no port shows. 17, 23 and 24 are described under *Mutant aim not reached*.

Three attempts were made (R33): 1,080 runs of the testbench with other seeds
against the five survivors caught none; ``patience = 4`` at the top left the
proofs that replace a mutant that changes no output at their 20 s limit, with
the same five survivors; and the unit testbench of the crossing's core side
(``tests/bridge``), which catches the missing clear, could not count as an
extra bench of a top, because the command mutates the top as one flattened
module, so it runs in CI. The testbench may not be changed, nor the design or
the draw, and the bar stays. The low-power top runs without the release bars,
since its partitions have rows; by the testbench alone it catches 23
(*Low-power top mutants*).

Thin hold in the spare-cell partitions
--------------------------------------

Hold at FF is +4.0 ps in the spare-cell tile and the changed tile and +4.1 ps
in the spare-cell aggregator, against +7.3 and +9.7 ps in the ECO revision, at
SRAM data pins and a readout link register; flat timing reads the same
+4.0 ps. A hold margin of 12 ps in place of 8 raised it after global routing
but not after detailed routing (R26), and was not kept.

The change's logic has no mutant of its own
-------------------------------------------

The sign-off command's draw of 30 mutants fell in inherited logic at the
changed tile and top, so the select, its register and its read-back are judged
by the revision-3 bench's own cases and by four faults planted in copies of
the changed RTL (R26), not by the mutant count. By the testbench alone the
changed tile catches 26 of 30 and 19 of 20, and the changed and the spare-cell
top 25 of 30 (R35, *Tops at a release*).

Spares at the top above 2%
--------------------------

The top laid out again in R32 needs 34 clusters to have one within 20 um of
each of its own registers, many of which stand in the channels, so its spares
take 2.63% of its own standard-cell area (2.38% on R26's top).

No noise cures in the area recovery
-----------------------------------

The area recovery's repairs add no buffers against the coupling of
neighbouring wires (the layout tool's noise cures). At its top the repair
after global routing then inserted 1 buffer in place of 2,009, most of them on
nets over the partitions. No limit of the specification asks for those
buffers, and the sign-off command judges slew and load against the Liberty and
SDC limits and times without coupling, so crosstalk on the long top-level
wires is not analysed anywhere; the top keeps +115.3 ps of setup and
+10.2 ps of hold (R31).

Thin margins of the area recovery
---------------------------------

The tile's cell area is 2,993.9 um2 against its goal of 3,002 (8.1 um2, 0.27%),
and the aggregator's power 26.040 mW against 26.078 mW (0.15%); a change that
adds a few cells or a little switching would miss them. The tile's outline is
147.69 um, the widest within the die ceiling: the outline formula at exactly
56.0% gives 147.852 um and 10,793 um2, 3 um2 over it, so the tile stands at
56.06% (R29, R31).

Measured clock trim offsets
---------------------------

The area recovery's boundary clock spread read 48.5 ps in R29, against the
specification's 40 ps, and was closed in R30 (worst 31.5 ps, ``top / u_agg``
at the slow corner) by the third fix tried: the top's partition clock trim
counts the aggregator's port registers 25.6 ps later than its placement
estimate reads them, the disagreement between that estimate and the flat
timing of R29's routed design (two fixes before it were tried and not kept,
R29). The offset is a figure measured on R29's layouts, set in the area
recovery's top settings. A change of the aggregator's or the top's layout can
move the disagreement, and no stage measures it again: only the spread check,
which reads the flat timing after sign-off, would show a miss. The estimate's
error was traced in part (the aggregator's short clock branch at the top gains
less from routing than the tiles' long ones, 10.4 against 16.6 to 18.9 ps); the
rest, in how the partitions' registers arrive in the flat timing against their
views' insertion figures, is not separated.

The spare-cell top, laid out again in R32 with the mended crossing, missed the
spread in the same way (50.5 ps between ``u_tile2`` and the aggregator at the
slow corner; the changed top shares its layout). R33 measured the same
disagreement on it, 18.2 ps at the aggregator, and 3.9 ps the other way at
``u_tile2``, which had sat at the edge of taking a buffer; the two offsets in
its top settings brought the spread to 31.4 ps at the slow corner (R33). Both tops' offsets carry the
same weakness: they are figures of one layout, which no stage measures again.

Sampled design-rule windows
---------------------------

The sign-off command's design-rule check runs its deck on a draw of each
die's windows (162 of 806 at the top, 36 of 144 in the aggregator), and a
partition's SRAM shapes count as its own shapes only in the top's run. The
area recovery's first aggregator had 33 M4 line ends 38 nm from the pin vias
of one bank, under the kit's 40 nm; its own run did not draw those windows,
and the top's run found 6 of them (R29). A query of every partition's GDS
(KLayout, M4 line ends under 40 nm outside the cells) then found none in the
base, ECO, grade, low-power, spare-cell and area-recovery tiles and
aggregators, but no check of the project holds that, and other rules are
judged only in the drawn windows.

Low-power setup goal not met
----------------------------

``setup_slack_ns`` is 0 at every level of the low-power implementation, at the
D pin of an SRAM gate latch, which borrows in every cycle. The goal of +10 ps
stays as the project set it and is listed in ``signoff/pending``, so those
three configurations end OPEN, not signed off. The gates keep +44 to +350 ps
at their clock-gating checks, and flat timing, which counts a borrowing latch
at the end of its borrowed path, reads +31.3 ps (R32). The flow's setup repair also
reads the latch ends as missing its margin and works on them without gain.

Low-power top mutants
---------------------

By the testbench alone the top of the low-power implementation catches 23 of
30 mutants, under the bar of 26 (R35; 24 before R32, whose mend left mutant 15
of the draw without a test, as at every top). The project's gate watches
catch 26 of 30 as an extra bench, which the sign-off command counts only
outside the release bars. Two survivors of the testbench are in the
SRAM gate: its enable stuck at 1 (the SRAM clock runs every cycle, power only)
and the macro's ``ce_in`` stuck at 1 (no clock edge reaches the macro while
``ce`` is low).

Weight write answered just before a core reset
----------------------------------------------

Read from the RTL and not simulated: a weight write that the core domain
answers in the last ``clk`` cycle before its logic enters reset can end
without an error and still not reach the tiles, because the top's fill stage
is reset one edge after the answer. The interface tells software to repeat a
weight write that was in progress at a core reset, whatever its outcome.

Interface figures derived from the RTL
--------------------------------------

The bound of six cycles by which two passes over one graph can differ in
``PASS_CYCLES`` (interface, *Counters*) is derived from the gathers'
round-robin arbiters, not measured. Runs have shown at most three.

Stall counter seen only at zero
-------------------------------

No run was seen to make an array stall at the top. Every ``STALL_CYCLES``
that the testbench prints (runs ``workload``, ``counts``, ``saturation`` and
``iterations``, ``make bench-watch`` on the RTL of commit 38052a3) reads 0;
the other runs do not read it. The operands are in place before layer 1 reads
them, even with all four tiles on one node bank (mutant 103 below), and the
aggregator never lowers ``msg_ready`` during a pass (mutant 94), so neither
condition of a tile's stall flag was seen true. Whether a stall can be
reached from the pins is not proven. The four-state run fails when the flag
is left undriven (``check-fourstate-stall-bad``), but a flag that stays 0
when it should rise changes no value at the pins in any run, and no test
checks a count above 0.

Low-power figures are estimates
-------------------------------

The kit's SRAM model has no enable-dependent power, so the SRAM share of every
power figure, and the saving of the SRAM gates, rest on its per-transition
clock energy.

Mutant aim not reached
----------------------

The aim of 28 of 30 and 17 of 20 is reached only at the aggregator, with its
unit testbench as an extra bench, in runs without the release bars (28 and 18,
R18). The release bars count the testbench alone: 26 and 19 at the tiles, 27
and 17 at the aggregators, and 25 of 30 at the tops, under the bar of 26
(R35, *Tops at a release*). A side-by-side simulation of the
original and each mutated design, compared at every output of the mutated
partition and every pin of the top in every cycle of the twelve runs (R18),
found no survivor that changes a value that the interface states.
``patience = 4`` changed no verdict (R18). The survivors and what each
changes:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - what changes, and why no stated rule shows it
   * - tile
     - 2, 94
     - requantization stage clock-gate enable stuck at 1
     - power only: no tile output changes, since the stage registers take
       extra values only while their valid bits are low and every reader
       waits for ``result_valid``. The gate watch of ``make bench-watch``
       catches it, but the sign-off command simulates the kit's clock-gate
       cell from its own model
   * - tile
     - 26
     - MAC group clock-gate enable stuck at 1
     - power only, as above
   * - tile, top
     - 11, 24
     - ``fill_idle`` ignores a waiting fill command
     - a fill command waits in the tile only behind a tile-window read that
       cannot yet return. START waits until the top's fill stages are empty,
       a drain refuses START, and APB accesses are serial, so no command
       waits when the ignored condition matters
   * - tile
     - 15
     - bit 9 of ``edge_done`` stuck at 0
     - ``edge_done`` passes 511 only at a tile's 512th write-back, the last
       possible one, and only START clears it afterwards. A tile would need
       more than 512 edges, which the 2,048 limit of ``EDGE_COUNT`` refuses
   * - aggregator, top
     - 18, 109
     - a bank's ``write_valid`` inverted
     - timing only: ``pass_done`` comes one cycle late (cycle 35,711 in
       place of 35,710 in ``workload``), so ``nl_ready`` rises and each
       readout starts one cycle late. Sums, order and readout rate are
       unchanged, and the interface fixes no such latency
   * - aggregator
     - 25
     - ``fire`` ignores bank 2
     - timing only: ``pass_done``, ``nl_ready`` and the done bit of
       ``STATUS`` come two cycles early, when the sum banks have already
       taken every write (3,072 bank writes in ``workload``, as without the
       mutant)
   * - aggregator
     - 27
     - an input FIFO not reset
     - ``msg_ready[1]`` stays high during a core reset, while the tiles are
       in reset too and offer nothing. The unit testbench catches it
   * - top ECO
     - 27
     - an input's clock-gate enable held
     - power only. The top's base run set it aside as such, its ECO run did
       not
   * - aggregator, top
     - 90, 17, 23
     - arbiter pointers
     - round-robin order only: sums do not depend on the order of adds, and
       gather responses carry tags. In ``ordering``, 17 makes
       ``PASS_CYCLES`` 0x2D in place of 0x2B, within the six cycles that the
       interface allows
   * - aggregator
     - 99
     - ``ready_seen`` held at 1 in the command accept
     - after about half of the command handshakes, ``busy`` rises and every
       ``msg_ready`` falls one edge early. The interface bounds the fall of
       ``msg_ready`` only from below
   * - aggregator
     - 108
     - an input FIFO's ``in_ready`` ignores ``hold``
     - ``msg_ready[1]`` stays high during CLEAR and READOUT, when no tile
       offers a message. The unit testbench catches it
   * - top
     - 94
     - an input's ``ready_seen`` held at 1
     - ``msg_ready`` never falls during a pass, since an input FIFO then
       holds at most two entries (a message and the end marker)
   * - top
     - 103
     - ``operand_ready`` forced in ``layer1_go``
     - ``PASS_CYCLES`` is one cycle shorter (0x57 in place of 0x58 in
       ``counts``). The operands are in place by the cycle in which layer 1
       reads them, even with all four tiles on one node bank
   * - top
     - 106
     - a layer-1 result clock gate ignores its reset
     - power only: the registers behind that gate have no reset
   * - top
     - 107
     - an input clock gate inverts its reset
     - power only in operation. During a reset, ``msg_ready`` may stay high
       while the tile is in reset too
   * - top
     - 15 (from R32)
     - the bridge keeps ``request_seen`` when a cut-off access ends
     - the next request is never taken, but only if it rose before the
       cut-off access ended, which no APB reset of its minimum length allows
       since the mend (*Tops at a release*). The unit testbench of
       ``tests/bridge`` catches it

Hold margin
-----------

The smallest hold slack at FF of the 800 MHz levels is the tiles' own, +7.6 ps
(+7.3 ps in the ECO tile), and flat timing across the hierarchy reads the same
path at the same figure (R21, R32). In the 900 MHz grade it is the aggregator's,
+5.0 ps, on a scan path inside it, and flat timing reads the same. The top's
inputs are padded to 15 ps on the extracted wires by a stage of their own
(R17). The boundary clock spread of the tops laid out again in R32 is at most
37.3 ps at 800 MHz (31.8 ps before) and 25.0 ps at 900 MHz, of 40 ps.

Hand-off constraints
--------------------

A hand-off SDC refers each clock's port delays to one register clock pin for
both corners, where the sign-off run takes the register nearest the mean at
each corner alone. The pin is chosen to match the arrivals that time the
inputs, so an output path's own slack may differ from the sign-off run's by up
to 4.6 ps (the 900 MHz aggregator; each log gives the figure), while the worst
setup and hold of every file match within 1 ps. The check reads the kit's
sequential-cell Liberty with the clock gates' conditional arc removed, as the
sign-off command does, because with the kit's file as it is OpenSTA passes no
rising clock through a gate in shift mode (``doc/integration.rst``).

Equivalence
-----------

The proof of a layout netlist runs in two steps (R12), for the tiles and,
from R32, the routed tops. Its first step lets the RTL's unknowns take any
value (at the tile, an entry of the three-entry fill FIFO that the read
pointer never reaches) and pairs no registers one to one, and its second step
does not check clock and reset paths for glitches, because the scan chains add
readers that the synthesized netlist lacks. The tops' proofs compare the
partitions and SRAMs at their pins alone.

Clock-gate watches
------------------

The clock-gate watches run in the project's own builds of the testbench
(``make bench-watch``, in CI), and in the sign-off runs of the low-power
implementation and of every top as an extra bench (``lp/tb``,
``tests/watch``), which the sign-off command counts outside the release bars
only. The partitions' sign-off runs simulate the kit's clock-gate cell without
a watch. The SRAM enable watches run in every bench.

ECO configuration
-----------------

The ``[frozen]`` table of ``eue_tile_eco`` lists the 13 base gates that the
ECO removes by instance name. A change of the ECO patch must renew the list
from ``build/eue_tile_eco/reports/eco_cells.rpt``.

SRAM views
----------

The SRAMs have only a typical Liberty view, derated by 10% each way, so
figures of paths at SRAM pins are estimates.

Reproducibility
---------------

R16 reproduced the layouts of R11 byte for byte at every level, R19 those of
the tile and the aggregator again, and R21 the netlists and final layouts of
all five 800 MHz configurations of R19, and the grade's final layouts of R20.
R32 rebuilt the 20 recorded partition netlists and final layouts of releases
1.1 to 1.5 byte for byte from an empty build folder; its tops are new.
R25 reproduced all fifteen of those files and the low-power implementation's
layouts of R24, and R27 all fifteen again and the spare-cell and changed
layouts of R26, and R28 all 24 again. An earlier release run (R15) synthesized
the top before the partitions' views existed, which gave a different top that
failed the boundary clock spread (42.6 ps); the top is now synthesized only
after the partitions' final layouts.
