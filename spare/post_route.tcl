# the bin's routed repair and hold trim, then a setup repair, all while the router still sees the V1 keepouts
set bin [file join [file dirname [file dirname [file normalize [info script]]]] bin1200]
source $::env(ROUTED_REPAIR_TCL)
source [file join $::env(FLOW_LIB) route.tcl]
source [file join $bin hold_trim.tcl]

# Port budgets count from the register nearest the mean clock arrival, which the flow chose on the tree
# before routing. The constraints are read again on the extracted routed tree, as sign-off reads them,
# since the old choice left a receive port path 16 ps early in the flow (base layout 2).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
source $::env(ROUTED_SETUP_REPAIR_TCL)
source [file join $::env(FLOW_LIB) via_keepout_clear.tcl]
