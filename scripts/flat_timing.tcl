# Flat timing across the hierarchy

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLAT_BUILD)
set signoff $::env(FLAT_SIGNOFF)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set path_limit 20000
file mkdir $out_dir
file delete $out_dir/flat_${mode}_$corner.rpt $out_dir/boundary_${mode}_$corner.tsv $out_dir/registers_${mode}_$corner.tsv
set partitions {u_tile0 eue_tile u_tile1 eue_tile u_tile2 eue_tile u_tile3 eue_tile u_agg eue_agg}
set problems {}

# Read the cells and macros of the corner
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner_tag}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read each level's final netlist, the one that sign-off extracted
foreach level {eue_tile eue_agg eue_top} {
  set netlist $signoff/$level/layout/final.v
  if {![file exists $netlist]} {
    set netlist $build/$level/6_final.v
  }
  if {[info exists ::env(FLAT_NETLIST_$level)]} {
    set netlist $::env(FLAT_NETLIST_$level)
  }
  if {![file exists $netlist]} {
    puts "flat: FAIL no final netlist of $level"
    exit 1
  }
  set extracted $signoff/$level/layout/final.def
  set layout $build/$level/6_final.def
  if {[file exists $extracted] && [file exists $layout] && [file mtime $extracted] < [file mtime $layout]} {
    lappend problems "the sign-off run of $level is older than $layout"
  }
  puts "flat: reading $netlist"
  read_verilog $netlist
}
link_design eue_top

# Read parasitics, one file for each partition copy
# Sign-off names its extraction corners as the kit does (SS, TT, FF).
set spef_count 0
foreach {instance level} $partitions {
  set spef $signoff/$level/parasitics/$corner_tag.spef
  if {[file exists $spef]} {
    puts "flat: reading $spef for $instance"
    read_spef -path $instance $spef
    incr spef_count
  } else {
    lappend problems "no parasitics $spef for $instance"
  }
}
set spef $signoff/eue_top/parasitics/$corner_tag.spef
if {[file exists $spef]} {
  puts "flat: reading $spef for the top"
  read_spef $spef
  incr spef_count
} else {
  lappend problems "no parasitics $spef"
}

# Read the top constraints of the mode with the clock tree built
set ::clock_tree_built 1
set grade_sdc [expr {[info exists ::env(FLAT_GRADE_SDC)] ? $::env(FLAT_GRADE_SDC) : "constraints/grade_800.sdc"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/eue_top_$mode.sdc"}]
foreach file [list $grade_sdc $sdc] {
  puts "flat: reading $file"
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The partitions' SRAMs have only a typical view, so their delays take 10% each way, as in their own constraints.
set partition_srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams

# Side of a pin: a partition copy or the top
proc side {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile[0-3]|u_agg)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Clock arrival at a register clock pin, in ps
# The path end's own source latency reads 0 in this timer, so the arrival is taken from the pin itself.
proc clock_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc is_register_clock {pin} {
  return [expr {![sta::Pin_is_top_level_port $pin] && [get_property $pin is_register_clock]}]
}

# Whole-design slack
set report [open $out_dir/flat_${mode}_$corner.rpt w]
puts $report "mode $mode, corner $corner, $spef_count parasitic files"
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Count a latch that borrows at the end of its borrowed path
# The timer reads a borrowing latch's D pin as zero slack, and the time left shows
# on the paths from the latch, so a latch end is only held to be met.
set latch_ends 0
set latch_worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![$path_end is_latch_check]} {
    set worst_setup $slack
    break
  }
  if {$slack < 0} {
    lappend problems "latch [get_full_name [$path_end pin]] misses setup by [format %.1f [expr {-$slack}]] ps"
  }
  if {$latch_worst eq "" || $slack < $latch_worst} {
    set latch_worst $slack
  }
  incr latch_ends
}
if {$latch_ends > 0} {
  puts "flat: $mode $corner $latch_ends latch ends, the worst with [format %.1f $latch_worst] ps"
}
puts "flat: $mode $corner worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
puts $report "worst setup slack [format %.1f $worst_setup] ps"
puts $report "worst hold slack [format %.1f $worst_hold] ps"

# Boundary paths, through any port of a partition copy
set boundary_pins {}
foreach {instance level} $partitions {
  set boundary_pins [concat $boundary_pins [get_pins $instance/*]]
}
set table [open $out_dir/boundary_${mode}_$corner.tsv w]
puts $table "check\tfrom\tto\tfrom_side\tto_side\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps"
set boundary_worst {max {} min {}}
set registers {}
foreach {check kind other} {max setup min min hold max} {
  set ends [find_timing_paths -through $boundary_pins -path_delay $check -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set count 0
  foreach path_end $ends {
    set end_pin [$path_end pin]

    # Take the launching register's clock pin, the last clock pin before the data starts
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name $end_pin]} {
      set pins [lreverse $pins]
    }
    set start_pin [lindex $pins 0]
    foreach pin $pins {
      if {![sta::is_clock $pin]} {
        break
      }
      set start_pin $pin
    }
    set from_side [side $start_pin]
    set to_side [side $end_pin]
    if {$from_side eq $to_side} {
      continue
    }

    # Find the capturing register's clock pin, none at an output port
    set capture_pin ""
    if {![sta::Pin_is_top_level_port $end_pin]} {
      set capture_pin [get_property $path_end endpoint_clock_pin]
    }

    # Read both clock arrivals at the pins, launch late and capture early for setup
    set launch ""
    if {[is_register_clock $start_pin]} {
      set launch [clock_arrival $start_pin $check]
      dict set registers "[get_full_name $start_pin] $to_side" [list $start_pin $from_side $to_side]
    }
    set capture ""
    if {$capture_pin ne "" && [is_register_clock $capture_pin]} {
      set capture [clock_arrival $capture_pin $other]
      dict set registers "[get_full_name $capture_pin] $from_side" [list $capture_pin $to_side $from_side]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $kind [get_full_name $start_pin] \
      [get_full_name $end_pin] $from_side $to_side $slack \
      [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}]]
    set key "$from_side -> $to_side"
    if {![dict exists $boundary_worst $check $key] || $slack < [dict get $boundary_worst $check $key]} {
      dict set boundary_worst $check $key $slack
    }
    incr count
  }
  puts "flat: $mode $corner $count boundary $kind paths"
  if {[llength $ends] >= $path_limit} {
    lappend problems "boundary $kind paths reached the limit of $path_limit"
  }
}
close $table

# Summary by boundary
foreach {check kind} {max setup min hold} {
  dict for {key slack} [dict get $boundary_worst $check] {
    puts $report [format "boundary %-5s %-22s %8.1f ps" $kind $key $slack]
    puts [format "flat: boundary %-5s %-22s %8.1f ps" $kind $key $slack]
  }
}

# Worst paths in full
puts $report "\nWorst boundary paths"
close $report
# The block of with_output_to_variable runs inside a procedure, so it names globals in full.
foreach check {max min} {
  with_output_to_variable text {
    report_checks -through $::boundary_pins -path_delay $::check -group_path_count 3 -format full_clock_expanded -digits 1
  }
  if {![string match *Startpoint* $text]} {
    lappend problems "no $check boundary path in the report"
  }
  set report [open $out_dir/flat_${mode}_$corner.rpt a]
  puts $report $text
  close $report
}
with_output_to_variable text {
  report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 1
}
set report [open $out_dir/flat_${mode}_$corner.rpt a]
puts $report "\nWorst paths of the whole design\n$text"
close $report

# Clock arrival at every register of a boundary path
# The derates are taken off first, because the boundary budget counts the
# spread apart from the OCV on the two trees. The slow corner then gives the
# late arrival and the fast corner the early one.
unset_timing_derate
set register_side [dict get {slow max typical max fast min} $corner]
sta::worst_slack_cmd $register_side
set arrivals [open $out_dir/registers_${mode}_$corner.tsv w]
puts $arrivals "pin\tside\tpeer\tarrival_ps"
dict for {key entry} $registers {
  lassign $entry pin own peer
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin $register_side]
  if {$arrival eq ""} {
    lappend problems "no clock arrival at $name"
    continue
  }
  puts $arrivals [format "%s\t%s\t%s\t%.1f" $name $own $peer $arrival]
}
close $arrivals
puts "flat: $mode $corner [dict size $registers] boundary registers, $register_side clock arrivals"

# Judge setup at the slow corner and hold at the fast one against their margins
# The released revisions and the grade are held to zero; the low-power
# implementation keeps 10 ps of setup and 5 ps of hold as its own bars.
set setup_margin [expr {$corner eq "slow" && [info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}]
set hold_margin [expr {$corner eq "fast" && [info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]
if {$worst_setup < $setup_margin} {
  lappend problems "setup slack [format %.1f $worst_setup] ps is under [format %.1f $setup_margin] ps"
}
if {$worst_hold < $hold_margin} {
  lappend problems "hold slack [format %.1f $worst_hold] ps is under [format %.1f $hold_margin] ps"
}
foreach problem $problems {
  puts "flat: FAIL $mode $corner: $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts "flat: PASS $mode $corner"
exit 0
