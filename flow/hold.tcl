# Input hold on the routed layout

# Read the slow and the fast corner
# load.tcl reads one corner's views, so each file it reads is also read for the
# fast corner (FF cells, the partitions' fast views, the same SRAM view).
define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow $path
  read_liberty_once -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $path]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

foreach {name value} {
  clock_min_layer M4
  input_hold_target 15
  input_hold_setup_floor 100
  input_hold_rounds 2
  input_hold_buffer HB1xp67_ASAP7_75t_R
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
source [file join [file dirname [info script]] overflow.tcl]

# Extract the wires and time both corners on them
# The constraints are read again after the parasitics, because the input
# delays refer to the mean clock arrival, which the extracted tree moves.
proc extract_and_time {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

# List the inputs whose hold slack lies below the target
proc late_inputs {} {
  global input_hold_target input_hold_setup_floor
  set late {}
  foreach port [get_ports [all_inputs -no_clocks]] {
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold >= $input_hold_target} {
      continue
    }
    set setup [get_property $port slack_max]
    if {$setup ne "INF" && $setup < $input_hold_setup_floor} {
      puts [format "hold: %s keeps %.1f ps of hold, as its setup slack is only %.1f ps" \
        [get_full_name $port] $hold $setup]
      continue
    }
    lappend late [get_full_name $port] $hold
  }
  return $late
}

# Place the new cells, every other cell held where it stands
proc place_new {} {
  global block new_insts
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $count
}

# Route the changed nets, globally and then in detail
proc route_touched {round} {
  global block touched reports min_routing_layer max_routing_layer
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $reports/congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
  if {[sum_overflow hold_$round $reports/congestion.rpt] > 0} {
    checkpoint 8_hold_overflow
    error "the incremental global route leaves overflow, so detailed routing is not started"
  }
  detailed_route -output_drc $reports/hold_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_violations $reports/hold_drc.rpt]
  puts "hold: round $round, $violations routing violations after detailed routing"
  if {$violations > 0} {
    checkpoint 8_hold_failed
    error "$violations routing violations are left"
  }
}

# Delay each late input by a buffer at its pin, or beside its only load
# The flow pads inputs on estimated wires, and extraction moves their hold by a
# few picoseconds. Here each round pads on extracted wires and routes again.
set new_insts {}
set padded {}
for {set round 1} {$round <= $input_hold_rounds} {incr round} {
  extract_and_time hold_$round
  set late [late_inputs]
  puts "hold: round $round, [expr {[llength $late] / 2}] inputs below $input_hold_target ps"
  if {[llength $late] == 0} {
    break
  }
  set core [$block getCoreArea]
  set touched {}
  global_route -start_incremental
  foreach {name hold} $late {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set box [$bterm getBBox]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1} {
      set box [[[lindex $loads 0] getInst] getBBox]
    }
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    set buffer [insert_buffer -buffer_cell $input_hold_buffer -net [$port_net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name input_hold -net_name input_hold_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend new_insts $buffer
    lappend touched [$port_net getName] [[[$buffer findITerm Y] getNet] getName]
    dict lappend padded $name [format %.1f $hold]
    puts [format "hold: %s at %.1f ps, buffer %s added" $name $hold [$buffer getName]]
  }
  place_new
  global_connect
  route_touched $round
}

# Report both corners on the final wires of this stage
extract_and_time hold_final
set remaining [late_inputs]
set report [open $reports/input_hold.rpt w]
dict for {name before} $padded {
  puts $report [format "%-20s buffers %d  hold before %s ps  after %.1f ps" $name [llength $before] \
    [join $before " then "] [get_property [get_ports $name] slack_min]]
}
close $report
puts "hold: [dict size $padded] inputs padded with [llength $new_insts] buffers,\
  [expr {[llength $remaining] / 2}] still below $input_hold_target ps"
foreach corner {slow fast} {
  puts "hold: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/hold_hold_fast.rpt
checkpoint 8_hold
