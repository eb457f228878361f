# Edge tile ECO settings

source [file join [file dirname [info script]] eue_tile.tcl]

# Patch
set eco_clock_gate u_params.u_config_gate.u_icg
set eco_cell_limit 200

# Timing of the new logic
set eco_hold_margin 8
set eco_hold_buffer HB1xp67_ASAP7_75t_R
set eco_hold_buffers 4
