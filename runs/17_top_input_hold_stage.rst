R17 Top: input hold on the extracted routed layout
===================================================

The worst hold at the fast corner of the whole design was the top's
south-edge input ``el_data[54]`` into ``u_load.g_entry[0].data[54]``: +8.3 ps
in the top's own sign-off run and +5.6 ps in flat timing (+5.0 ps with the
ECO tiles) in R16. The flow pads inputs for hold on estimated wires, to 8 ps
after the clock tree and 4 ps after global routing, and extraction moved
these inputs by a few picoseconds. Raising the margin on estimated wires
(R13) changed the placement and made the worst hold worse.

The fix pads the inputs where their hold is known. A new stage of the top,
``flow/hold.tcl``, extracts the routed layout, reads the constraints again
so that the input delays count from the extracted tree, and pads each input
under 15 ps of hold with an ``HB1xp67`` buffer at its pin. Only the new
buffers are placed, and only the changed nets are routed. The partitions
have no such stage and are unchanged.

The stage ran on a copy of R16's build, commit 022b150. One round padded 45
inputs (28 of ``el_data``, 16 APB inputs and ``nl_index[5]``) with 45
buffers, and the detailed route of the changed nets left no violation:

.. code-block:: text

   hold: round 1, 45 inputs below 15 ps
   hold: round 1, 0 routing violations after detailed routing
   hold: round 2, 0 inputs below 15 ps
   el_data[54]          buffers 1  hold before 8.7 ps  after 21.3 ps
   el_data[49]          buffers 1  hold before 9.5 ps  after 22.0 ps

Whole sign-off runs of ``eue_top`` and ``eue_top_eco`` on that build both
gave SIGNOFF PASS. The own flat-timing check then read:

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R17
   * - top hold at FF, sign-off
     - +8.3 ps (input ``el_data[54]``)
     - +10.1 ps (``u_readout.u_input.entry[0][126]`` to ``entry[1][126]``)
   * - top setup at SS, sign-off
     - +136.6 ps
     - +136.6 ps
   * - flat hold at FF, base
     - +5.6 ps (input ``el_data[54]``)
     - +7.6 ps (inside each tile, ``u_requant.g_result[2].layer2_words[25]`` to ``layer1_words[25]``)
   * - flat hold at FF, ECO
     - +5.0 ps
     - +7.3 ps
   * - flat setup at SS
     - +29.8 ps
     - +29.8 ps
   * - top cell area
     - 2,583.2 um2
     - 2,585.8 um2

The worst flat hold is now the tile's own worst path, which reads the same
in flat timing as in the tile's run. The other own checks of this trial build
are not figures of record: the build's routing logs were written over when
the copied stages were stamped, so the route check could not read them, and
the ECO flat timing refused a sign-off run older than the copied ECO tile.
Both revisions are judged again in one release run from a clean checkout.
