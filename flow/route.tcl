# Routing

# Read the slow and the fast corner
# load.tcl reads one corner's views, so each file it reads is also read for the
# fast corner (FF cells, the partition's fast view, the same SRAM view).
define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow $path
  read_liberty_once -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $path]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty
read_db $build_dir/7_cts.odb
tool_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Take the level's own settings where it gives them
foreach {name value} {
  clock_min_layer M4
  setup_margin 10
  hold_margin 8
  route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
  route_setup_floor -62
  route_hold_floor -10
  hold_cells {*/HB*xp67_ASAP7_75t_*}
  hold_buffer HB1xp67_ASAP7_75t_R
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
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Report the worst slack of one corner over all path groups
proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
  set slacks [regexp -all -inline -line {\s-?[\d.]+$} $text]
  if {[llength $slacks] == 0} {
    return inf
  }
  return [string trim [tcl::mathfunc::min {*}$slacks]]
}

# Refuse to route a tree that misses setup
estimate_parasitics -placement
set cts_setup [corner_slack slow max]
puts "route: slow-corner WNS after the tree $cts_setup ps"
if {$cts_setup < 0} {
  error "setup misses by $cts_setup ps at the slow corner after the tree, so global routing is not started"
}

# Keep a share of each layer for detailed routing
foreach {layer adjustment} $route_adjustments {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL" &&
      [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

source [file join [file dirname [info script]] overflow.tcl]

# Route globally and sum the overflow by region: macro channels, beside macros, elsewhere
proc route_globally {pass} {
  global reports build_dir
  set congestion_file $reports/congestion.rpt
  file delete $congestion_file $reports/${pass}_congestion.rpt
  global_route -guide_file $build_dir/route.guide -congestion_report_file $congestion_file \
    -congestion_iterations 100 -allow_congestion -verbose
  set total [sum_overflow $pass $congestion_file]
  if {$total > 0} {
    checkpoint 8_route_overflow
    error "global routing leaves $total tracks of overflow, so detailed routing is not started"
  }
}
route_globally groute

# Repair what the global routes cost
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: $corner corner at global routing, setup [corner_slack $corner max] ps, hold [corner_slack $corner min] ps"
}

# Repair slew and load on the global routes, the scan enable tree included
# The case analysis that holds scan_en in either mode hides its tree from timing,
# although the tree switches in shift, so it is lifted for this repair. The margin
# covers what extraction adds to the global routes' estimate.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
read_constraints
set_propagated_clock [all_clocks]

# Detailed routing moves setup by a few picoseconds either way, so the repair
# keeps half the tree's margins, and setup is repaired again after hold.
if {[corner_slack slow max] < $setup_margin / 2.0 || [corner_slack fast min] < 0 || [corner_slack slow min] < 0} {
  repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}]
  pad_input_ports [expr {$hold_margin / 2.0}] [expr {$setup_margin / 2.0}] global_routing
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
  repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}]
}
detailed_placement
global_connect
route_globally repair
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/groute_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/groute_hold_$corner.rpt
}
set setup_slack [corner_slack slow max]
set hold_slack [expr {min([corner_slack slow min], [corner_slack fast min])}]
puts "route: after global routing, slow setup $setup_slack ps, worst hold $hold_slack ps"
report_tns
report_tns -min

# Check antennas, although the kit has no antenna rules
set antennas [check_antennas -report_file $reports/groute_antenna.rpt]
puts "route: $antennas antenna violations on the global routes"

# Stop before detailed routing where timing is far off
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  checkpoint 8_route_timing
  error "timing is far off at global routing (setup $setup_slack ps, hold $hold_slack ps), so detailed routing is not started"
}

# Route in detail
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $count
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [count_violations $reports/route_drc.rpt]

# Reroute the nets that still break a rule, ahead of the others
if {$violations > 0} {
  set report [open $reports/route_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  set names {}
  foreach source $nets {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "route: $violations violations, rerouting [join $names {, }] first"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 -first_nets $names
  set violations [count_violations $reports/route_drc.rpt]
}
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations after detailed routing"

if {$violations > 0} {
  checkpoint 8_route_failed
  error "$violations routing violations are left"
}
checkpoint 8_route
