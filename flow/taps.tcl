# Well taps

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/3_power.odb

# Put a tap at each row end and at the set distance
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

checkpoint 4_taps
