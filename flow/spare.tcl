# Spare cells

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/6_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the level's own settings where it gives them
foreach {name value} {
  spare_share 0.02
  spare_reach 18.0
  spare_kinds {
    inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
  }
  spare_tie TIELOx1_ASAP7_75t_R
  spare_cluster {flop 2 inv 3 buf 2 nand2 2 nor2 2 aoi22 2 oai22 1 ao22 1 xor2 1}
  spare_groups {}
  spare_clock clk
} {
  if {![info exists $name]} {
    set $name $value
  }
}

proc master_area {master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare: no cell $master"
  }
  return [expr {double([$cell getWidth]) * [$cell getHeight] / $::dbu / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc composition_area {composition} {
  set area [master_area $::spare_tie]
  foreach {kind count} $composition {
    set area [expr {$area + $count * [master_area [dict get $::spare_kinds $kind]]}]
  }
  return $area
}

# Measure the level's own standard cells and registers
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    lappend registers [center $inst]
  }
}
set target [expr {$spare_share * $cell_area}]
puts [format "spare: %.1f um2 of standard cells and %d registers, %.1f um2 of spares planned" \
  $cell_area [llength $registers] $target]

# Place each named group at the register of its anchor nearest the anchor's middle
set clusters {}
set group_area 0.0
foreach {name pattern composition} $spare_groups {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend points [center $inst]
    }
  }
  if {[llength $points] == 0} {
    error "spare: group $name has no cell matching $pattern"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best ""
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - [lindex $middle 0], [lindex $point 1] - [lindex $middle 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  dict set clusters $name [list $best $composition]
  set group_area [expr {$group_area + [composition_area $composition]}]
}

# Spread the other clusters with the registers
# The clusters start on registers picked farthest apart and move to the middle of
# the registers nearest them. Each then sits on the register closest to that middle,
# which lies in the rows, and more clusters are added until every register has one
# within reach.
proc nearest {point centers} {
  set best -1
  set best_distance 0
  set index 0
  foreach candidate $centers {
    set distance [expr {hypot([lindex $point 0] - [lindex $candidate 0], [lindex $point 1] - [lindex $candidate 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spread {registers count fixed} {
  set centers [list [lindex $registers 0]]
  while {[llength $centers] < $count} {
    set far ""
    foreach point $registers {
      set distance [lindex [nearest $point [concat $fixed $centers]] 1]
      if {$far eq "" || $distance > $far_distance} {
        set far $point
        set far_distance $distance
      }
    }
    lappend centers $far
  }
  for {set round 0} {$round < 8} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $registers {
      set index [lindex [nearest $point $centers] 0]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set moved {}
    foreach sum $sums center $centers {
      lassign $sum x y n
      lappend moved [expr {$n > 0 ? [list [expr {$x / $n}] [expr {$y / $n}]] : $center}]
    }
    set centers $moved
  }
  set placed {}
  foreach center $centers {
    set best ""
    foreach point $registers {
      set distance [expr {hypot([lindex $point 0] - [lindex $center 0], [lindex $point 1] - [lindex $center 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend placed $best
  }
  return $placed
}

set unit_area [composition_area $spare_cluster]
set count [expr {max(1, int(round(($target - $group_area) / $unit_area)))}]
set fixed [lmap {name cluster} $clusters {lindex $cluster 0}]
while 1 {
  set centers [spread $registers $count $fixed]
  set worst 0.0
  foreach point $registers {
    set worst [expr {max($worst, [lindex [nearest $point [concat $fixed $centers]] 1])}]
  }
  puts [format "spare: %d clusters leave every register within %.1f um of one" [expr {$count + [llength $fixed]}] $worst]
  if {$worst <= $spare_reach} {
    break
  }
  incr count
}
set index 0
foreach center $centers {
  dict set clusters [format c%02d $index] [list $center $spare_cluster]
  incr index
}

# Create the cells, each input on the cluster's tie cell
# A spare's output stays open, and its name starts with spare_ so that a later
# change finds it.
set flops {}
dict for {name cluster} $clusters {
  lassign $cluster point composition
  lassign $point x y
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind number} $composition {
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_kinds $kind]] spare_${name}_${kind}_$n]
      lappend members $inst
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $low
        lappend flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Legalize the spares alone
# Every other cell is locked for the legalizer and placed as it was after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Hang the spare flops on the ungated clock and splice each into the chain
# beside it, ahead of the nearest chain flop on the ungated clock. A spare flop
# then passes its scan bit to a flop of its own clock branch, which keeps the
# hold of that step free of a gate's delay, since the spare flops are kept from
# hold repair.
set clock_net [[$block findBTerm $spare_clock] getNet]
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [[$inst findITerm CLK] getNet] eq $::clock_net} {
      return $iterm
    }
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [next_scan_pin $output] ne ""} {
    lappend links $inst
  }
}
foreach flop $flops {
  [$flop findITerm CLK] connect $clock_net
  lassign [center $flop] x y
  set best ""
  foreach link $links {
    lassign [center $link] link_x link_y
    set distance [expr {hypot($link_x - $x, $link_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare: no chain step on the ungated $spare_clock for [$flop getName]"
  }
  set chain_net [[$best findITerm QN] getNet]
  set next [next_scan_pin $chain_net]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  $next disconnect
  [$flop findITerm SI] connect $chain_net
  set scan_net [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $scan_net
  $next connect $scan_net
}

# Keep sizing, buffering and removal off the spares and the revision ties
# The flops stay free until the tree is built, since the tree builder stops on a
# kept sink.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && [lsearch -exact $flops $inst] < 0) || [string match *u_revision.* $name]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
global_connect

# Report the clusters
set report [open $build_dir/reports/spare_cells.rpt w]
puts $report [format "%-8s %10s %10s %6s %10s" cluster x_um y_um cells area_um2]
set total_area 0.0
set total_cells 0
set by_master {}
dict for {name cluster} $clusters {
  set cells 0
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_${name}_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set area [expr {$area + [master_area $master]}]
    incr cells
  }
  puts $report [format "%-8s %10.2f %10.2f %6d %10.3f" $name [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] $cells $area]
  set total_area [expr {$total_area + $area}]
  incr total_cells $cells
}
dict for {master number} $by_master {
  puts $report [format "%-24s %5d" $master $number]
}
puts $report [format "total: %d spare cells in %d clusters, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $total_cells [dict size $clusters] $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
close $report
puts [format "spare: %d cells in %d clusters, %.1f um2 (%.2f%%), %d flops on the chains" \
  $total_cells [dict size $clusters] $total_area [expr {100.0 * $total_area / $cell_area}] [llength $flops]]

check_placement -verbose
checkpoint 6_spare
