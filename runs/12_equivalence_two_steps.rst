R12 Equivalence of the placed tile in two steps
===============================================

Since the pin registers went in (R05), the proof of the placed tile netlist
against the RTL ended with no answer (exit 2, R10). The same one-step job gave
no answer on the synthesized netlist without scan flops as well, so the scan
swap was not the cause:

.. list-table::
   :header-rows: 1

   * - job
     - netlist
     - exit
     - time
   * - RTL, one step, resets held (R10)
     - ``6_place.v``
     - 2
     - 635 s
   * - RTL, one step, no reset held
     - ``1_synth.v``
     - 2
     - 454 s
   * - RTL, one step, resets held
     - ``1_synth.v``
     - 2
     - 285 s

Synthesis, placement and routing keep the same 4,712 register names, and the
synthesis stages list every one of them as kept. The pin-register change also
cut the tile's fill FIFO from four entries to three, so its two-bit read
pointer can address an entry that does not exist. The RTL gives an unknown
value there (``u_fill_fifo.out_data``), which synthesis fills with any value.
With that unknown taken as free, the proof needs the pointer to stay below 3.
That holds from reset, but the search found no such relation, and its
diagnosis named the edge-list SRAM pins that the FIFO's command drives.

The job now runs in two steps, each with a budget of 180 s, and only exit 0
passes either step:

- Step A proves the synthesized netlist against the RTL, guided by the
  synthesis stages, and lets an unknown of the RTL take any value (the pointer
  never reaches 3 from reset, which the testbench runs exercise but no proof
  shows).
- Step B proves the layout's netlist against the synthesized one, with
  registers paired by name, ``scan_en`` held low and the scan outputs removed
  on both sides. Its check for glitches on clock and reset paths is off,
  because the stitched chains give each flop a reader at the next scan input
  that the synthesized netlist lacks. Step A keeps that check.

.. list-table::
   :header-rows: 1

   * - step
     - netlist
     - exit
     - time
   * - A
     - ``1_synth.v``
     - 0
     - 7 s
   * - B
     - ``6_place.v``
     - 0
     - 2 s
   * - B
     - ``6_final.v``
     - 0
     - 2 s
   * - B, first two-input AND turned into an OR
     - copy of ``6_place.v``
     - 1, with a counterexample
     - 2 s

``make ci`` runs both steps after the tile's placement (``make
equivalence-placed``, about 10 s), and the pending row is closed. ``make
equivalence-bad`` passes only when step B fails on the changed gate with a
counterexample. Step A was also run on the aggregator and the top (exit 0,
4 s and 3 s); step B was run only on the tile.

Not checked: glitches on the layout's clock and reset paths in step B.
