# Top straps and meshes

# Add the M7 straps and the M8 and M9 meshes
dict for {layer strap} $top_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitches M8]

# Drop the M7 straps onto the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [join [dict keys $partitions] |] -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]
