# Partition outline

# Fix the rows from the height, then take the width that gives the target utilization
set core_bottom [expr {$row_height * round($core_space / $row_height)}]
set core_left [expr {$site_width * round($core_space / $site_width)}]
set row_count [expr {int(($outline_height - 2 * $core_bottom) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
if {![info exists growth_allowance]} {
  set growth_allowance 0.0
}
set growth [expr {1.0 + $growth_allowance}]
set needed [expr {($cell_area + $scan_extra) * $growth + $macro_area}]

# Count a tap for every row piece end and every tap distance
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set rough_width [expr {$needed / ($target_utilization / 100.0) / $core_height}]
set tap_allowance [expr {$row_count * (ceil($rough_width / $tap_distance) + 2) * $tap_area}]

# Grow cells and taps by the share that the stages after placement add
set counted [expr {$cell_area + $scan_extra + $tap_allowance}]
set growth_area [expr {$counted * $growth_allowance}]
set needed [expr {$counted + $growth_area + $macro_area}]

if {$outline_width > 0} {
  set core_width [expr {$outline_width - 2 * $core_left}]
} else {
  set core_width [expr {$needed / ($target_utilization / 100.0) / $core_height}]
}
set site_count [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_left}]
set utilization [expr {100.0 * $needed / ($core_width * $core_height)}]
puts [format "outline: standard cells %.1f um2 (%d plain flops add %.1f um2 as scan flops)" \
  $cell_area $flop_count $scan_extra]
puts [format "outline: macros %.1f um2, taps about %.1f um2, growth after placement %.1f um2 (%.1f%% of %.1f um2)" \
  $macro_area $tap_allowance $growth_area [expr {100.0 * $growth_allowance}] $counted]
puts [format "outline: total %.1f um2" $needed]
if {$outline_width > 0} {
  puts [format "outline: core %d rows of %.2f um = %.2f um high, %.2f um wide as fixed" \
    $row_count $row_height $core_height $core_width]
} else {
  puts [format "outline: core %d rows of %.2f um = %.2f um high, %.2f / %.2f / %.2f = %.2f um wide" \
    $row_count $row_height $core_height $needed [expr {$target_utilization / 100.0}] $core_height $core_width]
}
puts [format "outline: die %.3f x %.3f um, core utilization %.1f%% with the growth" $die_width $outline_height $utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $outline_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
