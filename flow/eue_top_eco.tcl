# Top settings with the ECO tile

source [file join [file dirname [info script]] eue_top.tcl]
