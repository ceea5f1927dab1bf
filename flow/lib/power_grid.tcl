add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails under M9 straps, fed at the M9 pins of the block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 repeats every 6.4 um, so each 8.36 um partial-sum macro has a strap of both nets over it
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 6.4 -offset 1.0

# the rails reach M9 by stacks two cuts wide, which leave the routing layers between mostly free
add_pdn_connect -grid core -layers {M1 M9} -max_columns 2

# M8 runs along the rails in this kit, and its straps would cut off rails of the other net below them,
# so they lie over the macros alone, where they join the M9 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M8 -width 0.4 -pitch 4.8 -offset 1.0

# the macros' M4 supply stripes reach M9 by stacks
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
