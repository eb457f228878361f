# Aggregator settings, spare-cell revision

# Floorplan
# The revision keeps the ECO revision's outline of 160.326 um. The width is
# given just under it, as the core is rounded up to whole sites.
set outline_width 160.32

# Spare cells
# The aggregator takes the usual clusters alone.
# Its registers lie spread over the banks, so it needs about 28 clusters to have
# one within reach of each, and each holds one cell of a kind to stay near 2% of
# its standard-cell area.
set spare_cluster {flop 1 inv 2 buf 1 nand2 1 nor2 1 aoi22 1 oai22 1 ao22 1 xor2 1}
