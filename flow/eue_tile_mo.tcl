# Edge tile settings, metal-only change

source [file join [file dirname [info script]] eue_tile.tcl]
source [file join [file dirname [info script]] eue_tile_sp.tcl]
