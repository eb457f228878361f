# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "eue_top"}]
set build_dir $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "placed"}]
source [file join [file dirname [file normalize [info script]]] $level.tcl]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition [expr {[info exists partitions] ? [dict keys $partitions] : {}}] {
  read_lef [file dirname $build_dir]/$partition/views/$partition.lef
}
read_def $build_dir/[dict get {placed 6_place.def final 6_final.def} $stage]

# Draw the cells and signal wires, without the supply grid
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/$stage.png
