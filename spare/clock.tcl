# the bin's tree and repair, with the port nets held: on the first base of release 1.4 the repair after
# the tree rebuilt a cone of the local intake around lc_tvalid's own buffer and left the port on logic
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
source $::env(SPARE_BIN_CLOCK_TCL)
unset_dont_touch $port_nets
