# Placement

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/5_scan.odb
set block [ord::get_db_block]
set faults {}

# Read the constraints and refuse any that match nothing
with_output_to_variable sdc_messages {
  read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend faults "constraint: $line"
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Spread the cells, timing-driven where it converges
if {[catch {global_placement -timing_driven -density $place_density -random_seed 1} message]} {
  puts "place: timing-driven placement failed ($message), placing by wire length"
  global_placement -density $place_density -random_seed 1
}

source $flow_dir/stitch.tcl

# Buffer long and heavy nets, scan_en among them, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Check supplies, macros and constraints
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/place_grid_$net.rpt} message]} {
    lappend faults "supply: $net grid is not connected ($message)"
  }
}
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: [$inst getName] lies outside the die"
  }
  foreach {name other} $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [$inst getName] $box
}
with_output_to_variable setup_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts -nonewline $setup_gaps

# Accept an endpoint that check_setup lists but a path delay bounds, as on a reset synchronizer
set section ""
foreach line [split $setup_gaps \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    if {![string match "unconstrained endpoint*" $section]} {
      lappend faults "constraint: $section"
    }
    continue
  }
  set pin [string trim $line]
  if {$pin eq "" || ![string match "unconstrained endpoint*" $section]} {
    continue
  }
  with_output_to_variable bound {
    report_checks -to [get_pins $pin] -format end
  }
  if {![regexp {\((MET|VIOLATED)\)} $bound]} {
    lappend faults "constraint: $pin is not timed"
  } else {
    puts "place: $pin is bounded by a path delay"
  }
}

# Report the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/place_summary.rpt
set scan_enable [[$block findBTerm scan_en] getNet]
puts "place: scan_en drives [llength [$scan_enable getITerms]] pins after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Keep a failed placement apart, so that make does not take it as done
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "place: $fault"
  }
  checkpoint 6_place_failed
  error "[llength $faults] placement checks failed"
}
checkpoint 6_place
