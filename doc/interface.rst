Wavellite-EUE interface
=======================

Wavellite-EUE updates the edges of a graph of up to 1,024 nodes and 2,048
edges in one pass. You load node states, edges and MLP weights through the
ports below, start a pass over APB, and read back the receiver sums and the
new edge states. This document gives every port and register of the block and
of its two partitions, with the outcome wherever two requests can meet on one
address or resource. The specification gives the pipeline and the arithmetic.

Conventions
-----------

Every bus is little-endian: feature ``k`` of a node or edge state lies in bits
``[8k+7:8k]`` and is a signed INT8. Feature ``k`` of a receiver sum lies in bits
``[16k+15:16k]`` and is a signed INT16.

Every stream is a valid/ready link. A beat is transferred in each rising edge
of ``clk`` at which both ``valid`` and ``ready`` are high. A sender never drops
``valid`` or changes the data of a beat before it is transferred. A receiver
may raise or drop ``ready`` at any time, with or without ``valid``.

Every output port is driven by a register. At the partitions, every input
port except a ``ready`` is captured by a plain register at its pin, with no
enable and no logic ahead of it, and a registered ``ready`` leaves room for the
beat in that register and one more. At the top, every such input is captured
by the first register stage behind its pin. A ``ready`` input drives the load
enables of the output stage that it controls and nothing else. A ``ready`` output comes from a
register that is loaded from the receiver's next state, so it is exact in the
cycle in which the sender sees it. No beat is in flight behind a falling
``ready``, and no beat is taken twice. Each output stage holds two entries, the
port register and one behind it, so that the logic feeding it sees a
registered ``ready`` of its own.

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
passes a two-stage synchronizer and one register before it reaches the logic,
so every ``ready`` and ``valid`` output on ``clk`` is low from the fourth rising
edge of ``clk`` after ``rst_n`` falls, and stays low until the logic leaves
reset, three or four edges after the pin rises. ``presetn`` passes only its
two-stage synchronizer, so ``apb_pready`` is low from the third ``pclk`` edge
after ``presetn`` falls. A transfer offered before these edges is taken or
refused as in normal operation.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``nl_valid``, ``nl_ready``
     - in, out
     - 1, 1
     - west
     - node-state load handshake
   * - ``nl_index``
     - in
     - 10
     - west
     - node number
   * - ``nl_data``
     - in
     - 64
     - west
     - node state
   * - ``rs_valid``, ``rs_ready``
     - out, in
     - 1, 1
     - west
     - receiver-sum readout handshake
   * - ``rs_index``
     - out
     - 10
     - west
     - node number of the sum
   * - ``rs_data``
     - out
     - 128
     - west
     - receiver sum, eight INT16
   * - ``el_valid``, ``el_ready``
     - in, out
     - 1, 1
     - south
     - edge-load handshake
   * - ``el_data``
     - in
     - 84
     - south
     - ``[9:0]`` sender, ``[19:10]`` receiver, ``[83:20]`` edge state
   * - ``ed_valid``, ``ed_ready``
     - out, in
     - 1, 1
     - south
     - edge-state drain handshake
   * - ``ed_data``
     - out
     - 64
     - south
     - edge state
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous to ``pclk`` at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - north
     - scan chains, see Scan

Streams
-------

Node-state load (``nl_*``)
  Each beat writes ``nl_data`` as the state of node ``nl_index``. ``nl_ready``
  is low while a pass runs and while the core domain is in reset. Two beats to
  one node leave the later one in place. Node states keep their values across
  passes and are read by the gathers of every later pass.

Edge load (``el_*``)
  Each beat writes the next edge, starting at edge 0 after a write of
  ``EDGE_COUNT``. Edge ``e`` goes to tile ``e mod 4``, slot ``e div 4``.
  ``el_ready`` is low while a pass or a drain runs, while the core domain is
  in reset, and once ``LOAD_COUNT`` equals ``EDGE_COUNT``. Edges are loaded
  once for many passes, since each pass writes the new edge states in place.

Edge-state drain (``ed_*``)
  A ``DRAIN`` command presents the states of edges 0 to ``EDGE_COUNT`` - 1 in
  order, one beat an edge. The drain ends when its last beat is taken.

Receiver-sum readout (``rs_*``)
  A ``READOUT`` command presents the sums of nodes 0 to ``NODE_COUNT`` - 1 in
  order, with ``rs_index`` giving the node. The readout ends when its last beat
  is taken.

Register map
------------

All registers are 32 bits wide. Registers marked ``pclk`` are served by the APB
domain alone and answer while the core domain is in reset. Every other access
crosses into the core domain by a request/acknowledge handshake, which inserts
wait states (``apb_pready`` low). Such an access ends with ``apb_pslverr``
while the core domain is in reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
   * - 0x000
     - ``ID``
     - R
     - pclk
     - 0x4555_4531
   * - 0x004
     - ``BRIDGE``
     - R
     - pclk
     - bit 0: core domain out of reset
   * - 0x008
     - ``EDGE_COUNT``
     - RW
     - core
     - ``[11:0]`` edges in the graph, 0 to 2,048; a write also sets ``LOAD_COUNT`` to 0
   * - 0x00C
     - ``NODE_COUNT``
     - RW
     - core
     - ``[10:0]`` nodes to read out, 0 to 1,024
   * - 0x010
     - ``COMMAND``
     - W
     - core
     - ``[2:0]`` 1 START, 2 CLEAR, 3 READOUT, 4 DRAIN; ``[5:4]`` iteration for START; reads as 0
   * - 0x014
     - ``STATUS``
     - R
     - core
     - bit 0 pass running, 1 clear running, 2 readout running, 3 drain running, 4 pass done
   * - 0x018
     - ``PASS_CYCLES``
     - R
     - core
     - compute cycles of the last pass
   * - 0x01C
     - ``STALL_CYCLES``
     - R
     - core
     - cycles of the last pass in which any tile's array stalled
   * - 0x020
     - ``LOAD_COUNT``
     - R
     - core
     - ``[11:0]`` edges loaded since the last write of ``EDGE_COUNT``
   * - 0x100 to 0x13C
     - tile window
     - RW
     - core
     - 16 slots, see Tile configuration window
   * - 0x800 to 0xFFC
     - weight window
     - W
     - core
     - 512 words, see Weights and biases

An access to any other address ends with ``apb_pslverr`` and changes nothing.
A write of ``EDGE_COUNT`` whose 32-bit value is above 2,048, or of
``NODE_COUNT`` whose 32-bit value is above 1,024, ends with ``apb_pslverr`` and
changes nothing (0x1000_0003 is refused by both).
A read of ``COMMAND`` returns 0 without an error. A read of the weight window
ends with ``apb_pslverr`` and returns 0.

Commands
~~~~~~~~

A write of ``COMMAND`` starts one operation. Bit 3 and bits ``[31:6]`` are
ignored, and so is the iteration of CLEAR, READOUT and DRAIN. The write ends
with ``apb_pslverr`` and starts nothing while any of the four running bits of
``STATUS`` is set, when the operation code is not 1 to 4, or for START with
iteration 3.

START
  Copies ``EDGE_COUNT`` and the iteration into the core's pass registers,
  clears ``PASS_CYCLES``, ``STALL_CYCLES`` and the done bit, and runs the pass.
  START does not compare ``LOAD_COUNT`` with ``EDGE_COUNT``: a slot that was
  not loaded is processed with whatever it holds. Only START and the core
  reset clear the done bit.
  The pass ends when every tile has written back its last edge and the
  aggregator has added every message sent and taken all four end markers. The
  done bit is then set and the running bit cleared.
CLEAR
  Writes zero to all 1,024 receiver sums. Takes 256 cycles.
READOUT
  Streams ``NODE_COUNT`` sums on ``rs_*``. A count of 0 ends at once.
DRAIN
  Streams ``EDGE_COUNT`` edge states on ``ed_*``. A count of 0 ends at once.

Because a command is refused while another runs, a clear or a pass never
overwrites sums that a readout is still delivering, and an edge load or pass
never overwrites states that a drain is still delivering.

Writes during a pass
~~~~~~~~~~~~~~~~~~~~

While a pass or a drain runs, writes of ``EDGE_COUNT``, the tile window and
the weight window end with ``apb_pslverr`` and change nothing. While a readout
runs, writes of ``NODE_COUNT`` do the same. A write of a read-only register
outside the tile window ends with ``apb_pslverr`` and changes nothing.

All reads are allowed at any time. A read of the tile window during a pass or
a drain is held with wait states until the pass or drain ends, because the
tiles take no fill operation while they work. START, DRAIN and writes of
``EDGE_COUNT`` are held with wait states until every edge already taken from
``el_*`` has reached its tile, and ``el_ready`` and ``nl_ready`` are low while
they wait.

Counters
~~~~~~~~

``PASS_CYCLES`` counts the core cycles from the cycle after START takes effect
up to and including the last edge-state write-back of any tile. A pass of 0
edges reads 0.
``STALL_CYCLES`` counts the cycles of the pass in which at least one tile had
an edge ready for its array and could not start or continue it. Read during
a pass, each gives the count so far. Both hold their value after the pass and
are cleared by the next START.

When ``STALL_CYCLES`` reads zero and each tile holds at least two edges, a
pass over a graph and a pass over the same graph twice over differ in
``PASS_CYCLES`` by 32 cycles for each edge that the fullest tile gains (8
cycles an edge when the edge count is a multiple of four), to within six
cycles. The first edge of each tile waits for its two gathers, and each of
them can wait up to three cycles for the other tiles at its node bank. Because
the bank arbiters keep their state from one pass to the next, two passes over
one graph can also differ by up to six cycles.

Tile configuration window
~~~~~~~~~~~~~~~~~~~~~~~~~

The window has 16 word slots at 0x100 + 4 x slot. A write goes to all four
tiles and ends without an error, whatever the slot. A write to ``CAPS`` or to
a spare slot changes nothing. A read returns the slot of ``u_tile0``. Which
slots are spare depends on the revision, which ``CAPS`` gives: the base
revision, the ECO revision, or revision 3, the metal-only change of the
spare-cell tile.

.. list-table::
   :header-rows: 1

   * - slot
     - name
     - access
     - content
   * - 0
     - ``CAPS``
     - R
     - ``[7:0]`` lanes of the MAC array (16), ``[15:8]`` revision: 1 in the
       base revision, 2 in the ECO revision, 3 in revision 3. ``CAPS`` reads
       0x0000_0110, 0x0000_0210 and 0x0000_0310.
   * - 1
     - ``THRESHOLD`` in the ECO revision and revision 3, spare in the base
       revision
     - RW in the ECO revision and revision 3
     - ``[7:0]`` pruning threshold, reset value 0. Bits ``[31:8]`` are
       ignored and read as 0.
   * - 2
     - ``FEATURE`` in revision 3, spare in the base and ECO revisions
     - RW in revision 3
     - ``[2:0]`` feature of the new state that the threshold is compared
       with, 0 to 7, reset value 0. Bits ``[31:3]`` are ignored and read as
       0.
   * - 3 to 15
     - spare
     - R
     - read as 0, writes ignored

In the ECO revision, a write of ``THRESHOLD`` reaches all four tiles and
applies from the next pass. Like every write of the window, it ends with
``apb_pslverr`` and changes nothing in any tile while a pass or a drain runs,
and a read waits until the pass or drain ends. A write during a clear or a
readout is taken. The core reset clears the threshold in every tile, and the
APB reset leaves it as it is. Software reads revision 2 or more in ``CAPS``
before it relies on slot 1.

In revision 3, ``FEATURE`` follows the same rules as ``THRESHOLD``. A write
reaches all four tiles and applies from the next pass. During a pass or a
drain it ends with ``apb_pslverr`` and changes nothing in any tile, during a
clear or a readout it is taken, and a read waits until a pass or drain ends.
The core reset clears it in every tile, and the APB reset leaves it as it is.
A write of ``THRESHOLD`` never changes ``FEATURE``, whatever its bits
``[31:8]``, and a write of ``FEATURE`` never changes ``THRESHOLD``. With
``FEATURE`` at 0, its reset value, revision 3 behaves exactly as the ECO
revision at every port. Software reads revision 3 in ``CAPS`` before it
relies on slot 2, since the earlier revisions ignore a write there and read
it as 0.

Weights and biases
~~~~~~~~~~~~~~~~~~

Each tile holds 128 rows of 128 bits in two 128x64 macros. Word ``w`` of the
weight window (address 0x800 + 4w, ``w`` from 0 to 511) is bits
``[32(w mod 4)+31 : 32(w mod 4)]`` of row ``w div 4``. Byte ``b`` of a row
(bits ``[8b+7:8b]``) is the weight of array lane ``b``.

Because a macro word is 64 bits wide and has no write mask, the tile holds an
even word and writes both halves of the macro word when the odd word (``w``
odd) arrives. You must write each even word before its odd word. An odd word
written without a new even word is stored with the even word last written to
any row. The core reset keeps the held even word. All four tiles receive every
weight write.

For iteration ``i`` (0 to 2):

.. list-table::
   :header-rows: 1

   * - row
     - bytes (lane ``b``)
   * - 32i + c, c = 0 to 23
     - ``W1[b][c]``, the layer-1 weight from input ``c`` to hidden unit ``b``
   * - 32i + 24 + c, c = 0 to 7
     - lane ``b`` < 8: ``W2[b][c]``; lane ``b`` >= 8: ``W2[b-8][c+8]``
   * - 96 + 8i + r, r = 0 to 3
     - 32-bit words ``q`` = 0 to 3: ``B1[4r+q]``
   * - 96 + 8i + 4, 96 + 8i + 5
     - 32-bit words ``q`` = 0 to 3: ``B2[4(r-4)+q]``
   * - 96 + 8i + 6
     - word 0 ``[15:0]`` M1, word 1 ``[4:0]`` S1, word 2 ``[15:0]`` M2, word 3 ``[4:0]`` S2
   * - 96 + 8i + 7, and 120 to 127
     - unused

Weights are signed INT8 and biases signed INT32. M1 and M2 are unsigned 16-bit
multipliers and S1 and S2 shifts of 0 to 31. Other bits of the four words of
row 96 + 8i + 6 are ignored, and the unused rows may hold any value.

Edge update
-----------

A pass of iteration ``i`` computes, for each edge, a new state from the
24-byte input ``x``: ``x[0..7]`` the edge's own state, ``x[8..15]`` the state
of its sender and ``x[16..23]`` the state of its receiver, all read before the
pass writes anything. Node states are never changed by a pass. All sums are
32-bit two's complement and wrap.

.. code-block:: text

   a1[j] = B1[j] + sum over c = 0..23 of W1[j][c] * x[c]          j = 0..15
   h[j]  = requant(a1[j], M1, S1)
   a2[k] = B2[k] + sum over j = 0..15 of W2[k][j] * h[j]          k = 0..7
   y[k]  = requant(a2[k], M2, S2)

   requant(a, M, S):
     r = max(a, 0) * M                     48-bit unsigned product
     r = (r + 2^(S-1)) >> S   if S > 0     round half up
     return min(r, 127)

Each feature of a new state is therefore 0 to 127. The new state ``y`` replaces
the edge's state in place and is sent as a message to the edge's receiver. In
the ECO revision the message is sent only if ``y[0]`` is at least the
threshold, and in revision 3 only if ``y[FEATURE]`` is (see Messages).

Tile partition ports (``eue_tile``)
-----------------------------------

Every port is synchronous to ``clk``. The top drives ``rst_n`` from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``start``
     - in
     - 1
     - one-cycle pulse, starts a pass
   * - ``iteration``
     - in
     - 2
     - iteration of the pass, valid with ``start``
   * - ``edge_count``
     - in
     - 10
     - edges in this tile, 0 to 512, valid with ``start``
   * - ``busy``
     - out
     - 1
     - high from the second cycle after ``start`` until the last write-back
   * - ``stall``
     - out
     - 1
     - high in each cycle in which the array stalled
   * - ``gq_valid``, ``gq_ready``
     - out, in
     - 1, 1
     - gather request handshake
   * - ``gq_node``, ``gq_tag``
     - out
     - 10, 2
     - node to read, and a tag returned with its data
   * - ``gr_valid``, ``gr_ready``
     - in, out
     - 1, 1
     - gather response handshake
   * - ``gr_data``, ``gr_tag``
     - in
     - 64, 2
     - node state, and the request's tag
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill bus handshake
   * - ``fill_op``, ``fill_addr``, ``fill_data``
     - in
     - 3, 9, 32
     - fill bus operation, address and data
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake for reads on the fill bus
   * - ``rsp_data``
     - out
     - 32
     - read data
   * - ``msg_valid``, ``msg_ready``
     - out, in
     - 1, 1
     - message handshake toward the aggregator
   * - ``msg_node``, ``msg_data``, ``msg_last``
     - out
     - 10, 64, 1
     - receiver, new edge state, and end marker

Gathers
~~~~~~~

For each edge the tile requests its sender and then its receiver. The top
returns each response with its request's tag. Responses to one tile may come
back in any order, since two requests can go to different node banks. The
tile keeps ``gr_ready`` high whenever it has requests outstanding, because it
reserves operand space before it requests. Without contention a response
reaches the tile's input register within 7 cycles of the request leaving the
tile's output register.

Fill bus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``fill_op``
     - name
     - ``fill_addr``
     - action
   * - 0
     - ``EDGE_LIST``
     - slot
     - edge list of the slot := ``{fill_data[19:10] receiver, fill_data[9:0] sender}``
   * - 1
     - ``STATE_LO``
     - slot
     - the tile holds ``fill_data`` as the low half of an edge state
   * - 2
     - ``STATE_HI``
     - slot
     - edge state of the slot := ``{fill_data, held low half}``
   * - 3
     - ``WEIGHT``
     - word ``w``
     - even ``w``: held; odd ``w``: row ``w div 4``, macro ``(w div 2) mod 2`` := ``{fill_data, held}``
   * - 4
     - ``CFG_WRITE``
     - slot ``[3:0]``
     - configuration slot := ``fill_data``
   * - 5
     - ``CFG_READ``
     - slot ``[3:0]``
     - one ``rsp_*`` beat with the slot's value
   * - 6
     - ``STATE_READ``
     - slot
     - two ``rsp_*`` beats: state ``[31:0]`` then ``[63:32]``
   * - 7
     - reserved
     - none
     - ignored

A slot is ``fill_addr``, 0 to 511. Edge slot ``s`` lies in bank
``s[8]`` at row ``s[7:0]`` of the edge-list and edge-state macros. The top
sends fill operations only while the tile is not busy. Responses come back in
the order of the reads.

Messages
~~~~~~~~

After writing back the new state of an edge, the tile sends one message with
the edge's receiver and the new state. After its last edge, or at once when
its ``edge_count`` is 0, it sends one end marker: ``msg_last`` high, with
``msg_node`` and ``msg_data`` ignored. Messages leave in edge order and the end
marker leaves last. A message to the aggregator is never dropped.

In the ECO revision the tile compares feature 0 of the new state
(``msg_data[7:0]``, 0 to 127) with the threshold as unsigned 8-bit numbers.
It sends the message when feature 0 is at least the threshold, and sends
nothing for that edge when it is below. The new state is written back in both
cases, and the end marker follows the last edge whether or not that edge's
message was sent. A threshold of 0 therefore sends every message, as the base
revision does, and a threshold of 128 or more sends none. Pruning changes no
edge state, and a pass without stalls takes the same ``PASS_CYCLES`` at any
threshold, to within the cycles by which two passes over one graph can differ
(see Counters).

Revision 3 compares feature ``f`` of the new state (``msg_data[8f+7:8f]``,
0 to 127), where ``f`` is ``FEATURE``, with the threshold by the same rule.
With ``FEATURE`` at 0 this is the ECO revision's rule, and a pass without
stalls takes the same ``PASS_CYCLES`` at any select and threshold, to within
the same cycles.

Aggregator partition ports (``eue_agg``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``msg_valid``, ``msg_ready``
     - in, out
     - 4, 4
     - one message link from each tile, bit ``t`` for ``u_tile<t>``
   * - ``msg_node``, ``msg_data``, ``msg_last``
     - in
     - 40, 256, 4
     - tile ``t`` in bits ``[10t+9:10t]``, ``[64t+63:64t]`` and ``[t]``
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``cmd_op``
     - in
     - 1
     - 0 CLEAR, 1 READOUT
   * - ``cmd_count``
     - in
     - 11
     - nodes to read out, 0 to 1,024
   * - ``busy``
     - out
     - 1
     - high while a clear or a readout runs
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse when the fourth end marker has drained and every bank is idle
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1, 1
     - readout handshake
   * - ``ro_index``, ``ro_data``
     - out
     - 10, 128
     - node and its sum

The partition registers ``rst_n`` once before its logic. Every ``msg_ready``,
``cmd_ready``, ``busy``, ``pass_done`` and ``ro_valid`` is low from the second
rising edge of ``clk`` after ``rst_n`` is sampled low, and stays low until the
second edge after ``rst_n`` is sampled high.

Messages and end markers
~~~~~~~~~~~~~~~~~~~~~~~~

A message adds each of its eight features to the receiver's sum, saturating at
32,767. Messages to one receiver from different tiles may be added in any
order, since every feature is 0 to 127 and the final sum is
min(32767, total). Two messages to one receiver from one tile, back to back,
are both added. An end marker updates no sum. The aggregator counts end
markers as they leave its input FIFOs and pulses ``pass_done`` once it has
taken four and every bank pipeline is empty, then starts counting again.

Clear and readout
~~~~~~~~~~~~~~~~~

``cmd_ready`` is high in alternate cycles while the aggregator is idle, so that
a command is never taken while the previous one is still being accepted. Every
command holds each ``msg_ready`` low from the edge after the one that accepts
it until it ends, and first lets
the input FIFOs and the bank pipelines empty. CLEAR then writes zero to all 256
rows of each bank, so it takes at least 257 cycles. READOUT streams the sums
of nodes 0 to ``cmd_count`` - 1 in order on ``ro_*``, two sums every three
cycles at most, because reads are issued only against space in the output
stage.
``busy`` falls and ``cmd_ready`` rises two edges after the last ``ro`` beat is
taken. The top sends neither command while a pass runs.

A sum is defined only after a CLEAR, since no reset clears the macros. Bit 7
of each message feature is always 0 and is not read, and a stored sum keeps
bit 15 at 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the core domain: pass, loader, drain, readout, counters, registers of the
       core domain, partitions, and the core side of the APB handshake
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB domain: the APB side of the handshake and ``apb_pready``

Each reset pin passes a two-stage synchronizer in its own domain. The core
reset then reaches the partitions through one register stage in the top and
one in each partition, and opens every clock gate while it is active. The
length of ``rst_n`` covers its synchronizer, the two stages, the gate latency
and three ``pclk`` cycles, so that the APB domain sees the core reset.

Memory contents (node states, edges, weights, sums) are not cleared by either
reset.

A core reset alone stops a pass, clear, readout or drain. After it ends, the
core's registers hold their reset values (``EDGE_COUNT``, ``NODE_COUNT`` and
``LOAD_COUNT`` 0, ``STATUS`` 0, counters 0, in the ECO revision
``THRESHOLD`` 0 in every tile, and in revision 3 also ``FEATURE`` 0). The APB domain keeps working:
``ID`` and ``BRIDGE`` answer, and every other access ends with
``apb_pslverr`` until ``BRIDGE`` bit 0 is set again. An access that was waiting
for the core domain when the reset came ends with ``apb_pslverr``, and may or
may not have taken effect, so software repeats it after the reset. The
exception is an access that the core domain answered before its logic entered
reset, at the fourth ``clk`` edge after ``rst_n`` falls. It can end normally,
with its read data. A weight write answered in the last ``clk`` cycle before
that edge can end normally without reaching the tiles, so repeat a weight
write that was in progress when the reset came, whatever its outcome. The core
side of the crossing leaves reset waiting for the request to be low, so a
request raised before the reset is never carried out afterwards.

An APB reset alone leaves the core domain untouched, so a running pass goes on
to its end. An access may start in the first ``pclk`` cycle after ``presetn``
rises, and is served once the APB domain leaves reset. An access that was in
its handshake when the reset came has either taken effect once in the core
domain or not at all. An APB reset ends, without effect, a tile-window read
that a pass or a drain holds, and a START, DRAIN or ``EDGE_COUNT`` write held
while edges are in flight, so the next access does not wait for them.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - in
   * - 0 to 15
     - ``clk``
     - ``u_tile<t>`` chain ``k`` is chain ``4t + k``
   * - 16 to 19
     - ``clk``
     - ``u_agg`` chains 0 to 3
   * - 20 to 22
     - ``clk``
     - the top's own core registers
   * - 23
     - ``pclk``
     - the top's APB registers

In shift mode (``scan_en`` high) both clocks run at 100 MHz, every clock gate
is open, and each chain shifts by one bit at each rising edge of its clock.
