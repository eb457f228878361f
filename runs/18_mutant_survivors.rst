R18 Mutant survivors at the pins, and the aggregator's unit testbench in sign-off
==================================================================================

R16 left 4 survivors of 30 at the tile (1 of 20 in control logic), 3 (3) at
the aggregator and 3 (5) at the top, against an aim of 28 of 30 and 17 of 20
at every level. This run looked for the cause of each survivor before any new
test was written.

Survivors compared at the pins
------------------------------

A diagnostic bench ran the original design and the design with each
surviving mutant side by side, from the same inputs, under all twelve runs of
the top-level testbench, and compared every output of the mutated partition
and every pin of the top in every cycle, valid or not. It reaches inside the
design, so it is not part of the repository. With no mutant it found no
difference in any run, and it showed the caught tile mutant 0 at
``u_tile1.msg_data`` in ``random``.

No survivor changes a top pin in a value that the interface states. Tile 2,
94 and 26 and top 106 and 107 change no partition output at all (clock-gate
enables and gate resets). Tile 11 and 15 need a command or an edge count that
the interface refuses. The others move only the cycle of ``pass_done``,
``nl_ready``, ``PASS_CYCLES`` or the first readout beat by one or two cycles,
or the order of equal-weight adds, which the interface leaves open. The
table of survivors in the open items (section *Mutant aim not reached*) gives
each one's measured effect.

Three aggregator survivors break rules of the aggregator's own ports, which
the top-level testbench cannot see: 27 (an input FIFO keeps ``msg_ready``
high during a core reset), 108 (``msg_ready`` high during CLEAR and READOUT)
and 99 (``busy`` rises one edge early after half of the command handshakes).

Patience
--------

Runs of the mutant check with ``patience = 4`` in copies of the three base
configurations gave the same survivors and verdicts as R16 (tile 26 of 30,
aggregator 27, top 27). The mutant proofs kept their limits of 20 s and 10 s
of CPU time, and tile 15 and aggregator 90 stop at the proof's frame and
conflict limits, which are no time-outs. No configuration sets ``patience``.

The unit testbench as an extra bench
------------------------------------

The aggregator's unit testbench checks its port rules in every cycle. It read
one internal signal, the partition's registered reset, which a sign-off bench
may not. It now derives the reset from ``rst_n`` and the register stage that
the interface states (section *Aggregator partition ports*, added to the
interface with this run), prints ``BENCH PASS``, takes its period from
``+period_ns``, and starts its side branches with ``join_none``, because the
sign-off command's Verilator build lost the handle of a ``fork`` that waits.
``signoff/eue_agg.toml`` lists it as an extra bench with seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - run of ``eue_agg``
     - time
     - result
   * - ``--only design,bench,coverage,mutants``
     - 3 min 15 s
     - mutants 28 of 30 and 18 of 20 (27 and 17 by the top-level testbench
       alone); 27 and 108 caught by ``eue_agg_tb.seed=3``; 18, 25, 90 and 99
       survive
   * - ``--only gatesim``
     - 3 min 19 s
     - PASS, 24 items, the top-level testbench only
   * - whole run, ``--release``
     - 11 min 4 s
     - SIGNOFF PASS; the release bars count the top-level testbench alone
       (27 of 30, 17 of 20)

Mutant 99 is not caught, because the interface bounds the fall of
``msg_ready`` after a command only from below. The extra bench does not count
at a release, and the top-level bench is unchanged, so the release figures of
the mutant check stay as in R16. The unit testbench also passed by hand on the
aggregator's synthesized and final netlists, seeds 1 to 4 from starts of all
ones and random values; the sign-off command does not run it there.
