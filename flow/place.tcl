# Placement

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/5_scan.odb
tool_settings
set block [ord::get_db_block]
set faults {}

# Read the constraints and refuse any that match nothing
with_output_to_variable sdc_messages {
  read_constraints
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend faults "constraint: $line"
  }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Spread the cells, timing-driven where it converges
if {[catch {global_placement -timing_driven -density $place_density -random_seed 1} message]} {
  puts "place: timing-driven placement failed ($message), placing by wire length"
  global_placement -density $place_density -random_seed 1
}

source $flow_dir/stitch.tcl

# Buffer long and heavy nets, scan_en among them
estimate_parasitics -placement
repair_design

# Put a buffer between every port and the logic or register that it meets
# The buffers are kept from the timing repairs, which would otherwise take them off
# and leave a hold buffer at the pin to drive the port's wire.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
set pin_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  set buffer ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    lappend cells $master [$iterm isOutputSignal]
    if {[regexp {^(BUF|HB)} $master] && ([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $cells] != 2} {
    set buffer ""
  }
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
    lappend pin_buffers $bterm $buffer
    continue
  }
  if {[llength $cells] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  lappend pin_buffers $bterm [$block findInst [get_full_name $buffer]]
  puts "place: [$bterm getName] meets [lindex $cells 0] directly, buffered at its pin"
  incr port_buffers
}
puts "place: $port_buffers ports buffered at their pins"

# Move the buffer of a pin over a partition into the channel beyond that partition
# Such a pin reaches the rows only on vertical M7 across the partition. Left at the
# pin, the buffer is legalized into the nearest free rows, which at the north face is
# the head of the column channel, and the port's wire then runs down over the tile,
# along the band's channel and back up the column channel.
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach {bterm buffer} $pin_buffers {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [$block getInsts] {
    set over [$inst getBBox]
    if {![[$inst getMaster] isBlock] || $x < [$over xMin] || $x > [$over xMax]} {
      continue
    }
    if {[$box yMax] >= [$die yMax] && [$die yMax] - [$over yMax] < $dbu} {
      set y [expr {[$over yMin] - $halo - 2 * $row_dbu}]
    } elseif {[$box yMin] <= [$die yMin] && [$over yMin] - [$die yMin] < $dbu} {
      set y [expr {[$over yMax] + $halo + $row_dbu}]
    } else {
      continue
    }
    $buffer setLocation $x $y
    incr moved
    break
  }
}
puts "place: $moved pin buffers moved past the partition under their pin"

# Legalize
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
