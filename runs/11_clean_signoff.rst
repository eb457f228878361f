R11 One make signoff from a clean checkout
==========================================

``make signoff`` was run once on a clean checkout of commit 98849e8, with an
empty build folder and the outline goals of the limits files in place: every
level to GDS, the three whole sign-off runs one after the other (8 jobs), and
every own check, in one command. It ended with exit 0 after 1 h 09 min of wall
time. The largest single process (the top's sign-off) peaked at 6.9 GB.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - die area
     - mutants, control
   * - ``eue_tile``
     - SIGNOFF PASS, 29 checks
     - +29.8 ps
     - +7.6 ps
     - 0.39%
     - 11,081.0 um2
     - 26 of 30, 18 of 20
   * - ``eue_agg``
     - SIGNOFF PASS, 29 checks
     - +41.6 ps
     - +9.7 ps
     - 0.28%
     - 14,108.7 um2
     - 26 of 30, 17 of 20
   * - ``eue_top``
     - SIGNOFF PASS, 30 checks
     - +136.6 ps
     - +8.3 ps
     - 1.93%
     - 79,615.9 um2
     - 26 of 30, 15 of 20

The layouts came out the same as in R08 and R09, bit for bit in every figure,
because the router runs at a fixed thread count. The outline goals on
``die_area_um2`` passed at all three levels. Not applicable at every level:
``frozen``, ``antenna``, ``rebuilt`` and ``faults``, and ``levels`` at the
partitions.

Every own check passed: the four-state runs on the RTL and the netlists, scan
shift through every chain of every level, the SLVT share (4.1%, 0.1%, 4.9%),
outline and channels, the routing reports, flat timing, boundary clock spread
(worst 31.8 ps between ``u_agg`` and ``u_tile0`` at SS) and the IR split
(2.32% together).

Flat timing across the hierarchy, with each level's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - worst path (start to end)
   * - func, SS
     - +29.8 ps
     - +26.0 ps
     - setup: ``u_control.broadcast_valid[2]`` to ``g_fill[2].u_fill.u_stage.out_valid``
   * - func, FF
     - +371.5 ps
     - +5.6 ps
     - hold: input ``el_data[54]`` to ``u_load.g_entry[0].data[54]``
   * - shift, SS
     - +1,078.7 ps
     - +31.8 ps
     -
   * - shift, FF
     - +1,170.4 ps
     - +10.4 ps
     - hold: ``u_tile0/u_writeback.u_message_fifo.entry[1][52]`` to ``entry[1][49]``

No flat path lies within 5 ps of failing. The worst flat hold is an input
port of the top, whose minimum input delay comes from the south edge's budget.

The run used the testbench and the mutant set of that commit. The new runs for
the surviving mutants and the ECO revision came after it, so it is not the run
that signs off the release.
