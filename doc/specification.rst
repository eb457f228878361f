Wavellite-EUE specification
===========================

Wavellite-EUE is the edge-update engine of a graph-network accelerator for
track reconstruction. In one pass it takes a graph of up to 1,024 nodes and
2,048 edges, computes a new state for every edge with a two-layer MLP from the
edge's own state and the states of its sender and receiver, writes the new
state back in place, and adds it as a message into the receiver's sum. The
block runs at 800 MHz in ASAP7 and sustains one edge every 8 cycles.

The ports, the register map and the exact arithmetic are given in the
*Wavellite-EUE interface* document. This specification describes how the block
meets them, and how you program, integrate and verify it.

Design
------

The block is built from three levels. Two of them are hardened partitions, and
the top places them and holds the rest of the logic.

.. list-table::
   :header-rows: 1

   * - level
     - module and instances
     - content
   * - edge tile
     - ``eue_tile``, placed four times as ``u_tile0`` to ``u_tile3``
     - edge lists and edge states of 512 edges, weights of three iterations,
       the MAC array and the write-back stage
   * - aggregator
     - ``eue_agg``, instance ``u_agg``
     - four banks of receiver sums behind a 4x4 crossbar, clear and readout
   * - top
     - ``eue_top``
     - four node-state banks and their gather crossbar, the edge loader and
       drain, the APB register file and the pass sequencer

Edge ``e`` of a pass is held by tile ``e mod 4`` in slot ``e div 4``. The four
tiles work on their own edges in parallel, each at one edge every 32 cycles.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - node and edge state
     - eight signed INT8 features, 64 bits, feature ``k`` in bits ``[8k+7:8k]``
   * - weight
     - signed INT8
   * - bias
     - signed INT32
   * - accumulator
     - 32-bit two's complement, wrapping
   * - requantization
     - unsigned 16-bit multiplier M and shift S (0 to 31) per layer and
       iteration
   * - new edge state, message
     - eight features of 0 to 127
   * - receiver sum
     - eight saturating signed INT16 features, 128 bits

After each layer the tile applies ReLU, multiplies by M, shifts right by S with
rounding half up and clamps to 127. The formulas are given in the *Edge
update* section of the interface. Because every message feature is 0 to 127, a
receiver sum only grows, and its final value is min(32767, total) whatever the
order of the adds.

Edge tile
---------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - content
     - macros
     - layout
   * - edge lists
     - two ``fakeram7_256x32``
     - slot ``s`` in bank ``s[8]``, row ``s[7:0]``, bits ``[9:0]`` sender and
       ``[19:10]`` receiver
   * - edge states
     - two ``fakeram_256x64``
     - slot ``s`` in bank ``s[8]``, row ``s[7:0]``
   * - weights and biases
     - two ``fakeram7_128x64``
     - one 128-bit row across both macros, low half in the first

The weight rows of iteration ``i`` are rows ``32i`` to ``32i + 31`` (24 rows
of W1, then 8 rows of W2). Biases and requantization parameters of iteration
``i`` are rows ``96 + 8i`` to ``96 + 8i + 6``. The byte and word positions in
each row are given in the *Weights and biases* section of the interface.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - fetch
     - read the edge-list entry and the edge state of the next slot
   * - gather
     - request the sender's state, then the receiver's, each with a tag that
       names its entry in the operand buffer
   * - operand buffer
     - hold the 24-byte inputs of two edges until the array takes them
   * - layer 1
     - 24 array cycles, ``a1`` of 16 hidden units
   * - requantize 1
     - ``h`` from ``a1`` with M1 and S1
   * - layer 2
     - 8 array cycles, then the two half sums of each output are added
   * - requantize 2
     - new state ``y`` from ``a2`` with M2 and S2
   * - write-back
     - write ``y`` in place and push the message into a four-entry FIFO

Gathers for edge ``n + 1`` are issued while edge ``n`` computes. The two-edge
operand buffer hides up to 25 cycles of gather latency, against a budget of 7.
The tile reserves buffer space before it requests, so it can always take a
response. At pass start the tile copies the biases and requantization
parameters of the pass's iteration into registers.

Both edge-state macros are single-port. The fetch and the write-back each need
one access an edge, so they use different cycles of the 32-cycle frame.

MAC array
~~~~~~~~~

The array is a systolic row of 16 lanes in four groups of four. The activation
byte and the weight row enter at group 0 and step one group per cycle, so no
net in the array drives more than four lanes. Lane ``b`` multiplies by byte
``b`` of the weight row. The 128-bit weight row comes from both weight macros
in the same cycle.

The array alternates layer 1 of edge ``n`` with layer 2 of edge ``n - 1``.
Each edge takes one 32-cycle frame:

.. list-table::
   :header-rows: 1

   * - frame cycle at group 0
     - work
     - weight row
     - activation at group 0
     - activation at group 2
   * - 0 to 23 (``c`` = cycle)
     - layer 1 of edge ``n``
     - ``32i + c``
     - ``x[c]``
     - stepped from group 1
   * - 24 to 31 (``c`` = cycle - 24)
     - layer 2 of edge ``n - 1``
     - ``32i + 24 + c``
     - ``h[c]``
     - ``h[c + 8]``

Group ``g`` does the same work ``g`` cycles later than group 0. In layer 2,
lanes 0 to 7 take inputs 0 to 7 and lanes 8 to 15 take inputs 8 to 15, so a
second activation byte enters the row at group 2. Without it, lanes 8 to 15
would multiply ``h[c]`` instead of ``h[c + 8]``. The output is then
``a2[k] = B2[k] + sum(lane k) + sum(lane k + 8)``.

The schedule is dense: every lane does useful work in each of the 32 cycles,
and a weight row is read in every cycle of a pass. This is why weight writes
are refused while a pass runs.

Lane count
~~~~~~~~~~

The lane count ``MACS`` is fixed at 16, and slot 0 of the tile configuration
window reads it. A dense schedule takes ceil(384/``MACS``) + ceil(128/``MACS``)
cycles an edge. A 12-lane array would need 43 cycles, but each weight row holds
the weights of one input for all 16 hidden units. With 12 lanes a cycle's
weights would straddle two rows, which the single-port weight macros cannot
read in one cycle, so the array would idle lanes and miss the throughput limit.

With 16 lanes a tile finishes one edge every 32 cycles, and the four tiles
together give 32 / 4 = 8.0 cycles an edge. This is the throughput limit, and
any lost array cycle breaks it, so the tile counts every stalled cycle in
``STALL_CYCLES``.

Write-back and messages
~~~~~~~~~~~~~~~~~~~~~~~

The write-back stage sits beside the edge-state macros. It writes the new
state, then presents the message through a four-entry FIFO. A full FIFO stalls
the array. After its last edge, or at once when it has no edges, the tile sends
one end marker. The end of a pass is defined by the four end markers and not
by a count of messages.

Configuration
~~~~~~~~~~~~~

Configuration reaches the tile on its fill bus (see the *Fill bus* section of
the interface). The tile holds an even weight word and writes the 64-bit macro
word when the odd word arrives. It decodes all 16 slots of the configuration
window. Spare slots read as zero and ignore writes, and the top forwards every
access to the window, spare slots included.

Aggregator
----------

Each tile's message link enters a four-entry FIFO. A 4x4 crossbar takes the
head of each FIFO to the bank of its receiver, with a round-robin arbiter in
each bank. The receiver sums lie in four ``fakeram_256x128`` banks, node ``n``
in bank ``n[1:0]`` at row ``n[9:2]``.

Bank pipeline
~~~~~~~~~~~~~

A bank accepts one message every two cycles. Reads use even cycles and writes
odd ones. For message ``n`` accepted in cycle ``2n``:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - ``2n``
     - read the receiver's row
   * - ``2n + 1``
     - add the message to the macro output, into the sum register
   * - ``2n + 2``
     - read for message ``n + 1``, and register whether its receiver equals
       that of message ``n``
   * - ``2n + 3``
     - write the sum of ``n`` from the sum register, and add ``n + 1``

Message ``n + 1`` is read before ``n`` is written. When both have the same
receiver, the add of ``n + 1`` in cycle ``2n + 3`` takes the sum register
instead of the stale macro output. The compare forwards only when the
preceding read slot held a message, and its valid bit is cleared by reset and
by clear. One level of forwarding is enough, because the read of message
``n + 2`` comes after the write of ``n``. The block's demand is one message
every 8 cycles, against a capacity of two a cycle.

Clear, readout and end of pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear writes zero to all 256 rows of every bank in 256 cycles, and every
``msg_ready`` stays low until it ends. A readout reads the sums of nodes 0 to
N - 1 in order and issues each read only against a credit for space in the
output stage, so a falling ``rs_ready`` never loses a sum. The aggregator
counts end markers as they leave its FIFOs, and pulses ``pass_done`` once it
has taken four and every bank pipeline is empty.

Top
---

Node states
~~~~~~~~~~~

The node states lie in four ``fakeram_256x64`` banks, node ``n`` in bank
``n[1:0]`` at row ``n[9:2]``. The gather crossbar takes requests from the four
tiles to the banks, with a round-robin arbiter in each bank, and returns each
response with its tag. Responses to one tile can return out of order. Node
loads from ``nl_*`` write one state a cycle and never run during a pass.

Without contention a gather returns within 7 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - request register in the tile
   * - 1
     - input register in the top
   * - 2
     - bank address
   * - 3
     - bank data
   * - 4
     - response register in the top
   * - 5
     - input register in the tile
   * - 6, 7
     - spare, for wire pipelining

Edge loader and drain
~~~~~~~~~~~~~~~~~~~~~

The loader takes one edge a cycle from ``el_*`` and sends edge ``e`` to tile
``e mod 4`` as three fill beats (``EDGE_LIST``, ``STATE_LO``, ``STATE_HI``), so
each tile's fill bus is busy three cycles in four. The drain reads two 32-bit
beats from each tile in turn and presents the edges in order on ``ed_*``.

Register file and pass sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB register file runs on ``pclk``. The register map and the outcome of
every access are given in the *Register map* section of the interface. At
START the sequencer copies ``EDGE_COUNT`` and the iteration into its own
registers and gives each tile its edge count (``edge_count`` of tile ``t`` is
the number of edges ``e`` with ``e mod 4 = t``). Weight and window writes are
broadcast to all four tiles over their fill buses.

Programming
-----------

You load the weights and the edges once, and then run one pass for each
iteration of the network:

#. Write the 512 words of the weight window, each even word before its odd
   word. Ascending order does this.
#. Write ``EDGE_COUNT``, then stream the edges on ``el_*`` in order.
   ``LOAD_COUNT`` shows the progress.
#. Load the node states of this iteration on ``nl_*``.
#. Write CLEAR to ``COMMAND`` and wait until ``STATUS`` bit 1 is low.
#. Write START with the iteration in bits ``[5:4]`` and wait until ``STATUS``
   bit 4 (pass done) is set.
#. Write ``NODE_COUNT``, write READOUT and take the sums on ``rs_*``.
#. When you want the new edge states, write DRAIN and take them on ``ed_*``.

Repeat steps 3 to 7 for the next iteration. Each pass reads the edge states
that the previous pass wrote, and leaves the node states as they were. Every
command is refused while another runs, so wait for the running bit of one
command before you write the next. Note that step 3 of the next iteration can
overlap the readout, because ``nl_ready`` is low only during a pass.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional mode
     - period, shift mode
     - reaches
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - every core register, the tiles and the aggregator
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB register file and the APB side of the crossing

The top's clock tree drives the ``clk`` pins of the four tiles and of the
aggregator and is balanced against their own insertion delay. Registers that
talk across a partition boundary are kept within 40 ps of each other at every
corner. Clock gates sit behind the clock-gate wrapper and cover the MAC array,
the configuration registers, the bank pipelines and idle pipeline stages. Every
gate is open while its domain's reset is asserted and while ``scan_en`` is
high.

APB crossing
~~~~~~~~~~~~

An access to a core register crosses by a four-phase request and acknowledge.
The APB side holds the address, write data and direction in registers and
raises the request. The core side sees it through a two-stage synchronizer,
carries out the access once, stores the read data and the error, and raises
the acknowledge. The APB side sees it through its own two-stage synchronizer,
ends the APB transfer and drops the request, and the core side then drops the
acknowledge. The held fields are stable while the request is high, so they
cross without synchronizers. An access to the core domain therefore takes a
few ``pclk`` cycles of wait states, and software must not rely on their
number.

Only an APB reset drops the request before the acknowledge. The core side then
gives no acknowledge. An access that still waits for a pass, a drain or edges
in flight ends at once without effect, and one whose broadcast to the tiles
has begun finishes in a few ``clk`` cycles, since no pass or drain runs then.
Either way the core side is free before the APB reset ends.

Resets
------

Each reset pin passes a two-stage synchronizer in its own domain. Every other
register has a synchronous reset, since the ASAP7 scan flops have no
asynchronous one. A synchronous reset acts only at a clock edge, so every
clock gate opens while its domain's reset is asserted. The core reset reaches
the partitions through one register stage in the top and one in each
partition.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the core domain, the partitions and the core side of the APB crossing
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB side of the crossing and ``apb_pready``

The core reset must last until the APB domain has seen it, so that an access
waiting for the core ends with an error:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` cycles
   * - two-stage synchronizer
     - 2
   * - register stage in the top
     - 1
   * - register stage in the partition
     - 1
   * - clock-gate latency
     - 1
   * - three ``pclk`` cycles for the APB side to see the reset
     - 24
   * - total
     - 29, rounded up to 32

The APB reset passes only its own two-stage synchronizer, so the APB logic
takes it at the third ``pclk`` edge. Its length covers those three edges and
one more ``pclk`` cycle, in which the core side sees the request fall and drops
its acknowledge (3 ``clk`` cycles), so 4 ``pclk`` cycles in all.

Neither reset clears a memory (node states, edges, weights, sums).

A core reset alone stops any pass, clear, readout or drain. The core registers
return to their reset values, and every ``ready`` and ``valid`` output of the
core domain is low from the first edge at which the synchronized reset is
active until it ends. The APB domain keeps working: ``ID`` and ``BRIDGE``
answer, and every other access ends with ``apb_pslverr`` until ``BRIDGE`` bit
0 is set again. An access that was waiting for the core domain when the reset
came ends with ``apb_pslverr``, unless the core domain answered it before its
logic entered reset (see the *Resets* section of the interface). The core side
of the crossing leaves reset waiting for the request to be low, so a request
from before the reset is never carried out afterwards. A weight write that was
in progress when the reset came may or may not have reached the macros,
whatever its outcome, so repeat it after the reset.

An APB reset alone leaves the core domain as it is, so a running pass goes on
to its end. An access that was in its handshake when the reset came has taken
effect in the core domain exactly once or not at all.

Scan
----

Every flop is scanned. Each partition has four chains, and the top has three
on ``clk`` and one on ``pclk``. The 24 chains reach the top ports without
concatenation, numbered as in the *Scan* section of the interface. No chain
mixes clocks or ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable. In shift mode both clocks run at 100 MHz.

Clock gates and SRAM enables
----------------------------

Clock gating is a requirement of the block. Each gate below clocks the
registers named in its row and is open only in the cycles that the row gives,
and while ``scan_en`` is high. Every gate but the three of the APB crossing is
also open while the core reset is held. The crossing's gates ignore both
resets, so that a request that one side is still taking keeps its address,
data and response.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - registers
     - open when
   * - tile
     - ``u_array.g_gate[g].u_group_gate``, g = 0 to 3
     - activations, weights and sums of lane group ``g``
     - an array step is in one of the three stages that work in group ``g``
   * - tile
     - ``u_fetch.g_entry[n]``: ``u_own_gate``, ``u_sender_gate``,
       ``u_receiver_gate``
     - the three states of operand entry ``n``
     - that state is written into the entry
   * - tile
     - ``u_params.u_bias_gate``
     - biases
     - the biases are copied at pass start
   * - tile
     - ``u_params.u_config_gate``
     - requantization parameters and configuration slots
     - the parameters are copied at pass start, or a slot is written
   * - tile
     - ``u_requant.g_result[g]``: ``u_layer1_gate``, ``u_layer2_gate``
     - the layer-1 and layer-2 sums of group ``g``
     - group ``g``'s sums of that layer are captured
   * - tile
     - ``u_requant.u_stage_gate``
     - requantization pipeline
     - a requantization job or one of its three stages is valid
   * - tile
     - ``u_writeback.u_state_gate``
     - new edge state
     - a layer-2 output arrives
   * - aggregator
     - ``g_input[t].u_input.u_gate``
     - input FIFO of tile ``t``
     - a beat arrives or waits, or ``msg_ready`` must change
   * - aggregator
     - ``g_bank[b].u_bank.u_read_gate``
     - message of the read slot
     - a message is granted to bank ``b``
   * - aggregator
     - ``g_bank[b].u_bank.u_sum_gate``
     - sum register
     - a message is added, or a clear loads zero
   * - aggregator
     - ``u_readout.u_gate``
     - readout stage
     - a readout runs
   * - top
     - ``u_load.g_entry[n].u_entry_gate``
     - loader entry ``n``
     - an edge is taken into the entry
   * - top
     - ``u_load.g_tile[t].u_hold_gate``
     - edge being sent to tile ``t``
     - the loader passes an edge to tile ``t``
   * - top
     - ``g_fill[t].u_fill.u_stage_gate``
     - fill-bus stage of tile ``t``
     - a fill beat is offered to the stage or waits in it
   * - top
     - ``u_gather.u_write_gate``
     - node-state write data
     - a node-state beat is taken
   * - top
     - ``u_gather.g_response[t].u_stage_gate``
     - gather response stage of tile ``t``
     - a response arrives or waits
   * - top
     - ``u_drain.u_drain_gate``
     - drain
     - from DRAIN until the drain ends
   * - top
     - ``u_readout.u_readout_gate``
     - readout output stage
     - from READOUT until its last beat is taken
   * - top
     - ``u_apb.u_hold_gate``, ``u_bridge.u_capture_gate``,
       ``u_bridge.u_response_gate``
     - address, data and response held by the APB crossing
     - an access to the core domain is taken, its request is taken, or its
       response is stored

An SRAM macro is enabled only for the accesses below, once for each, and is
idle in every other cycle.

.. list-table::
   :header-rows: 1

   * - macros
     - accesses
   * - node-state banks (top)
     - a node-state beat taken on ``nl_*`` for a node of the bank, and a
       gather of a node of the bank (two gathers an edge in a pass)
   * - edge lists (tile)
     - an edge loaded into a slot of the macro, and such an edge in a pass
   * - edge states (tile)
     - an edge loaded into a slot of the macro, written with its high half,
       such an edge twice in a pass (fetch and write-back), and such an edge
       in a drain
   * - weights (tile)
     - an odd weight word for the macro, and in a pass over edges of the tile
       7 parameter rows at pass start and 32 rows an edge
   * - sum banks (aggregator)
     - 256 rows in a clear, a message to a node of the bank twice (read and
       write), and a node of the bank in a readout

The block is at rest when no command runs, no ``valid`` input and no
``apb_psel`` is high, and 16 ``clk`` cycles have passed since the last transfer
on any port and the end of the last APB access. At rest every clock gate is
closed and every SRAM idle.

The testbench checks these rules through the models of the gate cell and the
SRAM macros, which count into a package that the testbench reads. A gated
clock that pulses at rest, a gate other than the crossing's that stays shut
in a core reset, or a count of SRAM enables over a clear, pass, drain or
readout that differs from the table fails the run. The SRAM checks run in
every build, the sign-off command's included, because its benches take the
project's SRAM models. The gate checks run only where the project's model of
the gate cell is compiled (``make bench-watch``), because the sign-off
command simulates that kit cell from its own model.

Power
-----

The static IR-drop analysis takes fixed powers for the macros:

.. list-table::
   :header-rows: 1

   * - macro
     - power
     - per tile
     - aggregator
     - top
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 3.0 mW
     -
     -
   * - ``fakeram7_128x64``
     - 1.5 mW
     - 3.0 mW
     -
     -
   * - ``fakeram_256x64``
     - 2.5 mW
     - 5.0 mW
     -
     - 10.0 mW
   * - ``fakeram_256x128``
     - 4.0 mW
     -
     - 16.0 mW
     -
   * - total
     -
     - 11.0 mW
     - 16.0 mW
     - 10.0 mW

The four tiles, the aggregator and the top region together hold 32 macros
and 70 mW of macro power. The standard-cell power comes from the activity of
the workload run. Static IR drop is held to 0.6% in each partition and 2.4% at
the top, since the drops of the two levels add to at most 3%.

Partitions route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and
supply pins on M6. The top routes signals on M1 to M7, and M8 and M9 carry
power only. The top's M7 straps drop onto the partitions' M6, at a pitch that
leaves at least 70% of the M7 tracks for signals. The grid is fed from a bump
array on a 50 um pitch for each rail. Each bump is modelled as the points on
the M8 and M9 straps under a 16 um pad, with straps of at least 1.6 um there,
because a single point on thin M9 crowds the current. A grid-only IR run with
the macro powers above comes before placement.

Floorplan
---------

The die is 313.362 x 254.07 um (1.23:1). The tiles sit in two rows, and a
band between the rows holds the top region at the west and the aggregator at
the east. The band touches the west edge, so the node-state load and the
readout stay inside the top, and every tile touches the band.

.. code-block:: text

    y=254 +------------------------+---+------------------------+
          | u_tile0 (R0)           |   | u_tile1 (R0)           |  north: APB, scan
    y=181 +------------------------+---+------------------------+
          |   10 um channel                                     |
    y=171 +-----------------+----+------------------------------+
    west  | top region      |    | u_agg                        |
    nl_*  | node banks,     |    | four sum banks,              |
    rs_*  | gather, loader, |    | crossbar, readout            |
    clk   | APB             |    |                              |
    y=83  +-----------------+----+------------------------------+
          |   10 um channel                                     |
    y=73  +------------------------+---+------------------------+
          | u_tile2 (MX)           |   | u_tile3 (MX)           |  south: el_*, ed_*
    y=0   +------------------------+---+------------------------+
          x=0                    152 162  top region to 143,   313
                                          u_agg from 153

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - use
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.2
     - edge states (two a tile), node states (four in the top)
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.1
     - edge lists (two a tile)
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2
     - weights (two a tile)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - receiver sums (four in the aggregator)

Utilization counts standard cells, taps and macros over the core area. The
plan sized each outline from a cell estimate at 0.14 um2 a cell. At RTL freeze
the outlines were derived again from the measured areas: the cell area of the
synthesized netlist with its scan flops and taps, grown by the share that the
clock tree, hold buffers and repairs added in the previous final layout, plus
the macro area, over 0.56. The document *Wavellite-EUE floorplan* gives the arithmetic.

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate
     - outline at RTL freeze, or at the area recovery's freeze (um)
     - die area (um2)
     - final utilization
   * - ``eue_tile``
     - 22,000 cells, 145 x 73 um
     - 151.794 x 73
     - 11,081.0
     - 56.3%
   * - ``eue_agg``
     - 20,000 cells, 171 x 88 um
     - 160.326 x 88
     - 14,108.7
     - 56.1%
   * - ``eue_top``
     - 300 x 254 um
     - 313.362 x 254.07
     - 79,615.9
     - no target
   * - ``eue_tile_ar``
     - 3,002 um2 of cells, at most 10,790 um2
     - 147.69 x 73 (area recovery's freeze)
     - 10,781.4
     - 56.1%
   * - ``eue_agg_ar``
     - 1,900 um2 of cells, at most 13,890 um2
     - 155.466 x 88 (area recovery's freeze)
     - 13,681.0
     - 56.1%
   * - ``eue_top_ar``
     - at most 77,650 um2
     - 305.370 x 254.07 (1.20:1)
     - 77,585.4
     - no target

The die width is two tiles and one channel (151.794 + 9.774 + 151.794 =
313.362 um). The height is two tile rows, the band and two channels (73 + 10 +
88 + 10 + 73 um, rounded up to whole rows). The band's 88 um are set by the
84 um sum macro. The tile is wider than planned because its cells average
0.160 um2 rather than 0.14, and the aggregator narrower because it needs about
8,800 cells rather than 20,000. The top region takes the rest of the band less
the 10 um channel.

Partition layout
~~~~~~~~~~~~~~~~

In ``u_tile0`` (outer face north), the six macros stand in a row along the
outer face as three facing pairs, each pair with its pin edges toward a shared
channel. The edge-list pair is at the west end above the gather-request logic,
the weight pair in the middle above the MAC array, and the edge-state pair at
the east end above the write-back stage. The macros are 83.6 um wide in all
(2 x 8.36 + 4 x 16.72), which leaves 68.2 um of the tile's 151.8 um for the three
pin channels and the halos. The 42 um macros leave 31 um of full-width rows
along the inner face, and the 21.6 um weight pair leaves 51.4 um below it for
the array, into which the 128-bit weight bus drops straight from the middle
channel.

Inside the aggregator the four sum macros stand as two facing pairs, with each
pair's two bank pipelines in the channel between them. In the top region the
node banks stand as two facing pairs around the gather crossbar, with the APB
logic to the north and the loader to the south.

Pins and channels
~~~~~~~~~~~~~~~~~

Channels between partitions are 10 um. A tile has all its pins on its inner
face, which faces the band. Gather, fill, response, control, clock and scan
pins sit at the face's west end, and message pins at its east end. The
orientations (R0 in the north row, MX in the south row) keep these ends in
place. Where a tile's message pins do not land on the aggregator, the messages
run along the channel through one top register stage, which the aggregator's
FIFOs absorb. ``u_tile1`` and ``u_tile3`` reach the top region along the
channel, over 30 to 90 um. The APB and scan wires from the north edge cross
``u_tile0``, and the ``el_*`` and ``ed_*`` wires from the south edge cross
``u_tile2``, on M7, which runs vertically and is free over the partitions.

Timing budgets
--------------

Every partition port is registered. Each partition's constraints give the
outside 60% of the period, so a port path inside a partition has 0.5 ns less
the uncertainty. A path between two partitions is then two short port paths
and one top wire.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - partition input and output delay (max)
     - 0.75 ns
     - 60% of 1.25 ns for the outside
   * - partition input delay (min)
     - -55 ps
     - covers the 40 ps clock spread, the OCV on two trees and the 10 ps hold
       uncertainty, so the receiving partition pads its own port paths
   * - setup and hold uncertainty
     - 35 ps and 10 ps
     -
   * - macro clock to output
     - 218 ps (240 ps with the 10% derate on a typical-only view)
     - the aggregator's add from the macro output is the tightest path
       through a macro
   * - macro input hold
     - 50 ps
     -
   * - placement before RTL freeze
     - WNS within 5% of the period (62.5 ps)
     - slow corner, with scan flops, clock gates, OCV and uncertainty
   * - after the clock tree
     - WNS at least 0
     - before global routing

The top ports have their own budgets (see the integration notes). Every input
port is captured by a register. A ``ready`` input drives only the load
enables of a two-entry output stage, and a ``ready`` output comes from a
register loaded from the next state, so that it is exact in the cycle in which
the sender sees it. Flat hold across the hierarchy at the fast corner runs from
the first clock-tree views.

Functional ECO
--------------

The ECO revision can prune messages of low-scoring edges. It adds an 8-bit
threshold in slot 1 of the tile configuration window (bits ``[7:0]``, reset
value 0). A write reaches all four tiles, and a read returns ``u_tile0``'s
value. In the write-back stage the tile compares the threshold with feature 0
of the new state as unsigned numbers. A message whose feature 0 is below the
threshold is not sent, but its edge state is still written. A threshold of 0
sends every message, as the base revision does, and a threshold above 127
sends none. The end marker is sent after the last edge whatever happens to
that edge's message, so the aggregator and the top need no change. The ECO
revision reports revision 2 in ``CAPS``, so that software can tell whether
slot 1 holds a threshold.

The threshold gates only the push into the message FIFO and the count of
entries that the FIFO holds. Every write-back still releases the FIFO entry
that the array reserved for its edge. If a pruned edge kept its reservation,
four pruned edges would leave the array waiting for FIFO space that no
message fills, and the pass would never send its end marker. The state
write, the count of written edges and the end of the tile's pass do not
change.

The ECO is a script on the routed tile database. At most 200 cells of the
tile are added or moved by it, and its new flops join existing clock leaves
and scan chains. The base revision leaves room for it:
the spare slot decode and the write-back stage sit beside the edge-state
macros, the configuration registers' clock gate has a free leaf, and a scan
chain ends near that stage.

900 MHz grade
-------------

The ECO revision also comes in a 900 MHz grade (1.111 ns). Its RTL, ports,
register map and cycle behaviour are those of the ECO revision, and every
target other than the core clock period and the macro power for the IR
analysis (scaled by 900/800) is the 800 MHz one. Each level is synthesized and
laid out again at 1.111 ns on the 800 MHz outline, with the same pins and the
same macro and partition places, so that the chip's floorplan keeps the
footprint. The 800 MHz layouts stay as released.

The core period is set once for each grade, in ``constraints/grade_800.sdc``
and ``constraints/grade_900.sdc``, which every reader of a level's constraints
reads first. The partition port budgets follow the period as below.

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz
     - 900 MHz
     - rule
   * - partition input and output delay (max)
     - 750 ps
     - 666.6 ps
     - 60% of the period for the outside
   * - partition input delay (min)
     - -55 ps
     - -55 ps
     - fixed, since the clock spread, OCV and hold uncertainty it covers do
       not scale with the period
   * - top port budgets
     - 0.5, 0.6 and 4 ns
     - 0.5, 0.6 and 4 ns
     - fixed by the chip's floorplan
   * - crossing bounds at the top
     - 1.25 ns
     - 1.111 ns
     - one core period

A partition input path therefore keeps 444 ps less the 35 ps setup
uncertainty at 900 MHz, against 500 ps at 800 MHz, and it also carries the
hold padding that the -55 ps window needs at the fast corner. Hold buffers
cost setup at the slow corner, about 1.9 times their fast-corner delay in RVT
and 1.65 to 1.7 times in SLVT, so the grade repairs hold with SLVT buffers
(``HB*xp67`` SLVT) and pads the input pins with ``HB2xp67``.

The tile's utilization bounds its growth. The ECO tile uses 56.4% of its
10,816.5 um2 core, and the utilization target of 56% +-2 leaves about
170 um2 of cell area for the grade. Threshold-voltage swaps keep the
footprint, so they come first (SLVT at most 32% of cells), and upsizing,
buffering, register duplication and hold buffers share the 170 um2. The
placement check counts the growth after placement as 9.3% of the placed cell
area in the tile and 24.5% in the aggregator, the shares measured on the
800 MHz layouts.

Low-power implementation
------------------------

The ECO revision also comes as a low-power implementation at 800 MHz. Its
function, ports, register map and cycle behaviour are those of the ECO
revision, and every limit of the 800 MHz revisions holds. Each level is laid
out again on the ECO revision's outline, with its pins, pin order and macro
and partition places. Three changes take the power down:

- Each of the 32 SRAMs has a clock gate of its own, enabled by the SRAM's
  ``ce``. The SRAM clock rests high, falls in the middle of the cycle before an
  access and rises at the access edge, so the macro sees one falling and one
  rising edge for each access and none in an idle cycle. The gate is a latch
  that is open while ``clk`` is high and an OR gate (``eue_sram_clock_gate``),
  and it opens in scan shift as every other gate does. The enable has half a
  period to reach the latch. The change is a patch to the ECO revision's RTL
  (``lp/rtl.patch``), described in ``lp/README.rst``.
- Synthesis gates the clocks of registers that share an enable, 32 bits or
  more to a gate, and the scan step ties those gates' test enables to
  ``scan_en``.
- The clock tree's leaves drive from 6x buffers in the tile and at the top,
  and from 4x buffers in clusters of up to 30 registers in the aggregator, in
  place of 12x ones.

A free-running SRAM clock costs about 2.15 mW per macro on the kit's SRAM
model, which charges each clock transition whether or not the macro is enabled
and has no enable-dependent power. Every SRAM power figure, and so every
saving from the SRAM gates, is an estimate on that model.

The bounds below come from the ECO revision at 800 MHz on the same workload,
period and SRAM figures, as run R21 signs it off (``eue_tile_eco``,
``eue_agg`` and ``eue_top_eco``). Standard-cell power is ``power_mw`` less
``macro_power_mw``, which holds the SRAMs (their Liberty power and the fixed
figures of the IR analysis) and, at the top, the partitions with the power of
their own runs.

.. list-table::
   :header-rows: 1

   * - level
     - ``power_mw``, ECO revision
     - at most (85%)
     - standard cells, ECO revision
     - at most (90%)
   * - tile
     - 28.917 mW
     - 24.579 mW
     - 4.176 mW
     - 3.758 mW
   * - aggregator
     - 26.078 mW
     - 22.166 mW
     - 0.947 mW
     - 0.852 mW
   * - top, with its partitions
     - 162.943 mW
     - 138.501 mW
     - 2.060 mW
     - 1.854 mW

The outlines are fixed, so the utilization target of 56% +-2 is a floor as
well as a ceiling for each partition. With the macros and tap cells of the
ECO revision's layouts, the tile's cell area must stay between 2,935 and
3,368 um2 (3,193.6 um2 in the ECO revision) and the aggregator's between
1,732 and 2,283 um2 (2,021.7 um2). Cells are never added to stay above the
floor.

Setup slack of at least +10 ps at the slow corner and hold slack of at least
+5 ps at the fast corner, at every level and across the hierarchy, are the
project's own bars for this implementation. They stand as goals of each level's
configuration and as margins of the flat timing check. The flat check counts a
latch that borrows at the end of its borrowed path. The level figure
``setup_slack_ns`` reads zero at each SRAM gate latch's D pin, since the timer
gives a borrowing latch zero slack there, so that goal is listed as not met and
the margin of the gates shows in their clock-gating checks.

Spare cells
-----------

The spare-cell revision is the ECO revision at 800 MHz, laid out again with
spare cells at every level (``eue_tile_sp``, ``eue_agg_sp`` and
``eue_top_sp``). Its function, ports, register map and cycle behaviour are
those of the ECO revision, and ``CAPS`` still reads 0x0000_0210. Each level
keeps the ECO revision's outline, pins, pin order and macro and partition
places, and every 800 MHz limit holds. A later functional change can then be
made in the metal and via layers alone, by rewiring spares that already stand
in the rows.

Spares take about 2% of each level's own standard-cell area, measured at
placement before the spares go in, so the tile's utilization rises by about
0.6 points and each partition stays within 56% +-2. Reach comes before area:
where the registers need more clusters to have one within 20 um, the level
takes them, as the top does (29 clusters, 2.38%), or holds smaller ones, as
the aggregator does.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells at placement
     - spares
     - clusters
     - spare flops
   * - tile
     - 3,060.7 um2
     - 489 cells, 61.5 um2 (2.01%)
     - 23
     - 48
   * - aggregator
     - 1,819.8 um2
     - 308 cells, 37.6 um2 (2.06%)
     - 28
     - 28
   * - top, its own rows
     - 2,616.9 um2
     - 493 cells, 62.2 um2 (2.38%)
     - 29
     - 58

The mix follows what the kit's cells make of small logic changes. The kit has
no multiplexer cell, so a selection is built from AOI22 and OAI22 gates and
inverters. No clock-gate cell is a spare, because the testbench counts the
clock-gate cells of the design.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use
   * - ``inv``
     - ``INVx1``
     - select polarity, inversion between AOI and OAI levels
   * - ``buf``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - fanout of select lines, a delay or a repeater for a changed path
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - decodes, load enables, resets
   * - ``aoi22``, ``oai22``, ``ao22``
     - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - two-way selections and read-back multiplexing
   * - ``xor2``
     - ``XOR2x1``
     - compares and parity
   * - ``flop``
     - ``SDFHx1``
     - a new register bit, with its scan
   * - tie
     - ``TIELOx1``
     - one a cluster, holding every spare input of the cluster low

A usual cluster holds 2 flops, 3 inverters, 2 buffers, 2 NAND2, 2 NOR2,
2 AOI22, one OAI22, one AO22 and one XOR2 (2.14 um2). The aggregator's
registers spread over its banks, so it takes more clusters of one cell a kind
(1.34 um2). Clusters stand where the level's registers are, so that every
register has a cluster within 20 um: the stage picks cluster places among the
registers by a k-means spread and adds clusters until every register is within
18 um of one, which leaves room for the legalizer. Each cluster then sits on
the register nearest the middle of the registers that it serves, which lies in
the rows.

Two clusters of the tile are sized for the first metal-only change (see
*Metal-only change*), as the kit's cells map it: ``wb`` beside the write-back
stage holds 36 AOI22, 14 OAI22, 12 inverters, 8 ``BUFx4``, 4 NAND2, 4 NOR2,
2 AO22, 2 XOR2 and 2 flops, for a 7-bit eight-way selection whose select lines
have fanouts of 28, 14 and 7 in both polarities. ``cfg`` beside the
configuration registers holds 4 flops with gates for their load enable, reset
and read-back.

Spares are placed after the standard cells and before the clock tree, in a
layout stage of their own (``6_spare``) with its checkpoint. The legalizer
moves only the spares, with every other cell locked. Each spare's name
starts with ``spare_`` and names its cluster and kind
(``spare_wb_aoi22_3``). Inputs are tied low, outputs are left open, and the
spare gates, tie cells and tie nets are marked so that sizing, buffering, hold
repair and removal leave them alone. The spare flops are marked only once the
clock tree is built, because the tree builder stops on a marked sink.

A spare flop has its D tied low, its clock on the ungated core clock ``clk``
and its scan enable on ``scan_en``, and it is spliced into the scan chain
beside it, ahead of the nearest chain flop on the ungated ``clk``, so that its
scan step needs no hold repair. A register made from spares therefore keeps
its scan and its clock, and takes its load enable and synchronous reset from
spare gates. The spare flops add 48, 28 and 58 sinks to the ungated trees of
the tile, the aggregator and the top, about 1% of each level's registers, and
lower the share of flops behind a clock gate from 73.9% to 73.2% in the tile,
from 86.3% to 85.4% in the aggregator and from 73.8% to 72.5% at the top.
The clock power at the typical corner reads 1.216, 0.462 and 0.971 mW against
the ECO revision's 1.188, 0.428 and 0.941 mW, which also holds the new
synthesis and layout of each level (run R26).

Each tile's ``CAPS`` revision field (bits ``[15:8]``) comes from tie cells of
its own, one ``TIEHIx1`` and one ``TIELOx1`` for each bit
(``u_writeback.u_revision``), so that a metal-only change can move a bit to
the other cell and raise the revision. Synthesis keeps both cells of each bit,
and layout marks them like the spares. The function is unchanged: the change
is a patch of the ECO revision's RTL (``sp/rtl.patch``) that replaces the
constant revision by the tie cells, with the revision still 2.

The project's spare check reads each level's final layout and reports the
count of each spare kind, the cluster sizes, the largest distance from a
register to a cluster, that every spare input is tied and every spare output
open, and that every spare flop is on a chain. The placed spare-cell tile is
proved equal to the ECO revision's RTL in two steps, with the unused spare
flops left unread in the second step.

Metal-only change
-----------------

Revision 3 of the tile prunes on a feature of the new state that software
chooses, where the ECO revision always takes feature 0. Slot 2 of the tile
configuration window becomes ``FEATURE``, a 3-bit select with reset value 0.
In the write-back stage the tile compares feature ``FEATURE`` of the new state
(bits ``[8f+7:8f]`` for select ``f``, 0 to 127 like every new feature) with
``THRESHOLD`` as unsigned 8-bit numbers. A message whose selected feature is
below the threshold is not sent, and its edge state is still written. Only the
feature that enters the compare changes. The threshold still gates only the
push into the message FIFO, every write-back still releases its reservation,
and the end marker still follows each tile's last edge, so a pass takes the
same cycles at any select and threshold, to within the cycles by which two
passes over one graph can differ (see the *Counters* section of the
interface).

``FEATURE`` keeps bits ``[2:0]`` of a write, ignores bits ``[31:3]`` and reads
them as 0. It behaves as ``THRESHOLD`` does. A write reaches all four tiles
and applies from the next pass, a write during a pass or a drain ends with
``apb_pslverr`` and changes nothing in any tile, and a write during a clear or
a readout is taken. The core reset clears the select in every tile, and the
APB reset keeps it. Slots 3 to 15 stay spare. ``CAPS`` reads 0x0000_0310
(revision 3, 16 lanes).

With ``FEATURE`` at 0 every output of revision 3 is the ECO revision's, bit for
bit and cycle for cycle, so software written for revision 2 runs unchanged.
The select takes a spare slot rather than the free bits ``[31:8]`` of
``THRESHOLD``, because software for revision 2 may write any value to those
bits, and such a write would then change the select. For the same reason a
write of ``THRESHOLD`` never changes ``FEATURE``.

Revision 3 is made on the routed spare-cell tile in the metal and via layers
alone: no cell is added, removed, moved or resized, and the base layers and
M1 stay as they are. The RTL writes the select register as spares build it,
on the ungated clock with a load enable and a synchronous reset. The changed
RTL is synthesized onto the spare kinds, the patch is mapped onto named
spares beside the write-back stage and the configuration registers, the
load of revision bit 0 moves from its low tie cell to its high one, and only
the changed nets are routed again. A path that the change leaves short of
its period or its hold is mended in metal, with a spare buffer or on upper
layers. The changed tile is proved equal to the changed RTL in two steps,
with the three flops paired to their RTL names and the unused spares left
unread, and the via and metal layers that the change touches are listed
from the two GDS files. The top keeps the spare-cell top's layout, with the
changed tile in all four places.

Area recovery
-------------

The ECO revision at 800 MHz is implemented again for die area, as
``eue_tile_ar``, ``eue_agg_ar`` and ``eue_top_ar``. Its RTL is the ECO
revision's, unchanged, and so are its function, ports, register map, cycle
behaviour, pin faces and pin order, macro arrangement and partition
arrangement; ``CAPS`` reads 0x0000_0210. The partitions stay at 56%
utilization, which is set for die cost, so only less standard-cell area can
make an outline smaller. A partition's height is set by its macros (73 and
88 um), so its width shrinks. The top is two tile widths and a channel wide,
at the same height, so its die follows the tile's width, and the aggregator's
width only moves the boundary between it and the top region in the band.

Goals
~~~~~

Cell area is the sign-off figure ``cell_area_um2``, the standard cells less
the tap cells. The goals are 6% below the ECO revision's figures of run R21,
and the die ceilings follow from them through the outline formula of
*Floorplan* at 56.0%. Every other 800 MHz limit stands: flat setup of +10 ps
and hold of +3 ps across the hierarchy, SLVT at most 32% of cells, IR drop
within 0.6% in each partition and 3% together, boundary clock spread within
40 ps, no global-route overflow in a macro channel, no SRAM pin-access error,
scan through every chain, the four-state run, the throughput goal and the
mutant and coverage bars. The partitions' input hold window of -55 ps stays,
since it covers the measured clock spread, OCV and the hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - aggregator
     - top
   * - ``cell_area_um2``, ECO revision (R21)
     - 3,193.6
     - 2,021.7
     - 2,585.8 (own cells)
   * - ``cell_area_um2``, at most
     - 3,002
     - 1,900
     - 2,430
   * - die area, at most (um2)
     - 10,790
     - 13,890
     - 77,650
   * - utilization (own check)
     - 55.5 to 56.5%
     - 55.5 to 56.5%
     - no target
   * - ``setup_slack_ns`` at SS, at least
     - +0.010
     - +0.010
     - +0.010
   * - ``hold_slack_ns`` at FF, at least
     - +0.003
     - +0.003
     - +0.003
   * - ``power_mw``, at most (the ECO revision's, R21)
     - 28.917
     - 26.078
     - 162.943

Each configuration holds these as goals, with the die area in the tight
window of the 800 MHz files once the outline is fixed, and holds every pin's
order on its face against the ECO revision's final layout
(``[frozen]`` ``pin_order``). The project's outline check holds the top's
aspect within 1.15 to 1.25 and every channel at 10 um or less.

Area table
~~~~~~~~~~

``make area-table`` (``scripts/area_table.py``) reads a level's final netlist
and the kit's cell sizes, and sums the standard cells by class and by unit.
On the ECO revision's final layouts (R21's, rebuilt byte for byte by R28) it
gives, in um2 and as a share of all standard cells with the taps:

.. list-table::
   :header-rows: 1

   * - class
     - tile
     - aggregator
     - top (own cells)
   * - registers
     - 1,720.9 (52.6%)
     - 914.2 (43.1%)
     - 1,182.9 (43.7%)
   * - clock gates
     - 5.8 (0.2%)
     - 3.4 (0.2%)
     - 5.3 (0.2%)
   * - clock tree buffers
     - 70.1 (2.1%)
     - 42.3 (2.0%)
     - 61.7 (2.3%)
   * - hold buffers
     - 135.2 (4.1%)
     - 258.2 (12.2%)
     - 82.2 (3.0%)
   * - repeaters
     - 87.0 (2.7%)
     - 105.0 (5.0%)
     - 502.4 (18.6%)
   * - combinational
     - 1,173.7 (35.9%)
     - 697.2 (32.9%)
     - 751.3 (27.8%)
   * - taps and tie cells
     - 77.8 (2.4%)
     - 99.7 (4.7%)
     - 121.3 (4.5%)
   * - standard cells without taps
     - 3,193.6
     - 2,021.7
     - 2,585.8

The 6% (192, 122 and 156 um2) must come from these classes:

- Registers give nothing. Their count is fixed by the RTL and the scan plan,
  and 4,694 of the tile's 4,720 scan flops are already the smallest one,
  ``SDFHx1``.
- Combinational logic gives most. Synthesis and the layout's repairs were
  barred from the small ``xp`` and ``x1p`` gates, so an inverting function
  took a larger gate or a gate and an inverter (``OAI22x1`` is 0.146 um2,
  ``OAI22xp33`` 0.087 um2). Off the critical paths, repairs that give the
  slack beyond the setup margin back as smaller cells take more.
- Hold buffers give a share, most in the aggregator, where 2,227 of its 4,041
  are chains at the input pins for the -55 ps window. An ``HB4xp67`` gives
  37.8 ps at the fast corner for 0.102 um2, an ``HB1xp67`` 14.8 ps for
  0.058 um2: 1.5 times the delay for each um2, so the pads take the longest
  buffer that the miss still needs.
- Repeaters give most at the top, where they are 18.6% of its cells: 2,055
  buffers after global routing cure nets over the partitions against their
  neighbours' coupling, which no limit of this specification asks for, and
  3,970 come from timing-driven placement and setup repair, on a top that
  ends with 137 ps of setup slack.
- Clock tree buffers give a little with 6x leaf buffers in place of 12x, as
  in the low-power implementation.
- Clock gates come from the RTL, and taps and tie cells from the rows and the
  tap distance, which shrink with the outline.

Implementation
~~~~~~~~~~~~~~

Each level takes the ECO revision's settings with these changes, each judged
on the trial's placed and globally routed layout (run R29):

- Synthesis and the repairs may choose the small ``xp`` and ``x1p`` gates.
- Timing-driven placement and setup repair give slack beyond the setup margin
  back as smaller cells, and the repairs add no buffers against coupling.
- The input pins are padded with the longest hold buffer that the miss still
  needs, from ``HB4xp67`` down to ``HB1xp67``.
- The clock tree's leaves drive from 6x buffers.
- Each partition's pins keep their face and order, and move along their face
  in proportion to the narrower width, onto the tracks of their layer.
- In the aggregator each bank pair stands nearer its end of the row, the west
  pair 1.728 um and the east pair 1.296 um left of the ECO revision's places,
  so that 12.76 um stay between the pairs; with the gap at 9.8 um, M2 and M4
  overflowed by a track at the head of the east channel beside bank 0. Each
  shift is a whole multiple of 0.432 um, so every bank's pins meet the site
  grid and the M4 and M5 tracks as in the ECO revision; at other places the
  router left M4 line ends 38 nm from a bank's pin vias, under the 40 nm of
  the kit's rule. The aggregator holds back 25% of M2 and 15% of M4 for
  detailed routing, in place of 30% and 20%.

No RTL change is made, so the placed tile is proved equal to the ECO
revision's RTL in two steps, as the other implementations' tiles are, and the
locked testbench judges the same RTL.

Outlines
~~~~~~~~

Each outline is fixed from the level's trial, as this implementation's
freeze, before its final layout:

- The tile: 3,069.1 um2 of cells and taps and 2,829.0 um2 of SRAMs fill
  56.06% of a core of 2,713 sites (146.502 um) on 266 rows in a die of
  147.69 x 73 um (10,781.4 um2). The outline formula at exactly 56.0% gives
  147.852 um, a die of 10,793.2 um2 over the ceiling, so the tile keeps the
  widest whole-site outline within it.
- The aggregator: 1,869.4 um2 of cells and taps and 5,617.9 um2 of SRAMs at
  56.0% need a core of 13,370 um2, 2,857 sites (154.278 um) on 321 rows, a
  die of 155.466 x 88 um (13,681.0 um2). Its final layout fills 56.09%.
- The top: two tiles and a snapped channel, 305.370 x 254.07 um
  (77,585.4 um2, 1.20:1), with channels of 9.99 um.

Verification
------------

The reference model (``model/eue_model.py``) computes every new state and sum
bit for bit from this specification. Its generator writes the test cases in
``tests/cases``, and its self-test checks the arithmetic against hand-worked
examples.

The self-checking testbench ``eue_tb`` runs at the top and checks the
partitions where they stand. Each run fails on any mismatch with the model's
expected values.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - passes over ``workload1024`` and ``workload2048``, every state and sum
       checked. Prints ``FIGURE edge_cycles X``, where X is the difference of
       the two ``PASS_CYCLES`` values divided by 1,024, and fails if X is above
       8.0 or ``STALL_CYCLES`` is not zero. Gives the activity for power.
   * - ``backpressure``
     - random ``ready`` and ``valid`` gaps on ``nl_*``, ``el_*``, ``rs_*`` and
       ``ed_*``, with no beat lost or repeated
   * - ``counts``
     - passes of 0, 1, 3 and 2,048 edges, each ending with pass done
   * - ``saturation``
     - the ``saturation`` case, with sums that saturate at 32,767 and back to
       back messages to one receiver from one tile
   * - ``apb_errors``
     - every error outcome of the register map, and the pairing of even and
       odd weight words
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic, in each phase of
       the APB crossing, and an access in the first cycle after it ends
   * - ``reset_apb``
     - ``presetn`` alone at its minimum length in each cycle of an access's
       handshake, during a pass, and during a tile-window read held by a pass
       or by a stalled drain, and an access in the first cycle after it ends,
       served within 16 wait states
   * - ``reset_both``
     - both resets at their minimum length from a random start state, then a
       pass
   * - ``scan_start``
     - a pass right after a scan shift of random data and a reset
   * - ``ordering``
     - commands and writes in every phase of another command, with each
       refusal checked, and a START in the first cycle after a clear ends
   * - ``iterations``
     - passes of iterations 0, 1 and 2 on one edge list, each reading the
       states that the previous pass wrote, and the ``iteration2`` case
   * - ``random``
     - random graphs and weights, every edge compared with the model
   * - every run
     - the SRAM models count each macro's enabled cycles, and the counts over
       every clear, pass, drain and readout must equal those of *Clock gates
       and SRAM enables*. At rest no SRAM may be enabled and no gated clock
       may pulse, and in a core reset every gate but the crossing's must
       pulse. The gate checks run only where the gate cell's model is
       compiled.
   * - ``workload``, ECO step ``workload``
     - passes over ``prune1024`` and ``prune2048`` at a threshold of 64,
       every state and sum checked. Prints ``FIGURE edge_cycles_pruned X``
       and fails if X is above 8.0 or ``STALL_CYCLES`` is not zero.
   * - ``counts``, ECO step ``pruning``
     - one 256-edge graph at thresholds 0, 1, 64, 127, 128 and 255. Every
       tile holds edges with feature 0 of 0, 1, 63, 64, 126 and 127, so
       feature 0 equal to the threshold and one below it meet in each pass.
       Then ``prune_tiles``, with every edge of one tile pruned and the last
       edge of another, and ``prune_empty``, with two tiles that have no
       edges. ``PASS_CYCLES`` must not change with the threshold.
   * - ``apb_errors``, ECO step ``window``
     - slot 1 read back with random upper bits, writes to every other slot,
       threshold writes refused during a pass and a drain, and a threshold
       read held through a pass, each followed by a pass that must prune in
       all four tiles
   * - ``reset_core`` and ``reset_apb``, ECO steps of the same names
     - each reset alone at its minimum length with a threshold set, in
       mid-pass and while idle, and a threshold access in the first cycle
       after it. The core reset clears the threshold in every tile, and the
       APB reset leaves it, also in each ``pclk`` cycle of a threshold write.

The ECO revision's testbench runs the steps above after the runs that they
name, and the reference model of that revision writes the cases with a
threshold. The *Wavellite-EUE ECO revision* document describes both.

Beside the testbench, a four-state simulation runs from power-up through the
first pass and fails if any control output is unknown after reset or any
register read returns an unknown bit, and a scan
simulation shifts a pattern through every chain.

Before the aggregator's RTL, two Murphi models in ``model/murphi`` check the
protocols at the smallest size at which requests collide. The first covers the
message links through the FIFOs and the crossbar with their end markers, and
treats a message that a state does not expect as an error. The second follows
the bank's read-modify-write pipeline cycle by cycle, with its forwarding,
clear and reset. Both check ownership, data, order and freedom from deadlock.
You run them with ``make model``.

Findings of the protocol models
-------------------------------

Two Murphi models check the aggregator's message link and its bank pipeline
at the smallest size at which requests collide. The document *Aggregator
models* gives their sizes, what each leaves out, and how to run them
(``make model``, outside CI). Both pass.

Writing them settled these rules, which the aggregator follows:

* A clear lets the input FIFOs, the pin registers and the bank pipelines
  empty before it writes zero. A message taken up to the edge after the one
  that accepts the clear is added and then erased. The model takes both at
  one edge, which differs from the RTL by the pin register alone.
* ``msg_ready`` is low from the edge after the one that accepts a command
  until the command ends.
* An end marker leaves its FIFO from the head in any cycle and uses no bank.
* ``pass_done`` waits until no bank holds a message in its read or sum stage.
* The compare forwards only when the previous read slot held a message, and
  reset clears that valid bit.
* Reset does not gate the macro enable, so a write driven in the last cycle
  before a reset still lands, and messages in flight are lost.

Each counterexample found by breaking one of these rules is covered as
follows.

.. list-table::
   :header-rows: 1

   * - broken rule
     - counterexample
     - covered by
   * - ``msg_ready`` ignores a command
     - a message is taken while the clear writes zero
     - the aggregator unit testbench, which drives a clear while messages
       wait, since the top refuses CLEAR during a pass
   * - the clear writes at once
     - the clear and a message's read use one bank in one cycle
     - the aggregator unit testbench (clears with messages in flight)
   * - ``pass_done`` ignores the banks
     - the pulse comes while the last message is in its sum stage
     - workload, saturation and counts, which read every sum after done
   * - fixed priority
     - one tile's message waits forever
     - workload and random (every tile's messages are summed)
   * - no forwarding
     - of two back-to-back messages to one row only the second is added
     - saturation (ten back-to-back edges to node 6 in one tile)
   * - compare without its valid bit
     - after a reset the first message to a row adds to a stale sum
     - reset_core and reset_both, which pass after a reset
