# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/2_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, then straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {[info exists top_straps]} {
  source $flow_dir/power_top.tcl
}

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_masters |] -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

# Estimate the grid's static drop from the macros alone, before any cell is placed
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] / 1000.0}]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  if {[info exists bump_pitch]} {
    # Feed each rail from its own bump array, the VSS array half a pitch off the VDD one
    set shift [expr {$net eq "VDD" ? $bump_pitch / 2.0 : 0.0}]
    set die [$block getDieArea]
    set file [open $build_dir/reports/bumps_$net.txt w]
    for {set x [expr {$bump_pitch / 4.0 + $shift}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {$bump_pitch / 4.0 + $shift}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
        puts $file [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
      }
    }
    close $file
    set sources [list -vsrc $build_dir/reports/bumps_$net.txt]
  } else {
    set sources [list -source_type STRAPS]
  }
  with_output_to_variable drop {
    analyze_power_grid -net $net {*}$sources
  }
  puts -nonewline $drop
  set report [open $build_dir/reports/grid_ir_$net.rpt w]
  puts -nonewline $report $drop
  close $report
}

checkpoint 3_power
