# slew and capacitance misses that only the extracted wires show, mended on the routed design by
# the router's own repair, which extracts, repairs, routes the changes and extracts again; the
# V1 keepouts are still in place, so its new vias keep clear of the rail cuts. Repair aims 10%
# under the limits, because sign-off's extraction reads the longest nets a little slower.
repair_routed_timing -rounds 2 -skip_layers \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args {-slew_margin 10 -cap_margin 10}
