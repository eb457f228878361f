# Edge tile settings

# Design
set design eue_tile
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

# Floorplan
set target_utilization 56.0
# The clock tree, the hold buffers and the repairs after placement add cells that
# the netlist does not hold. The share is measured on the final layout of the frozen
# netlist, 3226.2 um2 of cells and taps against the 2951.2 um2 that the floorplan counted.
set growth_allowance [expr {3226.2 / 2951.2 - 1.0}]
set outline_height 73.0
set outline_width 0
set core_space 0.6

# Macros
set macro_face top
set macro_halo 1.0
set macro_pairs {
  {fakeram7_256x32 west 6.0}
  {fakeram7_128x64 middle 6.0}
  {fakeram_256x64 east 6.0}
}
set pair_end_gap 2.0

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_regions {
  {bottom 0.01 0.58 {clk rst_n scan_en scan_in* scan_out* start iteration* edge_count* busy stall gq_* gr_* fill_* rsp_*}}
  {bottom 0.82 0.99 {msg_*}}
}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set macro_power {fakeram_256x64 2.5 fakeram7_256x32 1.5 fakeram7_128x64 1.5}

# Taps
set tap_distance 25

# Scan
set scan_chains {{clk 0 1 2 3}}

# Placement
set place_density 0.70
