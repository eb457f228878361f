# Port register insertion

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/6_final.odb
set view_dir $build_dir/views

# Time the routed partition as its views are timed
set ::clock_tree_built 1
read_sdc $view_dir/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Read clock arrivals as the boundary spread is judged
# The derates come off, and the fast corner gives the early arrival.
unset_timing_derate
set min_max [dict get {slow max typical max fast min} $corner]
sta::worst_slack_cmd $min_max
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $::min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Collect the registers next to a data port
# Scan and reset ports reach every register, so they are left out.
set inputs {}
foreach port [get_ports [all_inputs -no_clocks]] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ne "rst_n"} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports [all_outputs]] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_clocks {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[sta::Pin_is_top_level_port $pin]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
    dict set port_clocks [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {![sta::Pin_is_top_level_port $pin] && [get_property $pin is_register_clock]} {
    dict set port_clocks [get_full_name $pin] $pin
  }
}

# Compare the port registers with all registers
proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "insertion: no clock arrival at any of [llength $pins] register clock pins"
  }
  set sum [tcl::mathop::+ {*}$arrivals]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [llength $arrivals]]
}
lassign [arrival_range [dict values $port_clocks]] port_min port_max port_mean port_count
lassign [arrival_range [get_pins -of_objects [all_registers] -filter "is_register_clock==1"]] \
  all_min all_max all_mean all_count
puts [format "insertion: %s %s, %d port registers %.1f to %.1f ps, mean %.1f ps" \
  $design $corner $port_count $port_min $port_max $port_mean]
puts [format "insertion: %s %s, %d registers %.1f to %.1f ps" $design $corner $all_count $all_min $all_max]

# Write the figures beside the views
set file [open $view_dir/${design}_${corner}_insertion.tcl w]
puts $file [format "dict set port_insertion %s %s {port_min %.2f port_max %.2f port_mean %.2f all_min %.2f all_max %.2f}" \
  $design $corner $port_min $port_max $port_mean $all_min $all_max]
close $file
puts "insertion: $view_dir/${design}_${corner}_insertion.tcl"
