# Aggregator settings, low-power implementation

# Floorplan
# The implementation keeps the ECO revision's outline of 160.326 um. The width is
# given just under it, as the core is rounded up to whole sites.
set outline_width 160.32

# Scan
# The latch of each SRAM clock gate, of any Vt, holds no state that scan needs to reach.
set scan_exempt {DHLx1_ASAP7_75t_*}
# Synthesis ties the test enable of the clock gates that it adds, and scan shift
# needs every gate open.
set open_gates_in_shift 1

# Clock tree
# Each SRAM clock comes from its own gate, which the tree feeds beside a leaf.
set sram_gate_pin A
# The tree's leaves drive from 4x buffers in clusters of up to 30 registers
# within 60 um. With the hold margin raised to 12 ps the routed aggregator kept
# 10.1 ps of hold at the fast corner, against 5.1 ps with the tile's 6x leaves,
# for the same power.
set clock_buffers {BUFx4f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 60
set hold_margin 12
