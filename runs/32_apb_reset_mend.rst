R32 Mended APB crossing: every top laid out again and signed off
=================================================================

An APB reset that cut off a tile-window read held by a pass or a drain left
the core side of the crossing busy until the pass or drain ended, so the next
access waited 2,029 to 2,034 ``pclk`` cycles, or the whole stall and drain
while the sink held ``ed_ready`` low. The locked testbench's ``reset_apb`` run
now covers the case and failed on the old RTL ("took 390 wait states and read
0x00000010"). This run mended the RTL, laid out every top again and signed off
every configuration in whole runs of the development build, on the files of
commit c61bb9e.

Cause and change
----------------

The bridge stayed in BUSY until the control logic finished the access, and
the control logic kept a tile-window read in CONFIG_WAIT until no pass or
drain ran, with nothing else to end the wait. The bridge now tells the
control logic when the request of the running access has fallen
(``access_cancel``). The two states that wait on the design, CONFIG_WAIT (a
pass or a drain) and HOLD (edges in flight before START, DRAIN or an
``EDGE_COUNT`` write), end such an access at once and without effect.
BROADCAST and CONFIG_READ run to their end, since their broadcast has begun
and no pass or drain runs then. The partitions do not change.

``reset_apb`` passes on the mended RTL in the simulator, and every run of the
ECO, low-power and revision-3 benches passes (``make eco-test lp-bench
mo-test``).

Layout
------

The change is in every top's own logic, so the base, grade, low-power,
spare-cell and area-recovery tops were laid out again as new runs; the ECO
top is the base top's layout and the changed top the spare-cell top's. No top
had an ECO or a metal-only change of its own, so no script is left behind.

Two tops then failed global routing after the repair: the base top by one M2
track at the south-west corner of node bank 2, the spare-cell top by two in
the channel between the aggregator and the north-east tile. The low-power top
had met the same corner in R23 and cured it with a 2 um macro halo, after
holding back 20%, 15% and 10% of M2 had left the gcell's capacity as it was.
The halo is now the rule of every top (``flow/eue_top.tcl``). It also cuts the
rows 2 um back from the partitions, so the channels keep 5.7 um of rows. Every
top then routed clean, with no violation after detailed routing.

.. code-block:: text

   route: repair overflow beside macros 1 tracks              (base top, halo 1 um)
   [INFO GRT-9011] Tightest area (86.6, 103.7) (88.9, 106.0) um: 106% of what detailed routing can fill
   route: repair overflow beside macros 0 tracks              (base top, halo 2 um)
   route: 0 routing violations, 0 antenna violations after detailed routing

The 20 partition netlists and final layouts of releases 1.1 to 1.5 came out
byte for byte (``make check-release``, 20 files OK).

Mutants
-------

The draw of 30 mutants is the same at every top. Mutant 15 is the bridge's
clear of ``request_seen`` when a cut-off access ends, stuck. Before the mend
``reset_apb`` caught it, because the core side was still busy when the next
request rose. Now the core side ends a cut-off access within a few ``clk``
cycles of the request's fall, while ``presetn`` is still low, so the request
can rise again during the access only after an APB reset shorter than its
4-cycle minimum, or with ``clk`` stopped through it, which the integration
notes forbid. By this reading of the RTL, which no run has checked, no legal
input reaches it, and it survives at every top.

Function runs of the mended RTL (``--only mutants``) found the tops' other
survivors as in R31 (17 and 23, arbiter order; 24, a fill-idle term; 27, an
aggregator input gate's enable stuck at 1, power only). The base, ECO,
spare-cell and changed tops caught 25 of 30, under the bar of 26, with the
locked testbench alone. The low-power top caught 26 of 30 with its gate
watches. Every partition passed both bars.

The low-power implementation's clock-gate watch, bound to every gate cell
(``tests/watch``), is now an extra bench of every top. It catches mutant 27,
and the base and ECO tops caught 26 of 30 with it in function runs. An extra
bench counts in whole runs but not at a release, where these tops stay at 25
of 30.

Proofs
------

``make equivalence-tops`` proved the routed base, grade, low-power,
spare-cell and area-recovery tops equal to their RTL in two steps, each step
with exit 0 in 3 to 8 s (the spare-cell top's 68 unused spare flops left
unread). ``make equivalence-top-bad`` turned one AND2 of the base top's netlist
into an OR2, and step B failed with a counterexample that named it. At the
end of the run the five tile proofs of ``make signoff`` (``equivalence-900``,
``-lp``, ``-sp``, ``-mo``, ``-ar``) and ``equivalence-tops`` ran again on the
final build, every step with exit 0.

Whole runs
----------

Every configuration ran whole with ``signoff run -j 5`` in the development
build (``build`` linked to a folder under ``/var/cache``), without the release
bars: the twelve partitions from 19:55 to 22:15 by ``make -j 3
signoff-run-...`` with the tops' runs beside them, four at most on the
machine's 15 cores, and the seven tops from 20:28 to 00:13 with ``--record``
(``SIGNOFF_RECORD``). Fourteen configurations ended SIGNOFF PASS and five
SIGNOFF OPEN on the rows of ``signoff/pending`` as before: the low-power setup
goal at its three levels, and the changed tile's ``tool:`` row, which its top
inherits. The partitions compared their figures with the record and matched
R21, R24, R26 and R29. The mutant counts are those of whole runs, with the
extra benches (the aggregator's unit testbench, the gate watches).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - ``power_mw``
     - mutants, control
   * - ``eue_tile``
     - SIGNOFF PASS
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 28.488 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg``
     - SIGNOFF PASS
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 26.078 mW
     - 28 of 30, 18 of 20
   * - ``eue_top``
     - SIGNOFF PASS
     - +133.4 ps
     - +9.1 ps
     - 1.93%
     - 161.071 mW
     - 26 of 30, 16 of 20
   * - ``eue_tile_eco``
     - SIGNOFF PASS
     - +29.8 ps
     - +7.3 ps
     - 0.39%
     - 28.917 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_eco``
     - SIGNOFF PASS
     - +133.4 ps
     - +9.1 ps
     - 1.96%
     - 162.860 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_900``
     - SIGNOFF PASS
     - +20.1 ps
     - +7.3 ps
     - 0.44%
     - 32.333 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_900``
     - SIGNOFF PASS
     - +19.9 ps
     - +5.0 ps
     - 0.29%
     - 29.333 mW
     - 28 of 30, 18 of 20
   * - ``eue_top_900``
     - SIGNOFF PASS
     - +142.0 ps
     - +11.2 ps
     - 2.19%
     - 182.430 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +7.4 ps
     - 0.27%
     - 17.083 mW
     - 28 of 30, 20 of 20
   * - ``eue_agg_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +10.1 ps
     - 0.18%
     - 17.750 mW
     - 28 of 30, 18 of 20
   * - ``eue_top_lp``
     - SIGNOFF OPEN
     - +0.0 ps
     - +9.0 ps
     - 1.16%
     - 98.310 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_sp``
     - SIGNOFF PASS
     - +28.5 ps
     - +4.0 ps
     - 0.39%
     - 28.975 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_sp``
     - SIGNOFF PASS
     - +62.5 ps
     - +4.1 ps
     - 0.47%
     - 26.158 mW
     - 28 of 30, 18 of 20
   * - ``eue_top_sp``
     - SIGNOFF PASS
     - +167.7 ps
     - +9.5 ps
     - 1.96%
     - 163.444 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_mo``
     - SIGNOFF OPEN
     - +27.1 ps
     - +4.0 ps
     - 0.39%
     - 29.164 mW
     - 26 of 30, 19 of 20
   * - ``eue_top_mo``
     - SIGNOFF OPEN
     - +167.6 ps
     - +9.5 ps
     - 1.97%
     - 164.233 mW
     - 26 of 30, 17 of 20
   * - ``eue_tile_ar``
     - SIGNOFF PASS
     - +36.0 ps
     - +7.4 ps
     - 0.42%
     - 28.483 mW
     - 26 of 30, 19 of 20
   * - ``eue_agg_ar``
     - SIGNOFF PASS
     - +43.6 ps
     - +7.6 ps
     - 0.29%
     - 26.040 mW
     - 28 of 30, 18 of 20
   * - ``eue_top_ar``
     - SIGNOFF PASS
     - +133.4 ps
     - +7.8 ps
     - 2.06%
     - 160.855 mW
     - 26 of 30, 17 of 20

Against R31, the tops' setup moved from +136.6 to +133.4 ps (base, ECO), from
+85.8 to +142.0 ps (900 MHz), from +162.3 to +167.7 ps (spare cells) and from
+115.3 to +133.4 ps (area recovery), and hold from +10.1 to +9.1 ps (base,
ECO), from +10.5 to +11.2 ps, from +8.4 to +9.0 ps (low power), from +9.4 to
+9.5 ps and from +10.2 to +7.8 ps. The top's own cells are 18,799 (19,094 in
R31), 18,524, 17,425, 19,392 and 14,679. The power and IR drop of every top
moved by less than 0.5%.

Own checks
----------

``make own-checks`` and ``own-checks-eco``, ``-900``, ``-lp``, ``-sp``,
``-mo`` and ``-ar`` ran on the same build, each once its top's whole run had
ended. Two checks failed on the first pass, each for a reason in the check and
not in the layout, and passed once mended:

- ``check-views`` of the base build: "build/eue_top/views: no such folder".
  No layout stage asks for the base top's views, and this build laid the top
  out with ``make gds-eue_top`` alone. The check now asks for them, and passed
  (836 arcs in corner order).
- ``check-scan-shift-eue_top`` of the area recovery: "trace from scan_in[10]
  stops: 0 scan loads after 1180 flops", the same for chain 11. The area
  recovery's repair may use every size, and it put a ``CKINVDCx20`` clock
  inverter on both scan outputs, which the trace did not follow. It now
  follows ``CKINVDC`` as an inverter, traces and shifts all 24 chains with 0
  mismatches, and still fails on its bad input. ``make own-checks-ar`` then ran
  again in full.

Results of the own checks on R32's layouts:

.. list-table::
   :header-rows: 1

   * - build
     - flat setup SS / hold FF
     - widest boundary spread (limit 40 ps)
     - IR, top with worst partition
     - result
   * - base
     - +29.8 / +7.6 ps
     - 37.3 ps, ``u_agg / u_tile2``, slow
     - 2.32%
     - passed, after the ``check-views`` fix
   * - ECO
     - +29.8 / +7.3 ps
     - 37.2 ps, ``u_agg / u_tile2``, slow
     - 2.35%
     - passed
   * - 900 MHz
     - +34.0 / +5.0 ps
     - 25.0 ps, ``top / u_tile2``, slow, shift
     - 2.63%
     - passed
   * - low power (margins +10 / +5 ps)
     - +31.3 / +7.4 ps
     - 31.9 ps, ``top / u_agg``, slow
     - 1.43%
     - passed
   * - spare cells
     - +66.3 / +4.0 ps
     - 50.5 ps, ``u_agg / u_tile2``, slow (43.2 ps in shift)
     - 2.43%
     - failed: the spread
   * - changed tile and top
     - +66.3 / +4.0 ps
     - 50.4 ps, ``u_agg / u_tile2``, slow (43.2 ps in shift)
     - 2.44%
     - failed: the spread; the spare, mask and top DEF checks passed
   * - area recovery (margins +10 / +3 ps)
     - +53.0 / +7.4 ps
     - 30.5 ps, ``u_agg / u_tile2``, slow
     - 2.49%
     - passed, after the scan trace fix

The spare-cell top's miss is new: R26's top read 29.0 ps. The aggregator's
input FIFO registers come late against ``u_tile2``'s message links, as on the
area recovery's R29 top, which a measured offset in the top's clock trim
cured. No fix was tried in this run, and the miss is an open item. The
base and ECO tops read 37.3 and 37.2 ps at the same pair, within the limit
but thinner than R21's 31.8 ps.

Not run or open
---------------

- No ``make release`` from a clean checkout was run, and ``make handoff`` was
  not run, so the mended tops have no hand-off views yet. By the locked
  testbench alone, which binds at a release, six tops catch 25 of 30 mutants
  and the low-power top 23, under the bar of 26.
- ``eue_tile_mo`` ended SIGNOFF FAIL twice on ``equiv`` (23 product registers
  of lanes 4, 6 and 7 undecided, at 1,181 and 1,130 s), with four sign-off runs
  and the own checks side by side on the machine's 15 cores; it passed at
  770 s in R31 with three runs. Its configuration now sets ``patience = 2``, and
  the third run passed the check (``runs/excerpts/eue_tile_mo_R32_first.txt``
  holds the first run's lines).
- The ``[frozen]`` M1 item of ``eue_tile_mo``, a ``tool:`` row, was tried
  again with signoff 1.6d: 184 changes, each a VIA12 added or removed, as
  before. The row stays.
- The partitions' runs compared their figures with the record and passed; the
  tops' runs wrote theirs (``SIGNOFF_RECORD``), so their ``record`` item is
  N/A here.
- The grade's and the area recovery's tops were not run through the mutants
  check on their own before their whole runs; they share the ECO top's RTL and
  draw, and their whole runs found the same survivors.
- The spare-cell top, and with it the changed top, misses the boundary clock
  spread of 40 ps (50.5 ps); no fix was tried. The base and ECO tops read 37.3
  and 37.2 ps, within 40 ps but thinner than R21's 31.8 ps.
