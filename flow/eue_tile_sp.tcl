# Edge tile settings, spare-cell revision

# Floorplan
# The revision keeps the ECO revision's outline of 151.794 um, 2789 sites of
# core. The width is given just under it, as the core is rounded up to whole sites.
set outline_width 151.79

# Spare cells
# Beside the usual clusters, the tile holds one group by the write-back stage and one
# by the configuration registers, sized for a feature select of pruning: a 7-bit
# eight-way selection of AOI22 and OAI22 gates with both select polarities
# buffered for fanouts of 28, 14 and 7, and a 3-bit register with its load enable,
# reset and read-back. The change maps NAND2 and OAI22 functions onto AOI22 spares
# where that is exact. Groups sized to the change's own kinds (30 OAI22 and 20 NAND2
# by the write-back stage) put its select decode on other spares, and the changed
# tile then missed setup by 88 ps, so these sizes stay.
set spare_groups {
  wb {u_writeback.new_state*} {aoi22 36 oai22 14 inv 12 buf4 8 nand2 4 nor2 4 ao22 2 xor2 2 flop 2}
  cfg {u_params.threshold*} {flop 4 aoi22 8 oai22 4 nand2 6 nor2 6 inv 8 buf 4 ao22 4 xor2 2}
}
