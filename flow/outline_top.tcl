# Top outline

# Stack the partitions with their channels
# Partition corners go on a 0.432 um grid in x and 0.192 um in y, so that their M4, M5 and M6 pins
# land on the top's tracks, and channels are rounded down.
set db [ord::get_db]
set tile [$db findMaster eue_tile]
set aggregator [$db findMaster eue_agg]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set agg_width [expr {[$aggregator getWidth] / double($dbu)}]
set agg_height [expr {[$aggregator getHeight] / double($dbu)}]
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}
set east_x [snap [expr {$tile_width + $partition_channel}] 0.432]
set band_y [snap [expr {$tile_height + $partition_channel}] 0.192]
set north_y [snap [expr {$band_y + $agg_height + $partition_channel}] 0.192]
set die_width [expr {$site_width * ceil(($east_x + $tile_width) / $site_width - 1e-9)}]
set row_count [expr {int(ceil(($north_y + $tile_height) / $row_height - 1e-9))}]
set outline_height [expr {$row_count * $row_height}]
set agg_x [snap [expr {$die_width - $agg_width}] 0.432]
set slots [dict create north $north_y south 0.0 band $band_y west 0.0 east $east_x]
puts [format "outline: tiles %.3f x %.3f um, aggregator %.3f x %.3f um, channels %.1f um" \
  $tile_width $tile_height $agg_width $agg_height $partition_channel]
puts [format "outline: width 2 x %.3f + %.3f = %.3f um, height 2 x %.3f + %.3f + 2 x %.1f rounded to rows = %.3f um" \
  $tile_width [expr {$east_x - $tile_width}] $die_width $tile_height $agg_height $partition_channel $outline_height]
puts [format "outline: die %.3f x %.3f um (%.2f:1)" $die_width $outline_height [expr {$die_width / $outline_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $outline_height] \
  -core_area [list 0 0 $die_width $outline_height]

# Place the partitions in their slots
dict for {master placements} $partitions {
  foreach placement $placements {
    lassign $placement name row column orient
    set x [expr {$column eq "west" ? 0.0 : ($master eq "eue_agg" ? $agg_x : $east_x)}]
    set y [dict get $slots $row]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "partition %-8s %-8s %-3s at %8.3f %8.3f to %8.3f %8.3f" $name $master [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Give the band west of the aggregator to the top's own logic
set macro_region [list 0.0 $band_y [expr {$agg_x - $partition_channel}] [expr {$band_y + $agg_height}]]
puts [format "outline: top region %.3f %.3f %.3f %.3f" {*}$macro_region]
