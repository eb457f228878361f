# Top settings, low-power implementation

# Scan
# The latch of each SRAM clock gate, of any Vt, holds no state that scan needs to reach.
set scan_exempt {DHLx1_ASAP7_75t_*}
# Synthesis ties the test enable of the clock gates that it adds, and scan shift
# needs every gate open.
set open_gates_in_shift 1

# Clock tree
# Each SRAM clock comes from its own gate, which the tree feeds beside a leaf.
set sram_gate_pin A
# The tree's leaves drive from 6x buffers in place of 12x ones. On the tile's placed
# layout the clock's own power fell by a sixth at the typical corner, and the
# register clock slew stayed under 30 ps.
set clock_buffers {BUFx6f_ASAP7_75t_L}
