# Timing of the metal-only change

define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow $path
  read_liberty_once -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $path]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty
read_db $build_dir/6_final.odb
set reports $build_dir/reports
foreach {name value} {
  mo_setup_floor 0
  mo_hold_floor 0
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report the worst paths of the tile and those through the used spares, and
# fail where the change leaves either short of its period or its hold
source $build_dir/mo_patch.tcl
set spare_pins [get_pins [lmap entry $mo_spares {string cat [lindex $entry 0] /*}]]
set summary [open $reports/mo_timing.rpt w]
set short {}
puts $summary [format "%-6s %-6s %12s %16s" corner check tile_ps through_spares_ps]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set tile [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0] slack]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -through $spare_pins]
    set spare [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none"}]
    report_checks -path_delay $delay -scenes $corner -through $spare_pins -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 > $reports/mo_${check}_$corner.rpt
    set spare [expr {$spare eq "none" ? $spare : [format %.1f $spare]}]
    puts $summary [format "%-6s %-6s %12.1f %16s" $corner $check $tile $spare]
    puts [format "mo: %s %s slack %.1f ps, through the used spares %s ps" $corner $check $tile $spare]
    set floor [set mo_${check}_floor]
    foreach slack [list $tile $spare] {
      if {$slack ne "none" && $slack < $floor} {
        lappend short "$corner $check [format %.1f $slack] ps"
      }
    }
  }
}
close $summary
if {[llength $short] > 0} {
  error "the change leaves slack under the floor: [join [lsort -unique $short] {, }]"
}
