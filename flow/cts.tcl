# Clock tree

# Balance the partitions at their port registers
# A partition view gives the insertion delay of its latest register, which the
# tree would meet with the top's registers. The registers that talk across the
# boundary come earlier, so the tree is built against a copy of the view whose
# clock tree paths start in the middle of the port registers' insertion, as
# measured on the partition's final layout. Timing arcs are left as they are.
set balance_targets {}
proc balance_view {path} {
  set view_dir [file dirname $path]
  set name [file rootname [file tail $path]]
  set insertion_file $view_dir/${name}_insertion.tcl
  if {![regexp {^(.+)_(slow|fast)$} $name -> design corner] || ![file exists $insertion_file]} {
    return $path
  }
  set port_insertion {}
  source $insertion_file
  dict with port_insertion $design $corner {
    set target [expr {($port_min + $port_max) / 2.0}]
  }
  dict set ::balance_targets $design $corner $target

  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set shift ""
  set balanced {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
      set shift first
    } elseif {[regexp {timing\(\)|pin\(} $line]} {
      set shift ""
    } elseif {$shift ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      set values [split $numbers ,]
      if {$shift eq "first"} {
        set shift [expr {$target - [lindex $values 0]}]
        puts [format "cts: %s %s clock tree path moved by %.1f ps to start at %.1f ps" $design $kind $shift $target]
      }
      set moved {}
      foreach value $values {
        lappend moved [format %.2f [expr {$value + $shift}]]
      }
      set line $head[join $moved ,]$tail
      set shift first
    }
    lappend balanced $line
  }
  file mkdir $::build_dir/balance
  set copy $::build_dir/balance/[file tail $path]
  set output [open $copy w]
  puts -nonewline $output [join $balanced \n]
  close $output
  puts [format "cts: %s %s port registers %.1f to %.1f ps, all registers %.1f to %.1f ps" \
    $design $corner $port_min $port_max $all_min $all_max]
  return $copy
}

# Read the slow and the fast corner
# load.tcl reads one corner's views, so each file it reads is also read for the
# fast corner (FF cells, the partition's fast view, the same SRAM view).
define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow [balance_view $path]
  read_liberty_once -corner fast [balance_view [string map {_SS_ _FF_ _slow.lib _fast.lib} $path]]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty
read_db $build_dir/[expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "6_place"}].odb
tool_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the level's own settings where it gives them
foreach {name value} {
  sram_clock_pin clk
  clock_root_buffer BUFx16f_ASAP7_75t_L
  clock_buffers {BUFx12f_ASAP7_75t_L}
  clock_max_skew 30
  clock_cluster_size 24
  clock_cluster_diameter 50
  clock_delay_buffer BUFx4f_ASAP7_75t_L
  partition_clock_buffers 6
  clock_min_layer M4
  setup_margin 10
  hold_margin 8
  hold_cells {*/HB*xp67_ASAP7_75t_*}
  hold_buffer HB1xp67_ASAP7_75t_R
  sram_gate_pin ""
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked far
# ahead of the registers, so they are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]

  # Take a gated SRAM's gate off the tree instead, at its clock input
  if {$sram_gate_pin ne ""} {
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set pin [$gate findITerm $sram_gate_pin]
  }
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the tree
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_inverters -apply_ndr half

# Keep the repairs off the spare flops, now that the tree has them as sinks
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Name the clock net that reaches a leaf through buffers alone, or none for a gated leaf
proc ungated_root {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr loads
    }
  }
  if {$loads == 0} {
    return ""
  }
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return [$net getName]
}

# Hang each SRAM on the tree beside the nearest ungated leaf
# A new buffer of the leaf buffer's kind is fed from the leaf buffer's input and
# placed at the SRAM's clock pin, so the SRAM sees the registers' latency and
# no leaf net has to reach into a macro channel.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getBTermCount] == 0} {
    set root [ungated_root $net]
    if {$root ne ""} {
      dict lappend leaf_buffers $root [[$net getFirstOutput] getInst]
    }
  }
}
set core [$block getCoreArea]
set index 0
foreach {pin root} $sram_clocks {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [expr {[dict exists $leaf_buffers $root] ? [dict get $leaf_buffers $root] : {}}] {
    set leaf_x [[$leaf getBBox] xMin]
    set leaf_y [[$leaf getBBox] yMin]
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root reaches [[$pin getInst] getName]"
  }

  # Feed a gate from the leaf buffer's input, where its own delay stands for the leaf's
  if {$sram_gate_pin ne ""} {
    $pin connect [[$best findITerm A] getNet]
    puts [format "cts: gate %s fed beside %s" [[$pin getInst] getName] [$best getName]]
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on sram_clock_buffer_%d, fed beside %s" [[$pin getInst] getName] $index [$best getName]]
  incr index
}
detailed_placement
global_connect

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints read only once the tree is marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Delay each partition's clock pin to meet the registers across its boundary
# The tree may place a partition anywhere within its skew limit, which is most
# of the 40 ps that the registers on either side of a boundary may lie apart.
# Buffers at the partition's clock pin bring the middle of its port registers
# to the middle of every register that talks to it, at the slow corner and
# without derates. A partition counts there with its clock pin arrival plus its
# port register target, and only once its own pin is trimmed, so the tiles are
# trimmed against the top and the aggregator against the top and the tiles'
# message links. A partition that comes late is only reported.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc register_arrival {pin} {
  set arrival [clock_arrival $pin]
  set name [get_full_name $pin]
  if {$arrival ne "" && [regexp {^([^/]+)/clk$} $name -> instance]
      && [dict exists $::trimmed_targets $instance]} {
    set arrival [expr {$arrival + [dict get $::trimmed_targets $instance]}]
  }
  return $arrival
}
proc boundary_middle {instance partition_pattern} {
  set data_pins {}
  foreach pin [get_pins $instance/*] {
    if {![regexp {/(clk|rst_n|scan_.*)$} [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $data_pins -endpoints_only] {
    if {![sta::Pin_is_top_level_port $pin] && ![regexp $partition_pattern [get_full_name $pin]]} {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin is_register_clock]
        && ![regexp $partition_pattern [get_full_name $pin]]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  foreach pin [dict values $clock_pins] {
    set arrival [register_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}
if {[dict size $balance_targets] > 0} {
  set instances {}
  foreach placement [concat {*}[dict values $partitions]] {
    lappend instances [lindex $placement 0]
  }
  set trimmed_targets {}
  unset_timing_derate
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set core_area [$block getCoreArea]
  set index 0
  dict for {partition placements} $partitions {
    set target [dict get $balance_targets $partition slow]
    foreach placement $placements {
      set instance [lindex $placement 0]
      set clock_pin [[$block findInst $instance] findITerm clk]

      # A level's settings may give an instance the offset by which its port
      # registers arrive later in the flat timing of the routed design than this
      # estimate reads them (balance_offsets, in ps); none is the default.
      set target [dict get $balance_targets $partition slow]
      if {[info exists ::balance_offsets] && [dict exists $::balance_offsets $instance]} {
        set target [expr {$target + [dict get $::balance_offsets $instance]}]
        puts [format "cts: %s port registers read %.1f ps later, by the level's offset" \
          $instance [dict get $::balance_offsets $instance]]
      }
      set untrimmed {}
      foreach other $instances {
        if {![dict exists $trimmed_targets $other]} {
          lappend untrimmed $other
        }
      }
      set partition_pattern "^([join $untrimmed |])/"
      estimate_parasitics -placement
      set across [boundary_middle $instance $partition_pattern]
      set early [expr {$across - [clock_arrival [get_pins $instance/clk]] - $target}]
      set before $early
      set count 0
      while {$count < $partition_clock_buffers} {
        set box [$clock_pin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$delay_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$delay_master getHeight])}]
        set buffer [odb::dbInst_create $block $delay_master partition_clock_buffer_$index]
        set net [odb::dbNet_create $block partition_clock_$index]
        $net setSigType CLOCK
        set feed [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set next [expr {$across - [clock_arrival [get_pins $instance/clk]] - $target}]

        # Take the buffer out again where it overshoots by more than it helps
        if {abs($next) >= abs($early)} {
          $clock_pin disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          $clock_pin connect $feed
          estimate_parasitics -placement
          break
        }
        set early $next
        incr count
        incr index
      }
      dict set trimmed_targets $instance $target
      puts [format "cts: %s port registers %.1f ps before the registers across its boundary, %.1f ps after %d buffers" \
        $instance $before $early $count]
    }
  }
  detailed_placement
  global_connect
  read_constraints
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set reports $build_dir/reports
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 > $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_skew_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the input pins and the registers, at both corners
repair_timing -setup -setup_margin $setup_margin
pad_input_ports $hold_margin $setup_margin placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Report both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/cts_hold_$corner.rpt
  puts "cts: $corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area

# Mark a miss at the slow corner, which must meet setup before global routing
with_output_to_variable slack_text {
  report_checks -path_delay max -scenes slow -format slack_only
}
set setup_slack [string trim [tcl::mathfunc::min {*}[regexp -all -inline -line {\s-?[\d.]+$} $slack_text]]]
set gate [expr {$setup_slack >= 0 ? "met" : "MISSED"}]
puts "cts: slow-corner WNS after the tree $setup_slack ps, $gate"

checkpoint 7_cts
