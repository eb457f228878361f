# Synthesis onto the spare-cell mix

lassign $argv top file_list sdc out_dir
set spare_cells $::env(SPARE_CELLS)
puts "synth_spares: $top from $file_list into $out_dir, cells $spare_cells"

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the slow-corner RVT cells, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Bar every cell outside the spare mix, but for the instantiated clock gates and macros
set_dont_use [get_lib_cells *]
unset_dont_use [concat $spare_cells ICGx1_ASAP7_75t_R fakeram*]

# Read the technology and cell views for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_lef -library $lef_dir/$macro.lef
}
set_wire_rc -signal -resistance 0.0323151 -capacitance 0.173323
set_wire_rc -clock -resistance 0.0513971 -capacitance 0.144549

# Keep every register of the RTL, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL and the functional constraints
set channel [open $file_list]
set files [split [string trim [read $channel]] \n]
close $channel
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_results
puts "synth_spares: wrote $out_dir/1_synth.v"
