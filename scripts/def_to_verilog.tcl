# Placed layout to netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set verilog_file $::env(CHECK_VERILOG)
set build_root $::env(CHECK_BUILD)

# Read the technology, cells, macros and partition abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach partition {eue_tile eue_agg} {
  if {[file exists $build_root/$partition/$partition.lef]} {
    read_lef $build_root/$partition/$partition.lef
  }
}

# Write the placed netlist
read_def $def_file
write_verilog $verilog_file
puts "netlist: wrote $verilog_file from $def_file"
