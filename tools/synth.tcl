# Synthesis of one level

lassign $argv top file_list sdc out_dir
set boxes [lrange $argv 4 end]
puts "synth: $top from $file_list into $out_dir"

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the slow-corner cells of each Vt, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}

# Bar cells that the layout can't take
# Flops without a scan twin are barred because the layout swaps DFFHQN for
# SDFH by script. Clock gates come only from the wrapper's instances.
# The small xp and x1p gates are barred too, unless a build gives its own list
# (SYNTH_DONT_USE), as the area recovery does.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set dont_use $::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# Read the technology and cell views for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT_LEF) {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_lef -library $lef_dir/$macro.lef
}

# Set the platform's wire RC
set_wire_rc -signal -resistance 0.0323151 -capacitance 0.173323
set_wire_rc -clock -resistance 0.0513971 -capacitance 0.144549

# Keep every register of the RTL, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate the clocks of registers that share an enable, where a build asks for it
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R {*}$::env(SYNTH_CLOCK_GATING)
}

# Read the RTL and the functional constraints
set channel [open $file_list]
set files [split [string trim [read $channel]] \n]
close $channel
set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt
report_results
puts "synth: wrote $out_dir/1_synth.v"
