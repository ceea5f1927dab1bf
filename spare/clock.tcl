# the bin's tree and repair with the port nets held, so that a rebuilt cone cannot take in a port's own buffer
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
source $::env(SPARE_BIN_CLOCK_TCL)
unset_dont_touch $port_nets
