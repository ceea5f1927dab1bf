# setup repair on the extracted routed design, with the margin that the layout's settings give; hold is left
# to the hold repair and trim before it
# the port nets are held while it runs, because a rebuilt cone can take in a port's own buffer and leave the
# port on logic
set port_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $port_nets
repair_routed_timing -rounds 2 -skip_layers -skip_hold -skip_design -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
unset_dont_touch $port_nets
