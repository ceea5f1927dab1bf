source $::env(FLOW_LIB)/macro_stacks.tcl
source $::env(FLOW_LIB)/grid_check.tcl
