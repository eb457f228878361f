# Top settings

# Design
set design eue_top
set macro_masters {fakeram_256x64}
# The clock trim takes the partitions in this order and counts a trimmed one
# across the next one's boundary, so the aggregator must stay last.
set partitions {
  eue_tile {{u_tile0 north west R0} {u_tile1 north east R0} {u_tile2 south west MX} {u_tile3 south east MX}}
  eue_agg {{u_agg band east R0}}
}

# Floorplan
set partition_channel 10.0

# Macros
set macro_face middle
# Global routing overflowed by one M2 track at the south-west corner of node
# bank 2, where the top's own logic crowds below the macro, whatever share of
# M2 was held back, since the gcell's capacity stayed the same. A halo of 2 um
# keeps that logic off the macro's edges.
set macro_halo 2.0
set macro_pairs {
  {fakeram_256x64 0.27 6.0}
  {fakeram_256x64 0.73 6.0}
}
set pair_end_gap 2.0

# Pins
set pin_hor_layer M4
set pin_ver_layer M7
set strap_clearance 0.3
set pin_regions {
  {left 0.31 0.69 {clk rst_n nl_* rs_*}}
  {bottom 0.04 0.46 {el_* ed_*}}
  {top 0.04 0.46 {pclk presetn apb_* scan_*}}
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
# Hold back less of M2 than the partitions do. The top's M2 overflowed by a
# track at the west edge of the third node bank with 0.3 held back.
set route_adjustments {M2 0.2 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set supply_pin_layer M9

# Power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set top_straps {
  M7 {0.544 0.544 10.8 2.0}
  M8 {1.6 1.6 12.5 5.0}
  M9 {1.6 1.6 12.5 5.0}
}
set cut_pitches {M6 0.078 M8 0.114}
set macro_power {fakeram_256x64 2.5 eue_tile 11.0 eue_agg 16.0}
set bump_pitch 50.0
set bump_pad 16.0
set supply_voltage 0.63

# Taps
set tap_distance 25

# Scan
set scan_chains {{clk 20 21 22} {pclk 23}}

# Placement
set place_density 0.60
