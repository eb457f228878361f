# Clock tree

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
read_db $build_dir/6_place.odb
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
  clock_min_layer M4
  setup_margin 10
  hold_margin 8
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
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
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the tree
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_inverters -apply_ndr half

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
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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
