# signals stay on M2 to M7; M8 and M9 belong to the power grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the clock trunk keeps to M6 and M7; repairs since the tree may have buffered it anew
source $::env(CLOCK_TRUNK_RULE_TCL)

# M4 to M7 hold few pins (the macros' and the ports' only), so their reserve for pin access is
# 15% in place of the platform's 25%; M2 and M3, where the cells' pins are reached, keep 25%
set_global_routing_layer_adjustment M4-M7 0.15
