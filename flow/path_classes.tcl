# Worst paths by class

source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_place"}]
read_db $build_dir/$stage.odb

# Time the stage as the flow does, with ideal clocks before the tree
if {$stage ne "6_place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage ne "6_place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Sort the worst path to each of the 400 worst endpoints into a class
# A partition's pin counts before a port, and an SRAM pin before a register.
set partition_names [expr {[info exists partitions] ? [join [lmap {master places} $partitions {lmap place $places {lindex $place 0}}]] : {}}]
proc path_class {start end} {
  global partition_names
  foreach pin [list $start $end] {
    if {[lindex [split $pin /] 0] in $partition_names} {
      return partitions
    }
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return port
  }
  if {[string match *u_ram/* $start] || [string match *u_ram/* $end]} {
    return sram
  }
  if {[regexp {control|broadcast|busy|start|valid|ready|count|ptr|state} [lindex [split $start /] 0]]} {
    return control
  }
  return datapath
}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format summary
}
set classes {}
foreach line [split $text \n] {
  if {[regexp {^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[\d.]+)$} $line -> start end slack]} {
    set start [string map {\\ {}} $start]
    set end [string map {\\ {}} $end]
    dict lappend classes [path_class $start $end] [list $slack $start $end]
  }
}

# Report each class with its three worst paths
set output [open $build_dir/reports/${stage}_classes.rpt w]
puts $output "$level $stage, slow corner, 400 worst endpoints"
foreach class {sram control datapath port partitions} {
  if {![dict exists $classes $class]} {
    puts $output [format "%-11s none" $class]
    continue
  }
  set paths [lsort -real -index 0 [dict get $classes $class]]
  puts $output [format "%-11s %3d endpoints, worst %.1f ps" $class [llength $paths] [lindex $paths 0 0]]
  foreach path [lrange $paths 0 2] {
    puts $output [format "  %8.1f  %s -> %s" {*}$path]
  }
}
close $output
puts "classes: $build_dir/reports/${stage}_classes.rpt"
