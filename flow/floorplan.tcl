# Floorplan

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Sum cell and macro area, plain flops at their scan twins' size
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set extra [expr {([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $extra}]
    incr flop_count
  }
}

# Size the die: partitions from their area, the top from its partitions
if {[info exists partitions]} {
  source $flow_dir/outline_top.tcl
} else {
  source $flow_dir/outline_partition.tcl
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the macros as facing pairs, pin edges toward the shared channel
proc place_pair {insts anchor channel box face end_gap} {
  global dbu macro_halo pair_channels macro_mirror_x
  lassign $box left bottom right top
  set master [[lindex $insts 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set span [expr {2 * $width + $channel}]
  switch -- $anchor {
    west    { set x [expr {$left + $end_gap}] }
    east    { set x [expr {$right - $end_gap - $span}] }
    middle  { set x [expr {($left + $right - $span) / 2.0}] }
    default { set x [expr {$left + $anchor * ($right - $left) - $span / 2.0}] }
  }
  switch -- $face {
    top     { set y [expr {$top - $height}] }
    bottom  { set y $bottom }
    default { set y [expr {($bottom + $top - $height) / 2.0}] }
  }
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {0.27 * ($face eq "top" ? floor($y / 0.27) : ceil($y / 0.27))}]
  set east_x [expr {0.054 * round(($x + $width + $channel) / 0.054)}]

  # Mirror the west macro so that its pins, on the left edge at R0, face the channel
  # A level that sets macro_mirror_x also turns both macros about the x axis, which
  # brings the pins at the macro's foot to its head.
  # Step a macro inward when place_macro's snap to the pin tracks pushes it past the box
  set orients [expr {[info exists macro_mirror_x] && $macro_mirror_x ? {R180 MX} : {MY R0}}]
  set step [expr {$face eq "top" ? -0.048 : 0.048}]
  foreach inst $insts location_x [list $x $east_x] orient $orients {
    set location_y $y
    for {set try 0} {$try < 8} {incr try} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $location_x $location_y] -orientation $orient
      set placed [$inst getBBox]
      if {[$placed yMax] <= round($top * $dbu) && [$placed yMin] >= round($bottom * $dbu)} {
        break
      }
      set location_y [expr {$location_y + $step}]
    }
  }

  # Give each macro its halo and note the channel between the pair
  foreach inst $insts {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "macro %-24s %-16s %-3s at %8.3f %8.3f" [$inst getName] [$master getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set west_box [[lindex $insts 0] getBBox]
  set east_box [[lindex $insts 1] getBBox]
  lappend pair_channels [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
    [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMax] / double($dbu)}]]
}

# Find the macros by master and pair them in name order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_box [expr {[info exists macro_region] ? $macro_region : $core_box}]

set pair_channels {}
set taken {}
foreach pair $macro_pairs {
  lassign $pair master anchor channel end_gap first
  if {$end_gap eq ""} {
    set end_gap $pair_end_gap
  }
  if {![dict exists $macros $master]} {
    error "no instance of $master in $design"
  }
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $master]]

  # Take the next two instances in name order, or the two from the place that the pair gives
  if {$first eq ""} {
    set first [expr {[dict exists $taken $master] ? [llength [dict get $taken $master]] : 0}]
  }
  set members [lrange $insts $first [expr {$first + 1}]]
  foreach inst $members {
    if {[dict exists $taken $master] && $inst in [dict get $taken $master]} {
      error "[$inst getName] is in two pairs"
    }
    dict lappend taken $master $inst
  }
  place_pair $members $anchor $channel $macro_box $macro_face $end_gap
}
foreach master [dict keys $macros] {
  if {[llength [dict get $macros $master]] != [llength [dict get $taken $master]]} {
    error "$master has [llength [dict get $macros $master]] instances, the pairs place [llength [dict get $taken $master]]"
  }
}

# Block the layers under the vertical pin layer in any sliver between a macro and the die's edge
# A sliver under 1 um, such as the 0.2 um that the north tiles leave at the top because
# the die is a whole number of rows high, holds a track or two that the router takes
# for jogs. There two cuts of one net can come closer than the cut spacing, or a
# wire can run into the macro's own obstruction.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set pin_level [[$tech findLayer $pin_ver_layer] getRoutingLevel]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pieces [list \
    [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]] \
    [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] \
    [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] \
    [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1 || min($x2 - $x1, $y2 - $y1) >= $dbu} {
      continue
    }
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      }
    }
    puts [format "sliver %.3f %.3f %.3f %.3f beside %s blocked below %s" [expr {$x1 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [$inst getName] $pin_ver_layer]
  }
}

# Keep rows out of the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cut the rows of any thin strip between a macro and the core's edge
# Such a strip would draw buffers and sideways wires into a gap that routes poorly,
# so it is left to the router. cut_rows goes by each macro's own halo and can leave
# the strip, so its rows are split here.
if {![info exists min_row_strip]} {
  set min_row_strip 5.0
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {[$core yMax] - [$box yMax] > $halo_dbu && [$core yMax] - [$box yMax] < $min_row_strip * $dbu} {
    lappend strips [list [$box yMax] [$core yMax]]
  }
  if {[$box yMin] - [$core yMin] > $halo_dbu && [$box yMin] - [$core yMin] < $min_row_strip * $dbu} {
    lappend strips [list [$core yMin] [$box yMin]]
  }
  set left [expr {[$box xMin] - $halo_dbu}]
  set right [expr {[$box xMax] + $halo_dbu}]
  foreach strip $strips {
    lassign $strip low high
    set cut 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $low || [$row_box yMax] > $high || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
        continue
      }
      set site [$row getSite]
      set site_dbu [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      set spacing [$row getSpacing]
      set west_sites [expr {($left - [$row_box xMin]) / $site_dbu}]
      set east_x [expr {[$row_box xMin] + $site_dbu * int(ceil(($right - [$row_box xMin]) / double($site_dbu)))}]
      set east_sites [expr {([$row_box xMax] - $east_x) / $site_dbu}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL $west_sites $spacing
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $east_x [$row_box yMin] $orient HORIZONTAL $east_sites $spacing
      }
      incr cut
    }
    puts [format "rows: %d rows cut over %s in the strip %.2f-%.2f" $cut [$inst getName] \
      [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# Keep global placement out of the pin channels, unless the level places logic there
# The blockage is soft, so that repair can still put hold buffers next to the macro pins.
if {![info exists channel_logic]} {
  set channel_logic 0
}
foreach channel $pair_channels {
  lassign $channel x1 y1 x2 y2
  if {$channel_logic} {
    puts [format "channel %.3f %.3f %.3f %.3f: %.2f um wide, open to placement" $x1 $y1 $x2 $y2 [expr {$x2 - $x1}]]
    continue
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  puts [format "channel %.3f %.3f %.3f %.3f: %.2f um wide, kept for pin access and repair" $x1 $y1 $x2 $y2 [expr {$x2 - $x1}]]
}

# Spread pins evenly over free tracks of a stretch of one face
# The pin placer keeps pins off any face stretch that a partition touches, although the
# partitions leave M7 free, so the top places its pins track by track.
proc spread_pins {ports edge from to layer excluded} {
  global block dbu die_width outline_height
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $from || $position > $to} {
      continue
    }
    set blocked 0
    foreach interval $excluded {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend free $position
    }
  }
  set step [expr {[llength $free] / double([llength $ports])}]
  if {$step < 2} {
    error "$edge $from-$to has [llength $free] free $layer tracks for [llength $ports] pins"
  }
  set index 0
  foreach port $ports {
    set position [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set location [dict get [dict create \
      bottom [list $position 0] top [list $position $outline_height] \
      left [list 0 $position] right [list $die_width $position]] $edge]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Keep pins clear of the top's straps on the vertical pin layer
# The power grid centres the first strap of a pair on the offset, so the pair
# spans from half a width before it to one and a half widths and the spacing after it.
set strap_zones {}
if {[info exists top_straps] && [dict exists $top_straps $pin_ver_layer]} {
  lassign [dict get $top_straps $pin_ver_layer] width spacing pitch offset
  for {set x $offset} {$x - $width / 2.0 < $die_width} {set x [expr {$x + $pitch}]} {
    lappend strap_zones [list [expr {$x - $width / 2.0 - $strap_clearance}] \
      [expr {$x + 1.5 * $width + $spacing + $strap_clearance}]]
  }
}

# Place the pins on their planned stretches of the faces
proc port_order {a b} {
  regexp {^(\w+)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(\w+)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set by_name [string compare $base_a $base_b]
  if {$by_name != 0} {
    return $by_name
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}
set placed_ports {}
foreach region $pin_regions {
  lassign $region edge from to patterns
  set length [expr {$edge in {top bottom} ? $die_width : $outline_height}]
  set ports {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base low high]} {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name_base bit] && $name_base eq $base && $bit >= $low && $bit <= $high} {
          lappend ports $name
        }
      } elseif {[string match $pattern $name]} {
        lappend ports $name
      }
    }
  }
  set ports [lsort -unique -command port_order $ports]
  set start [expr {$from * $length}]
  set end [expr {$to * $length}]
  puts [format "pins: %d ports on %s %.2f-%.2f" [llength $ports] $edge $start $end]
  if {[info exists top_straps]} {
    set layer [expr {$edge in {top bottom} ? $pin_ver_layer : $pin_hor_layer}]
    spread_pins $ports $edge $start $end $layer [expr {$edge in {top bottom} ? $strap_zones : {}}]
  } else {
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $start $end]
  }
  lappend placed_ports {*}$ports
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no planned place"
  }
}

# Copy every pin's layer, shape and place from another layout of the level
# The pin placer follows the netlist, so a level laid out again from a new
# netlist would move its pins.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "$def_file has no pins"
  }
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;}
  set found [regexp -all -inline -- $pattern $pins]

  # On a narrower or wider die of the same height, move the pins of the north and south
  # faces in proportion to the width, onto the tracks of their layer, in their order
  # and at least two tracks apart, and keep those of the east face on that face
  if {[info exists ::pin_copy_scaled] && $::pin_copy_scaled} {
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> sx1 sy1 sx2 sy2]} {
      error "$def_file has no die area"
    }
    set die [$block getDieArea]
    if {[$die yMax] - [$die yMin] != $sy2 - $sy1} {
      error "$def_file has another height, so its pins can't be moved in proportion"
    }
    set scale [expr {double([$die xMax] - [$die xMin]) / ($sx2 - $sx1)}]
    set moved {}
    set faces {}
    foreach {match name layer x1 y1 x2 y2 status x y orient} $found {
      if {$y + $y1 <= $sy1 || $y + $y2 >= $sy2} {
        dict lappend faces "$layer $y" [list $x $match $name $layer $x1 $y1 $x2 $y2 $status $y $orient]
      } else {
        if {$x + $x2 >= $sx2} {
          set x [expr {$x + [$die xMax] - $sx2}]
        }
        lappend moved $match $name $layer $x1 $y1 $x2 $y2 $status $x $y $orient
      }
    }
    dict for {face face_pins} $faces {
      set layer [lindex $face 0]
      set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
      set last ""
      foreach pin [lsort -integer -index 0 $face_pins] {
        lassign $pin x match name layer x1 y1 x2 y2 status y orient
        set wanted [expr {$x * $scale}]
        set index 0
        while {$index < [llength $tracks] - 1 && [lindex $tracks $index] < $wanted} {
          incr index
        }
        if {$index > 0 && $wanted - [lindex $tracks [expr {$index - 1}]] < [lindex $tracks $index] - $wanted} {
          incr index -1
        }
        if {$last ne "" && $index < $last + 2} {
          set index [expr {$last + 2}]
        }
        if {$index >= [llength $tracks]} {
          error "pin $name falls off the $layer tracks of the die"
        }
        set last $index
        lappend moved $match $name $layer $x1 $y1 $x2 $y2 $status [lindex $tracks $index] $y $orient
      }
    }
    set found $moved
    puts [format "pins: north and south pins moved in proportion to the width, by %.4f" $scale]
  }

  set copied {}
  foreach {match name layer x1 y1 x2 y2 status x y orient} $found {
    if {[regexp {\+ USE (POWER|GROUND)} $match]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $orient ne "N"} {
      error "pin $name ($orient) of $def_file does not fit this level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus $status
    lappend copied $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $copied} {
      error "port [$bterm getName] has no pin in $def_file"
    }
  }
  puts "pins: [llength $copied] pins copied from $def_file"
}

if {[info exists ::env(FLOW_PIN_SOURCE)]} {
  copy_pins $::env(FLOW_PIN_SOURCE)
} elseif {![info exists top_straps]} {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

checkpoint 2_floorplan
