# the grade's layer rule for the clock trunk, in the router's own per-net command; the rule's
# ports and layers and the procedure that finds the trunk belong to the grade
set project [file dirname [file dirname [file normalize [info script]]]]
source [file join $project grade clock_trunk_layers.tcl]
source [file join $project build grade clock_trunk.tcl]
set trunk_nets [clock_trunk_nets $clock_trunk_ports]
set_net_routing -layers $clock_trunk_layers $trunk_nets
puts "clock trunk: [llength $trunk_nets] nets held to $clock_trunk_layers"
