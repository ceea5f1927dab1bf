# global routing of the 1.2 GHz bin: the bin's repair settings, then the hook of releases 1.0 and 1.1
source [file join [file dirname [info script]] repair.tcl]
source [file join $::env(FLOW_LIB) route.tcl]
