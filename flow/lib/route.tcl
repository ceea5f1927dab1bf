# signals stay on M2 to M7; M8 and M9 belong to the power grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the clock trunk keeps to M6 and M7; repairs since the tree may have buffered it anew
source $::env(CLOCK_TRUNK_RULE_TCL)

# pin access reserve of 15% on M4 to M7, in place of the platform's 25%, since only the macros' and
# the ports' pins lie there
set_global_routing_layer_adjustment M4-M7 0.15
