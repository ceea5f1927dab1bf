# repair on the extracted wires first, while the router still sees the V1 keepouts
source $::env(ROUTED_REPAIR_TCL)
source $::env(FLOW_LIB)/via_keepout_clear.tcl
