# Partition views

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/6_place.odb

# Write the abstract, or one corner's timing view
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "abstract: $build_dir/$design.lef"
} else {
  # Leave set_driving_cell out, or the clock port's driver is counted into every arc.
  set text ""
  foreach file $::env(FLOW_SDC) {
    set source [open $file]
    append text [read $source]
    close $source
  }
  set constraints [open $build_dir/abstract_$corner.sdc w]
  foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $constraints $line
    }
  }
  close $constraints
  read_sdc $build_dir/abstract_$corner.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
  puts "abstract: $build_dir/${design}_$corner.lib"
}
