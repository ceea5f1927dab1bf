source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock nets are routed on M4 to M7, and their wire is taken as M5 rather than at the platform's mean
set_wire_rc -clock -layer M5
