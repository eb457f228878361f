# Final views

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/6_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# Write the abstract, or one corner's timing view
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: $view_dir/$design.lef"
  exit
}

# Leave set_driving_cell out, or the clock port's driver is counted into every arc.
set text ""
foreach file $::env(FLOW_SDC) {
  set source [open $file]
  append text [read $source]
  close $source
}
set constraints [open $view_dir/${design}_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $constraints

# Time the routed partition with its own tree and wires
set ::clock_tree_built 1
read_sdc $view_dir/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_clock_latency -digits 1

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: $view_dir/${design}_$corner.lib"
