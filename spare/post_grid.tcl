source [file join $::env(FLOW_LIB) post_grid.tcl]
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] spares.tcl]
