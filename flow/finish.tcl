# Final layout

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
# Start from the routed layout, or from the stage that repaired it, where the level has one
read_db $build_dir/[expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "8_route"}].odb
set block [ord::get_db_block]
set reports $build_dir/reports
set faults {}

if {![info exists fill_cells]} {
  set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
# and a drop analysis of the top's grid needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill the rows, each Vt with its own fillers
# Decap cells are left out, because after routing they can break spacing to wires.
filler_placement $fill_cells
global_connect

# Check placement, wiring and antennas
with_output_to_variable placement_text {
  check_placement -verbose -report_file_name $reports/final_placement.rpt
}
puts -nonewline $placement_text
if {[file exists $reports/final_placement.rpt] && [file size $reports/final_placement.rpt] > 0} {
  lappend faults "placement: see $reports/final_placement.rpt"
}
drt::check_drc -output_file $reports/final_drc.rpt
set violations 0
if {[file exists $reports/final_drc.rpt]} {
  set drc_file [open $reports/final_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $drc_file]]]
  close $drc_file
}
puts "finish: $violations routing rule violations"
if {$violations > 0} {
  lappend faults "routing: $violations rule violations, see $reports/final_drc.rpt"
}
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
puts "finish: $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
checkpoint 6_final
write_sdc $build_dir/6_final.sdc

# Extract and report both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.rpt
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 > $reports/final_clock_$corner.rpt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/final_clock_$corner.rpt
  puts "finish: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "finish: $fault"
  }
  error "[llength $faults] final checks failed"
}
