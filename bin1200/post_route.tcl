# detailed routing's hook of the 1.2 GHz bin: the routed repair of releases 1.0 and 1.1, then the hold
# trim, both while the router still sees the V1 keepouts, which are cleared after them
source $::env(ROUTED_REPAIR_TCL)
source [file join $::env(FLOW_LIB) route.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]
source [file join $::env(FLOW_LIB) via_keepout_clear.tcl]
