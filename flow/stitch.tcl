# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and gates to its port
proc clock_port {net} {
  global clock_ports
  set path {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_ports $net]} {
      set port [dict get $clock_ports $net]
      break
    }
    lappend path $net
    set port ""
    if {[$net getBTermCount] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach step $path {
    dict set clock_ports $step $port
  }
  return $port
}

# Collect the scan flops by clock port
set clock_ports {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port $inst
}
set planned [lmap chain $scan_chains {lindex $chain 0}]
foreach port [dict keys $flops] {
  if {$port ni $planned} {
    error "[llength [dict get $flops $port]] scan flops are clocked from '$port', which has no chain"
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain from its scan input, nearest flop next
proc order_chain {insts start} {
  set points {}
  foreach inst $insts {
    lappend points $inst [location $inst]
  }
  set order {}
  lassign $start x y
  while {[dict size $points] > 0} {
    set best ""
    set best_distance 0
    dict for {inst point} $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $points $best] x y
    dict unset points $best
  }
  return $order
}

# Split each clock's flops into vertical bands, one chain each
set stitched 0
set released {}
foreach chain_set $scan_chains {
  set port [lindex $chain_set 0]
  set indices [lrange $chain_set 1 end]
  set members [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
  }}} [expr {[dict exists $flops $port] ? [dict get $flops $port] : {}}]]
  set count [llength $members]
  set chain_count [llength $indices]
  for {set n 0} {$n < $chain_count} {incr n} {
    set index [lindex $indices $n]
    set first [expr {$n * $count / $chain_count}]
    set last [expr {($n + 1) * $count / $chain_count - 1}]

    # Run out from scan_in along one half of the band and back to scan_out along the other,
    # so that both ends of the chain lie near the ports
    set band [lrange $members $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [order_chain [lrange $band 0 [expr {$half - 1}]] [port_location "scan_in\[$index\]"]]
    set inward [order_chain [lrange $band $half end] [port_location "scan_out\[$index\]"]]
    set chain [concat $outward [lreverse $inward]]

    # Keep a synchronizer's first stage off the chain's end
    if {[llength $chain] > 1 && [regexp {(^|\.)stage1(\$|$)} [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
    }

    # Connect scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in_net_$index"]
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_net_${index}_[$inst getId]"]
      }
      set previous [$output getNet]
    }

    # Give scan_out a net of its own, off the tie cell that held it low
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      lappend released $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [port_location "scan_out\[$index\]"] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $index $port [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr stitched [llength $chain]
  }
}
# Remove tie cells and nets that held the scan outputs and now drive nothing
foreach net [lsort -unique $released] {
  if {[$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $stitched flops stitched into [llength [concat {*}[lmap chain $scan_chains {lrange $chain 1 end}]]] chains"
global_connect
