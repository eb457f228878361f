# Aggregator settings

# Design
set design eue_agg
set macro_masters {fakeram_256x128}

# Floorplan
set target_utilization 56.0
# The clock tree, the hold buffers and the repairs after placement add cells that
# the netlist does not hold. The share is measured on the final layout of the frozen
# netlist, 2093.8 um2 of cells and taps against the 1682.3 um2 that the floorplan counted.
set growth_allowance [expr {2093.8 / 1682.3 - 1.0}]
set outline_height 88.0
set outline_width 0
set core_space 0.6

# Macros
set macro_face middle
set macro_halo 1.0
# The readout selects banks 0 and 1 first and joins banks 2 and 3 to that result,
# so banks 2 and 3 stand at the west end, nearer the readout pins, and the read
# data crosses the middle of the row once rather than twice.
set macro_pairs {
  {fakeram_256x128 west 16.0 20.9 2}
  {fakeram_256x128 east 16.0 27.0 0}
}
set pair_end_gap 2.0
set channel_logic 1

# Turn the banks about the x axis, so that the read data pins stand at the head of
# each macro beside the cleared strip, and only the address and control pins
# reach down to the core's south edge.
set macro_mirror_x 1

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_regions {
  {top 0.005 0.14 {msg_valid[0:0] msg_ready[0:0] msg_last[0:0] msg_node[0:9] msg_data[0:63]}}
  {top 0.83 0.99 {msg_valid[1:1] msg_ready[1:1] msg_last[1:1] msg_node[10:19] msg_data[64:127]}}
  {bottom 0.005 0.14 {msg_valid[2:2] msg_ready[2:2] msg_last[2:2] msg_node[20:29] msg_data[128:191]}}
  {bottom 0.83 0.99 {msg_valid[3:3] msg_ready[3:3] msg_last[3:3] msg_node[30:39] msg_data[192:255]}}
  {left 0.20 0.80 {ro_*}}
  {left 0.84 0.98 {clk rst_n scan_en scan_in* scan_out* cmd_* busy pass_done}}
}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set macro_power {fakeram_256x128 4.0}

# Taps
set tap_distance 25

# Scan
set scan_chains {{clk 0 1 2 3}}

# Placement
set place_density 0.50
