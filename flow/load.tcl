# Libraries and settings

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
file mkdir $build_dir/reports
source $flow_dir/$level.tcl

# Take a grade's own settings over the level's
if {[info exists ::env(FLOW_GRADE)]} {
  source $flow_dir/${level}_$::env(FLOW_GRADE).tcl
}

# Cells that placement and repair may not choose, unless the settings give their own list
if {![info exists dont_use_cells]} {
  set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# A build may add settings of the layout tool's own, from a file kept with the
# tool's other files (FLOW_TOOL_SETTINGS). Each stage that repairs reads them
# after it reads its database.
proc tool_settings {} {
  if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FLOW_TOOL_SETTINGS)]
  }
}

# Read the technology, the cells, the macros and the partitions' final views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition [expr {[info exists partitions] ? [dict keys $partitions] : {}}] {
  read_lef $::env(FLOW_BUILD_ROOT)/$partition/views/$partition.lef
}

# Read one corner's timing views
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    set name [string map [list % ${vt}_${corner_tag}_nldm] $group]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach partition [expr {[info exists partitions] ? [dict keys $partitions] : {}}] {
  read_liberty $::env(FLOW_BUILD_ROOT)/$partition/views/${partition}_$corner.lib
}

# Read the grade's clock period, then the level's constraints
proc read_constraints {} {
  foreach file $::env(FLOW_SDC) {
    read_sdc $file
  }
}

proc checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
  puts "checkpoint $::build_dir/$name.odb, .def and .v"
}

# Delay an input port that misses hold by buffers at its pin, or beside its only load
# A hold buffer at a register would also delay the register's paths from inside the
# level, such as the FIFO count behind msg_ready, where setup has no slack to give.
# At the pin the delay lands only on paths from the port, and one chain serves all
# of the port's registers.
proc pad_input_ports {hold_target setup_floor wires} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set padded 0
  foreach port [get_ports [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold >= $hold_target} {
      continue
    }
    set before $hold
    set count 0
    while {$hold < $hold_target && $count < 8} {
      # Where the settings list pads by their fast-corner delay, take the longest
      # that the miss still needs, else the one hold buffer
      set pad $::hold_buffer
      if {[info exists ::hold_pad_buffers]} {
        foreach {cell delay} $::hold_pad_buffers {
          set pad $cell
          if {$delay <= $hold_target - $hold} {
            break
          }
        }
      }
      # Put the pad beside the port's only load where it has one, so that the pad
      # never drives the port's wire
      set bterm [$block findBTerm $name]
      set box [$bterm getBBox]
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] == 1} {
        set box [[[lindex $loads 0] getInst] getBBox]
      }
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
      set dbu [$block getDbUnitsPerMicron]
      set port_net [$bterm getNet]
      set buffer [insert_buffer -buffer_cell $pad -net [$port_net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_hold -net_name port_hold_net]
      estimate_parasitics -$wires
      set setup [get_property $port slack_max]
      if {$setup < $setup_floor} {
        # Take the buffer out again, as setup from this port has no room for it
        set inst [$block findInst [get_full_name $buffer]]
        set buffered [[$inst findITerm Y] getNet]
        foreach iterm [$buffered getITerms] {
          set load [$iterm getInst]
          if {$load ne $inst} {
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $port_net
            $load setDoNotTouch $kept
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffered
        estimate_parasitics -$wires
        puts [format "hold: %s keeps %d buffers, as one more leaves %.1f ps of setup slack" $name $count $setup]
        set hold [get_property $port slack_min]
        break
      }
      incr count
      set hold [get_property $port slack_min]
    }
    puts [format "hold: %s padded with %d buffers, hold slack %.1f to %.1f ps" $name $count $before $hold]
    incr padded
  }
  puts "hold: $padded input ports padded at their pins"
}
