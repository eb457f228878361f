R05 Pin registers at the partition inputs
=========================================

R03 and R04 showed that an input port that runs through logic cannot meet
both its 750 ps setup budget and its -55 ps hold budget. Commit 0cb5e35
registers every non-ready input of the tile and the aggregator at its pin,
with no enable and no logic ahead of the register. Each registered ready now
leaves room for the beat in the pin register and one more.

.. list-table::
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - worst synthesis slack before (ps)
     - after (ps)
   * - eue_tile
     - 15,895
     - 15,653
     - -78.2 (``fill_valid``)
     - -72.5 (requantization, register to register)
   * - eue_agg
     - 9,644
     - 8,771
     - -87.6 (``msg_valid``)
     - -136.4 (``ro_ready`` to 138 load enables, before buffering)

The synthesis slack is read with a fan-out wire model before any buffering.
OpenSTA without wires gives +18.7 ps on the ``ro_ready`` path, which the
layout's repair must buffer. Every other input now ends at its own register,
with 406 to 436 ps of setup left for hold padding.

The twelve testbench runs pass unchanged, with ``FIGURE edge_cycles 7.9990``.
``busy`` now rises two cycles after ``start``, and ``cmd_ready`` is high in
alternate idle cycles so that a command is never taken while the previous one
is still being accepted.
