R04 Aggregator floorplan from its data flow
===========================================

Runs A0 to A9 and T1, T2 on the netlists of R01, in a scratch build, with the
stage scripts of commit 6a4078a.

The SRAMs now stand on the core's south edge, the thin strip above them is
cut from the rows, and the sliver under them is blocked on M1 to M4. Banks 0
and 1 sit at the west end, near the message pins of ``u_tile0`` and
``u_tile2`` and the readout, and banks 2 and 3 at the east end, under the
message pins of ``u_tile1`` and ``u_tile3``. A soft blockage over the channels
pushed every bank pipeline out to the ends (A1), so the channels are open to
placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - setup (ps)
     - fast hold (ps)
     - overflow
   * - A0
     - before
     - global route
     - -4.5
     - -28.3
     - 3
   * - A3
     - macros on the south edge, sliver blocked
     - trial global route
     - +70.6
     -
     - 1
   * - A4
     - HB4 hold buffers at the inputs
     - clock tree
     - -119.6
     -
     - rejected
   * - A9
     - HB1 buffers, undone below the setup floor, setup repair after hold repair
     - global route
     - +21.4
     - +6.5
     - 2

The two remaining tracks lie at bank 1's lowest read-data pins beside the die
edge. The input-hold window of ``msg_valid`` stayed nearly closed: one HB1
buffer adds 25.6 ps at the fast corner and 71.2 ps at the slow one, with about
63 ps of setup to spare. That is a fault of the RTL, not of the layout, and led
to R05.

The tile's message pins were found at x 99 to 119 um rather than over the
aggregator, and were moved to the east end of the inner face (x 119 to 144).
