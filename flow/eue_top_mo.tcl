# Top settings with the metal-only tile

source [file join [file dirname [info script]] eue_top.tcl]
source [file join [file dirname [info script]] eue_top_sp.tcl]
