# Hand-off constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(HANDOFF_DESIGN)
set netlist $::env(HANDOFF_NETLIST)
set sdc_files $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set seq_dir $::env(HANDOFF_SEQ_DIR)

# Measure the register clock arrivals at one corner, or write the constraints
# With several corners in one session the timer mixes their clock arrivals by a
# few picoseconds, so each step loads one corner: the arrivals at the slow and
# at the fast corner, then the writing at the slow corner.
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "write"}]
set corner_tags {slow SS fast FF}
if {$step eq "arrivals"} {
  set corners [list $::env(HANDOFF_CORNER) [dict get $corner_tags $::env(HANDOFF_CORNER)]]
} else {
  set corners {slow SS}
}

# Check the inputs before the long reads
set inputs [concat $netlist $sdc_files]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    lappend inputs $seq_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend inputs $::env(HANDOFF_SPEF_$corner)
}
foreach {corner tag} $corner_tags {
  set partition_libs($corner) [expr {[info exists ::env(HANDOFF_LIBS_$corner)] ? $::env(HANDOFF_LIBS_$corner) : {}}]
  set inputs [concat $inputs $partition_libs($corner)]
}
if {$step eq "write"} {
  lappend inputs $out.slow.arrivals $out.fast.arrivals
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "handoff: FAIL $file is missing"
    exit 1
  }
}

# Read the cells, the SRAMs and the partitions at the step's corner
# The sequential cells come from the copy whose clock gates pass a rising clock in scan shift.
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
    }
    read_liberty -corner $corner $seq_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach lib $partition_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Link the final netlist and read its extracted wires
read_verilog $netlist
link_design $design
foreach {corner tag} $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the constraints with the tree built
set ::clock_tree_built 1
foreach file $sdc_files {
  puts "handoff: reading $file"
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Write each rising-edge register's early and late clock arrival, one line a
# register, and the register nearest the mean at this corner alone
# The sign-off timer leaves the macros (SRAMs and partitions) out of the mean
# and the choice, as its database names them, so they are left out here by
# their cells, which are not the kit's standard cells.
if {$step eq "arrivals"} {
  set corner [lindex $corners 0]
  set table [open $out.$corner.arrivals w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $means]} {
      continue
    }
    set scene [lindex [dict keys $means] 0]
    set registers {}
    dict for {pin times} $pins {
      if {[string match *_ASAP7_75t_* [get_name [[$pin instance] cell]]]} {
        dict set registers $pin [dict get $times $scene]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set ranked {}
    dict for {pin time} $registers {
      set vertex [lindex [$pin vertices] 0]
      set rising [::clock_arrival::at_vertex $vertex rise 1]
      set early [::clock_arrival::edges $vertex rise min]
      set late [::clock_arrival::edges $vertex rise max]
      set key [list $name $scene rise]
      if {![dict exists $rising $name $scene] || ![dict exists $early $key] || ![dict exists $late $key]} {
        continue
      }
      set label [get_full_name $pin]
      lappend ranked [list [expr {abs([dict get $rising $name $scene] - $mean)}] $label]
      puts $table [format "%s\t%s\t%.4f\t%.4f" $name $label \
        [sta::time_sta_ui [dict get $early $key]] [sta::time_sta_ui [dict get $late $key]]]
    }
    puts $table "$name\tchosen\t[lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]"
  }
  close $table
  puts "handoff: wrote $out.$corner.arrivals"
  exit 0
}

# Read each register's arrivals and each corner's own choice
foreach corner {slow fast} {
  set table [open $out.$corner.arrivals]
  foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] clock pin early late
    if {$pin eq "chosen"} {
      dict set own $clock $corner $early
    } else {
      dict set arrivals $clock $pin $corner [list $early $late]
    }
  }
  close $table
}

# Write what the timer holds, and split it into commands
set body_file $out.body
write_sdc -no_timestamp $body_file
set source [open $body_file]
set commands {}
set command ""
foreach line [split [string trimright [read $source] \n] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}
close $source
file delete $body_file

# Stop where a port delay has no reference pin, as the tree was not seen
set references {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay } $command]} {
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
      puts "handoff: FAIL no reference pin in: $command"
      exit 1
    }
    dict set references $pin $clock
  }
}

# Refer each clock's port delays to one register for both corners
# The sign-off timer takes at each corner alone the register nearest the mean
# there. An input path is timed from the reference's late arrival for setup and
# from its early arrival for hold, and an output path the other way round. No
# one register matches all four arrivals of the two corners' own choices, and
# input paths bind the partitions, so the pin taken here matches first the late
# arrival at the slow corner and the early one at the fast corner, and then the
# other two, with ties in name order.
set chosen {}
foreach clock [lsort -unique [dict values $references]] {
  if {![dict exists $own $clock slow] || ![dict exists $own $clock fast]} {
    puts "handoff: FAIL no register arrivals of $clock"
    exit 1
  }
  foreach corner {slow fast} {
    lassign [dict get $arrivals $clock [dict get $own $clock $corner] $corner] target_early($corner) target_late($corner)
  }
  set ranked {}
  dict for {pin by_corner} [dict get $arrivals $clock] {
    if {[dict size $by_corner] != 2} {
      continue
    }
    lassign [dict get $by_corner slow] slow_early slow_late
    lassign [dict get $by_corner fast] fast_early fast_late
    set inputs [expr {max(abs($slow_late - $target_late(slow)), abs($fast_early - $target_early(fast)))}]
    set outputs [expr {max(abs($slow_early - $target_early(slow)), abs($fast_late - $target_late(fast)))}]
    lappend ranked [list $inputs $outputs $pin]
  }
  if {![llength $ranked]} {
    puts "handoff: FAIL no register of $clock has arrivals at both corners"
    exit 1
  }
  lassign [lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]] 0] inputs outputs best
  dict set chosen $clock $best
  puts [format "handoff: %s port delays count from %s, within %.2f ps for inputs and %.2f ps for outputs of %s (slow) and %s (fast)" \
    $clock $best $inputs $outputs [dict get $own $clock slow] [dict get $own $clock fast]]
}
set commands [lmap command $commands {
  if {[regexp {^set_(input|output)_delay } $command]} {
    regexp -- {-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin
    set command [string map [list "{$pin}" "{[dict get $chosen $clock]}"] $command]
  }
  set command
}]

# Drop repeated commands
set kept {}
set written {}
foreach command $commands {
  if {![string match #* $command] && [dict exists $written $command]} {
    continue
  }
  dict set written $command 1
  lappend kept $command
}

# Sort the derates of library cells, which the timer writes in no fixed order
set places [lsearch -all -regexp $kept {^set_timing_derate .*get_lib_cells}]
foreach place $places derate [lsort [lmap place $places { lindex $kept $place }]] {
  lset kept $place $derate
}

# Write the title naming the inputs, then the commands
set spefs [lmap {corner tag} $corners { format "%s (%s)" $::env(HANDOFF_SPEF_$corner) $corner }]
set title [list \
  "# $design constraints for chip integration, generated by flow/handoff_sdc.tcl" \
  "# Netlist: $netlist" \
  "# Parasitics: [join $spefs {, }]"]
if {[llength $partition_libs(slow)]} {
  lappend title "# Partitions: [join [concat $partition_libs(slow) $partition_libs(fast)] {, }]"
}
lappend title \
  "# Constraints: [join $sdc_files {, }]" \
  "#" \
  "# Every port delay is referred to one register clock pin, whose clock arrivals" \
  "# at the slow and the fast corner lie nearest those of the register nearest" \
  "# the mean arrival at each corner alone, with the clock tree propagated: first" \
  "# the late arrival at the slow corner and the early one at the fast corner," \
  "# which time the inputs. The comments and written reasons of the constraint files," \
  "# their variables and their order by interface are not kept, so read those" \
  "# files for why each exception and budget is there. Times are in ps and" \
  "# capacitances in fF." \
  "#"
set output [open $out w]
puts $output [join $title \n]
puts $output [join $kept \n]
close $output
puts "handoff: wrote $out"
