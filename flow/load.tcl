# Libraries and settings

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
file mkdir $build_dir/reports
source $flow_dir/$level.tcl

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition [expr {[info exists partitions] ? [dict keys $partitions] : {}}] {
  read_lef $::env(FLOW_BUILD_ROOT)/$partition/$partition.lef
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
  read_liberty $::env(FLOW_BUILD_ROOT)/$partition/${partition}_$corner.lib
}

proc checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "checkpoint $::build_dir/$name.odb and .def"
}
