R13 Trial: more hold margin at the top's inputs
===============================================

The worst hold path of the top at FF is the same in the top's own sign-off
run and in flat timing: the south-edge input ``el_data[54]`` into
``u_load.g_entry[0].data[54]``. Sign-off reads +8.3 ps (R11); flat timing
reads +5.6 ps with the base tiles and +5.0 ps with the ECO tiles.

.. code-block:: text

   0.1903 ^ u_load.g_entry[0].data[68]$_DFF_P_/CLK    (reference of the input delay)
   0.2216 ^ u_load.g_entry[0].data[22]$_DFF_P_/CLK    (capture, late derate)

The input delay of an edge port is taken at the mean clock arrival. The load
entry registers sit behind their clock gate, about 220 ps down the tree, and
the 5% derate applies to the whole path on both sides with no common-path
credit for a port, so the capture clock ends about 30 ps after the reference.
Flat timing takes the mean over every register of the chip, which lies a few
picoseconds from the top's own.

One trial raised the margin to which the flow pads input ports, from 8 ps to
12 ps after the clock tree (half of that after global routing), for the top
only, on the R11 build:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - trial
   * - input ports padded (tree, global route)
     - as committed
     - 137, 64
   * - setup at SS
     - +136.6 ps
     - +170.4 ps
   * - hold at FF (sign-off, ``--only slack``)
     - +8.3 ps
     - +4.6 ps

A margin of 20 ps padded 159 ports and left one track of global-route
overflow beside a node bank, so detailed routing was not started. The 12 ps
trial made the worst hold worse, because the flow judges hold on its own
estimate of the wires and pads each port only up to the margin, and
extraction then moved other paths. The change was not kept. The top stays as
in R11, and the thin margin at this input is listed as open.
