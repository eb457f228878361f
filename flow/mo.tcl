# Metal-only change on the routed spare-cell tile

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
read_db $::env(FLOW_MO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
foreach {name value} {
  clock_min_layer M4
  route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Keep the share of each layer that the routing stage kept
foreach {layer adjustment} $route_adjustments {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL" &&
      [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Note every cell's master and place, fill included
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places]
puts "mo: [dict size $start_places] cells in the spare-cell tile"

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

global_route -start_incremental

# Read the patch list
source $build_dir/mo_patch.tcl

# Find the net that a reference of the patch list names
proc patch_net {reference} {
  global block
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
    }
    driver {
      set inst [$block findInst $first]
      if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL"} {
        error "no pin $first/$second in the database"
      }
      set net [[$inst findITerm $second] getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      error "unknown patch reference '$reference'"
    }
  }
  if {$net eq "NULL"} {
    error "no net for the patch reference '$reference'"
  }
  return $net
}

# Move one pin from its net to another
# The spares, their tie nets and the revision ties are kept from sizing and
# buffering, and the database refuses to rewire what is kept, so each is freed
# for the move alone.
set touched {}
proc move_pin {name pin old new} {
  global block touched
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $name/$pin in the database"
  }
  set iterm [$inst findITerm $pin]
  set current [$iterm getNet]
  if {$old ne "" && $current ne $old} {
    error "$name/$pin is on [expr {$current eq "NULL" ? "no net" : [$current getName]}], not on [$old getName],\
      so the patch list is not from this database"
  }
  set kept {}
  foreach object [list $inst {*}[lsearch -all -inline -not [list $current $new] NULL]] {
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    lappend touched [$current getName]
  }
  $iterm connect $new
  lappend touched [$new getName]
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

# Give each spare output that the change uses a net of its own
foreach entry $mo_outputs {
  lassign $entry name pin net_name
  if {[$block findNet $net_name] ne "NULL"} {
    error "net $net_name is already in the database"
  }
  move_pin $name $pin "" [odb::dbNet_create $block $net_name]
}

# Take each used spare input off its tie net
foreach entry $mo_inputs {
  lassign $entry target old new
  move_pin {*}$target [patch_net $old] [patch_net $new]
}

# Move the loads of the patch points and the revision bit
foreach entry $mo_moves {
  lassign $entry target old new
  if {[lindex $target 0] eq "port"} {
    error "the patch moves the port [lindex $target 1], which a metal-only change cannot"
  }
  move_pin {*}$target [patch_net $old] [patch_net $new]
}
set touched [lsort -unique $touched]
puts "mo: [llength $mo_spares] spares used, [llength $mo_inputs] spare inputs and [llength $mo_moves] loads moved,\
  [llength $mo_outputs] nets made, [llength $touched] nets touched"

# Check that no cell was added, removed, moved or resized
proc compare_places {stage} {
  global start_places
  set now [cell_places]
  set changed {}
  dict for {name place} $start_places {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      lappend changed $name
    }
  }
  foreach name [dict keys $now] {
    if {![dict exists $start_places $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "$stage: [llength $changed] cells were added, removed, moved or resized, such as [lindex $changed 0]"
  }
  puts "mo: $stage, every cell as in the spare-cell tile"
}
compare_places "after the connections"

# Route the touched nets again, globally
source [file join [file dirname [info script]] overflow.tcl]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
if {[sum_overflow mo_groute $reports/congestion.rpt] > 0} {
  error "the incremental global route leaves overflow, so detailed routing is not started"
}
estimate_parasitics -global_routing

# Report both corners and the paths through the changed nets
set changed_pins {}
foreach entry [concat $mo_inputs $mo_moves] {
  lappend changed_pins [join [lindex $entry 0] /]
}
foreach corner {slow fast} {
  puts "mo: $corner corner at global routing, setup [corner_slack $corner max] ps, hold [corner_slack $corner min] ps"
  report_checks -path_delay max -scenes $corner -through [get_pins $changed_pins] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/mo_groute_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -through [get_pins $changed_pins] -group_path_count 5 \
    -digits 1 > $reports/mo_groute_hold_$corner.rpt
}

# Route in detail, the touched nets anew and the rest from their wires
# M1 is held: signal routing starts on M2, and pins are reached by vias from it.
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  return $count
}
proc route_in_detail {} {
  global reports min_routing_layer max_routing_layer
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# The router can stop on a pin that it finds no access to (DRT-1231), on a net
# that the change did not touch. The nets of the cells and nets that the
# message names are then routed again from scratch, once.
if {[catch {route_in_detail} message]} {
  set names {}
  foreach word [split $message " \t\n/'\"(),:"] {
    if {$word eq ""} {
      continue
    }
    set net [$block findNet $word]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names $word
    }
    set inst [$block findInst $word]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error $message
  }
  puts "mo: detailed routing stopped ($message), routing [join $names {, }] again"
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [lsort -unique [concat $touched $names]]
  route_in_detail
}
set violations [count_violations $reports/route_drc.rpt]

# Reroute the nets that still break a rule, ahead of the others
if {$violations > 0} {
  set report [open $reports/route_drc.rpt]
  set names {}
  foreach source [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $report
  puts "mo: $violations violations, rerouting [join $names {, }] first"
  set touched [lsort -unique [concat $touched $names]]
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 -first_nets $names
  set violations [count_violations $reports/route_drc.rpt]
}
puts "route: $violations routing violations after detailed routing"
if {$violations > 0} {
  checkpoint 8_route_failed
  error "$violations routing violations are left"
}
compare_places "after detailed routing"

# List the nets that carry new wiring
set report [open $reports/mo_nets.rpt w]
foreach name $touched {
  puts $report $name
}
close $report
puts "mo: [llength $touched] nets routed again, listed in $reports/mo_nets.rpt"
checkpoint 8_route
