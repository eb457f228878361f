# Global-route overflow by region

# Find the channels between macros, and between partitions at the top
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set channels {}
foreach first $blocks {
  foreach second $blocks {
    set gap_x [expr {([$second xMin] - [$first xMax]) / double($dbu)}]
    set gap_y [expr {([$second yMin] - [$first yMax]) / double($dbu)}]
    set overlap_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set overlap_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {$gap_x > 0 && $gap_x <= 20 && $overlap_y > 0} {
      lappend channels [list [$first xMax] [expr {max([$first yMin], [$second yMin])}] \
        [$second xMin] [expr {min([$first yMax], [$second yMax])}]]
    }
    if {$gap_y > 0 && $gap_y <= 20 && $overlap_x > 0} {
      lappend channels [list [expr {max([$first xMin], [$second xMin])}] [$first yMax] \
        [expr {min([$first xMax], [$second xMax])}] [$second yMin]]
    }
  }
}

# Count the strip between a macro and the die's edge as a channel too
set die [$block getDieArea]
set reach [expr {20 * $dbu}]
foreach box $blocks {
  if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] <= $reach} {
    lappend channels [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$box yMax] < [$die yMax] && [$die yMax] - [$box yMax] <= $reach} {
    lappend channels [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  if {[$box xMin] > [$die xMin] && [$box xMin] - [$die xMin] <= $reach} {
    lappend channels [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$box xMax] < [$die xMax] && [$die xMax] - [$box xMax] <= $reach} {
    lappend channels [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
}

# Sum a congestion report by region (macro channels, beside macros, elsewhere),
# write the pass's summary and return the total
proc sum_overflow {pass congestion_file} {
  global blocks channels dbu reports
  set overflow [dict create channel 0 macro 0 core 0]
  if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    set excess 0
    while {[gets $report line] >= 0} {
      regexp {congestion:(\d+)} $line -> excess
      if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
        continue
      }
      set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
      set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
      set region core
      foreach box $channels {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set region channel
        }
      }
      if {$region eq "core"} {
        set reach [expr {2 * $dbu}]
        foreach box $blocks {
          if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
            set region macro
          }
        }
      }
      dict incr overflow $region $excess
    }
    close $report
    file rename -force $congestion_file $reports/${pass}_congestion.rpt
  }
  set overflow_file [open $reports/${pass}_overflow.rpt w]
  puts $overflow_file "region            tracks over capacity"
  dict for {region tracks} $overflow {
    set label [dict get {channel "macro channels" macro "beside macros" core "elsewhere"} $region]
    puts $overflow_file [format "%-17s %d" $label $tracks]
    puts [format "route: %s overflow %s %d tracks" $pass $label $tracks]
  }
  close $overflow_file
  return [tcl::mathop::+ {*}[dict values $overflow]]
}
