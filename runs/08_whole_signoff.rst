R08 Whole sign-off runs of every level
======================================

The sign-off command run whole on each level, one at a time, with ``--record``,
on the layouts of R07 (commit 6fe28c4 and the configurations of the commits
that followed).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup slack (ns)
     - hold slack (ns)
     - IR drop
     - utilization
     - mutants caught (all / control)
     - time
   * - eue_tile
     - SIGNOFF PASS
     - 0.0298
     - 0.0076
     - 0.39%
     - 56.3%
     - 26 of 30 / 18 of 20
     - 11 min
   * - eue_agg
     - SIGNOFF FAIL, then PASS
     - 0.0416
     - 0.0097
     - 0.28%
     - 56.1%
     - 26 of 30 / 17 of 20
     - 8 min
   * - eue_top
     - SIGNOFF FAIL
     - 0.1424
     - 0.0016
     - 1.93% (VDD), 1.64% (VSS)
     -
     - 26 of 30 / 15 of 20
     - 26 min

The aggregator's first run failed only its structure check:

.. code-block:: text

   fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input":
        msg_data[103], msg_data[111], msg_data[119], msg_data[127], msg_data[135] and 27 more

Bit 7 of every message feature is always 0, because a new state is clamped to
0..127, and the aggregator does not read it. The bits are listed with that
reason, and the second run passed every check.

The top failed five checks. Structure named ``apb_paddr[1:0]``, which a
word-aligned register map never reads. Crossings named the 20 scan inputs
of the partitions as asynchronous in functional mode, because setup on the
scan ports is false there; they are listed as a static crossing with that
reason. DRC and LVS both failed on the GDS against the database:

.. code-block:: text

   fail gds/cells: 4 cells differ between the GDS and the database: u_tile2 (eue_tile) is not at
        its place in the GDS, u_tile3 (eue_tile) is not at its place in the GDS, only the GDS has
        a eue_tile at 0.000 0.000 um, only the GDS has a eue_tile at 161.568 0.000 um

The DEF reader had mirrored the two south tiles about their origin without
moving them back into their boxes, because their layout was not yet known when
the DEF was read; the GDS merge now moves each partition to its DEF place
(commit ce43886). The levels check failed because the aggregator's first run
had failed. The top's DRC deck found nothing beyond the markers of stock
blocks (111,353 markers in 14 such rules, on 212 of 1,056 windows).

The top's IR drop of 1.93% and the partitions' 0.39% and 0.28% add up to
2.32% at most, within the 3% that the statement of work allows.
