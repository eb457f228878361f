# Functional ECO on the routed tile

# Read the slow and the fast corner
# load.tcl reads one corner's views, so each file it reads is also read for the
# fast corner (FF cells, the same SRAM view).
define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow $path
  read_liberty_once -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $path]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty
read_db $::env(FLOW_ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
if {![info exists clock_min_layer]} {
  set clock_min_layer M4
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Note where every cell stands, fill aside, and take the fill out
# The final stage fills the rows again.
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_places] cells in the base"

global_route -start_incremental

# Read the patch list
source $build_dir/eco_patch.tcl

# Find the net in the database that a reference of the patch list names
proc source_net {reference} {
  global block new_nets
  set words [lassign $reference kind]
  switch $kind {
    new {
      return [dict get $new_nets [lindex $words 0]]
    }
    driver {
      lassign $words name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        return NULL
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $words 0]]
      return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
  }
  error "no net for the patch reference '$reference'"
}

# Name a new cell or net as the changed netlist does, or with a prefix where the base has that name
proc free_name {name kind} {
  global block
  set taken [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  return [expr {$taken eq "NULL" ? $name : "eco$name"}]
}

# Make the new nets
set new_nets {}
foreach entry $eco_pins {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "new" && ![dict exists $new_nets [lindex $reference 1]]} {
    set net_name [lindex $reference 1]
    dict set new_nets $net_name [odb::dbNet_create $block [free_name $net_name net]]
  }
}

# Make the new cells, each flop as the scan flop of its drive
set new_cells {}
set renamed 0
foreach entry $eco_cells {
  lassign $entry name master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst_name [free_name $name inst]
  if {$inst_name ne $name} {
    if {$name in $eco_registers} {
      error "register $name is already in the base"
    }
    incr renamed
  }
  dict set new_cells $name [odb::dbInst_create $block [$db findMaster $master] $inst_name]
}
set new_insts [dict values $new_cells]
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets made, $renamed cells renamed with the prefix eco"

# Connect the new cells
# The names of the nets whose pins change are kept for routing.
set touched {}
set clock_pins {}
foreach entry $eco_pins {
  lassign $entry name pin reference
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins $iterm
    continue
  }
  set net [source_net $reference]
  if {$net eq "NULL"} {
    error "$name/$pin: no net in the database for '$reference'"
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Move the loads of each patch point to the new logic
set old_nets {}
foreach move $eco_moves {
  lassign $move target old new
  lassign $target name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "patch point load $name/$pin is not in the base"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne [source_net $old]} {
    error "$name/$pin is not on the net of [join [lrange $old 1 end] /], so the patch list is not from this database"
  }
  lappend old_nets [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [source_net $new]
  $inst setDoNotTouch $kept
}
lappend touched {*}[lmap net $old_nets {$net getName}]
puts "eco: [llength $eco_moves] pins moved to the new logic"

# Remove the logic that drove only the moved pins
set removed {}
set stack [lmap net $old_nets {$net getName}]
while {[llength $stack] > 0} {
  set stack [lassign $stack name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || $inst in $new_insts} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend stack {*}$inputs
  lappend touched {*}$inputs
}
puts "eco: [llength $removed] cells removed that drove only the moved pins: [join $removed {, }]"

# Place each new cell at the middle of the cells it connects, in rounds for cells
# that connect only new ones
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }
      set neighbours [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [$net getFirstOutput]]}]
      foreach other $neighbours {
        if {$other eq "NULL" || [$other getInst] eq $inst} {
          continue
        }
        set other_inst [$other getInst]
        if {[dict exists $places $other_inst]} {
          lappend points [dict get $places $other_inst]
        } elseif {$other_inst ni $new_insts} {
          lappend points [cell_centre $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set places $inst [list $x $y]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places $inst]} {
    error "[$inst getName] connects no placed cell"
  }
}

# Hang the new flops on the leaf of the configuration clock gate nearest to them
set flops [lmap name $eco_registers {dict get $new_cells $name}]
set flop_x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [dict get $places $inst] 0}]] / [llength $flops]}]
set flop_y [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [dict get $places $inst] 1}]] / [llength $flops]}]
set gate [$block findInst $eco_clock_gate]
set leaves {}
set stack [list [[$gate findITerm GCLK] getNet]]
while {[llength $stack] > 0} {
  set stack [lassign $stack net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend stack [[$inst getFirstOutput] getNet]
    } elseif {[[$inst getMaster] isSequential] && $net ni $leaves} {
      lappend leaves $net
    }
  }
}
set leaf ""
foreach net $leaves {
  lassign [cell_centre [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$leaf eq "" || $distance < $best} {
    set leaf $net
    set best $distance
  }
}
if {$leaf eq ""} {
  error "$eco_clock_gate drives no leaf with registers"
}
foreach iterm $clock_pins {
  $iterm connect $leaf
}
lappend touched [$leaf getName]
puts [format "eco: %d flops on %s, %.1f um from its buffer" [llength $clock_pins] [$leaf getName] [expr {$best / double($dbu)}]]

# Place the new cells with every other cell locked
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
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
place_new
global_connect

# Find each scan chain's last flop and the pin it feeds toward scan_out
proc chain_end {index} {
  global block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set feed NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst $feed]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set feed [$inst getFirstInput]
    set net [$feed getNet]
  }
  error "scan_out\[$index\] is not driven by a chain through buffers"
}

# Add the new flops at the end of the chain that ends nearest to them, nearest flop next
set chain ""
foreach chain_set $scan_chains {
  foreach index [lrange $chain_set 1 end] {
    lassign [chain_end $index] last feed
    lassign [cell_centre $last] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$chain eq "" || $distance < $best} {
      set chain $index
      set best $distance
      set chain_last $last
      set chain_feed $feed
    }
  }
}
set previous [[$chain_last findITerm QN] getNet]
set scan_enable [[$chain_last findITerm SE] getNet]
set order {}
set remaining $flops
lassign [cell_centre $chain_last] x y
while {[llength $remaining] > 0} {
  set next ""
  foreach inst $remaining {
    lassign [cell_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$next eq "" || $distance < $nearest} {
      set next $inst
      set nearest $distance
    }
  }
  lappend order $next
  lassign [cell_centre $next] x y
  set remaining [lsearch -all -inline -not -exact $remaining $next]
}
foreach inst $order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  lappend touched [$previous getName]
  set previous [[$inst findITerm QN] getNet]
}
set kept_net [$chain_feed getNet]
set feed_inst [$chain_feed getInst]
set kept [$feed_inst isDoNotTouch]
$feed_inst setDoNotTouch 0
$chain_feed disconnect
$chain_feed connect $previous
$feed_inst setDoNotTouch $kept
lappend touched [$kept_net getName] [$previous getName] [$scan_enable getName]
puts [format "eco: chain %d grows by %d flops after %s, %.1f um away" $chain [llength $order] \
  [$chain_last getName] [expr {$best / double($dbu)}]]

# Time the new logic on the global routes
# Hold at the new flops is mended by delay buffers at their inputs, and each round
# is routed globally again.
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
source [file join [file dirname [info script]] overflow.tcl]
proc route_touched {pass} {
  global block touched reports
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $reports/congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
  if {[sum_overflow $pass $reports/congestion.rpt] > 0} {
    error "the incremental global route leaves overflow, so detailed routing is not started"
  }
  estimate_parasitics -global_routing
}
route_touched groute
set hold_buffers {}
for {set round 0} {$round < $eco_hold_buffers} {incr round} {
  set late {}
  foreach inst $flops {
    set pin [get_pins "[$inst getName]/D"]
    set slack [expr {min([get_property $pin slack_min_fall], [get_property $pin slack_min_rise])}]
    if {$slack < $eco_hold_margin} {
      lappend late $inst $slack
    }
  }
  if {[llength $late] == 0} {
    break
  }
  global_route -start_incremental
  foreach {inst slack} $late {
    set pin [get_pins "[$inst getName]/D"]
    set net [[$inst findITerm D] getNet]
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend hold_buffers $buffer
    lappend new_insts $buffer
    lassign [cell_centre $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [[[$inst findITerm D] getNet] getName]
    puts [format "eco: %s hold slack %.1f ps, delay buffer %s added" [$inst getName] $slack [$buffer getName]]
  }
  place_new
  route_touched repair
}

# Measure the repair pass even when it added nothing
if {[llength $hold_buffers] == 0} {
  puts "eco: no hold repair, so the repair pass routes nothing new"
  global_route -start_incremental
  route_touched repair
}

# Report both corners and the paths through the new logic
set patch_nets [lsort -unique [lmap move $eco_moves {source_net [lindex $move 2]}]]
foreach corner {slow fast} {
  puts "eco: $corner corner at global routing, setup [corner_slack $corner max] ps, hold [corner_slack $corner min] ps"
  report_checks -path_delay max -scenes $corner -through [get_nets [lmap net $patch_nets {$net getName}]] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -to [get_pins [lmap inst $flops {string cat [$inst getName] /D}]] \
    -group_path_count 5 -digits 1 > $reports/eco_hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -through [get_nets [lmap net $patch_nets {$net getName}]] \
    -group_path_count 5 -digits 1 >> $reports/eco_hold_$corner.rpt
  foreach kind {setup hold} {
    set report [open $reports/eco_${kind}_$corner.rpt]
    set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack} [read $report]]
    close $report
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
    puts "eco: $corner corner, worst $kind slack of the new logic $worst ps"
  }
}

# Count the cells added, moved and removed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set added [lmap inst $new_insts {$inst getName}]
set count_file [open $reports/eco_cells.rpt w]
foreach {kind names} [list added $added moved $moved removed $removed] {
  foreach name $names {
    puts $count_file "$kind $name"
  }
}
close $count_file
set changed_cells [expr {[llength $added] + [llength $moved]}]
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $removed] removed;\
  $changed_cells added and moved against a limit of $eco_cell_limit"
if {$changed_cells > $eco_cell_limit} {
  error "the ECO adds and moves $changed_cells cells, over the limit of $eco_cell_limit"
}

# Route in detail, the touched nets anew and the rest from their wires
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
  puts "eco: $violations violations, rerouting [join $names {, }] first"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 -first_nets $names
  set violations [count_violations $reports/route_drc.rpt]
}
puts "route: $violations routing violations after detailed routing"
if {$violations > 0} {
  checkpoint 8_route_failed
  error "$violations routing violations are left"
}
checkpoint 8_route
