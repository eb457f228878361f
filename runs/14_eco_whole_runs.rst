R14 First whole sign-off runs of the ECO revision
=================================================

The ECO tile and the ECO top were run whole once, one after the other, with
``--record``, on commit 428cdaa and the layouts of R11. The base
tile's routed database was rebuilt from the committed files and came out
byte for byte as in R11 (``6_final.def`` sha256 5fe29b0a...). The ECO stage
added 67 cells to it and moved none.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
     - cells added and moved
   * - ``eue_tile_eco``
     - SIGNOFF PASS, 29 checks
     - +29.8 ps
     - +7.3 ps
     - 67 (goal at most 200)
   * - ``eue_top_eco``
     - SIGNOFF FAIL, 29 passed, ``mutants`` failed
     - +136.6 ps
     - +8.3 ps
     -

``[frozen]`` passed at both levels: outline, pins, pin order, clock tree and
placement of the tile against the base routed tile, with the eight threshold
flops and the 13 removed gates listed under ``except``, and the top's ports,
netlist, clock tree and logic against the base top. The ECO tile's hold at
FF fell from +7.6 to +7.3 ps, and its setup is unchanged. Flat timing with
the ECO tiles read +29.8 ps of setup at SS and +5.0 ps of hold at FF, on the
same input path as the base revision (R13).

The top's mutant check caught 25 of 30:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1477 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 21 (all): ... u_tile3.u_writeback.g_state[0].u_state.ce stuck at 1
         note: survivor 27 (all): ... 'msg_ready == hold_next' stuck at 1 ... u_agg.g_input[1].u_input.u_gate.enable

Survivor 27, a clock-gate enable of the aggregator's input, is set aside in
some runs and not in others. Survivor 21, an edge-state SRAM enabled in every
cycle, changes only the count of SRAM enables. The SRAM models then gained
an enable count that the testbench holds to the specification's table in
every bench that the sign-off command builds, which catches 21 at the top,
16 in the aggregator and 106 in the tile. The figures recorded by these runs
went into ``runs/signoff.csv`` for the ECO configurations.
