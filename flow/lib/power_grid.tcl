add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails under M9 straps, fed at the M9 pins of the block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# the 3.2 um pitch feeds a row piece in a channel between macros near both ends, where its thin M1
# would otherwise drop several percent from a single stack
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 3.2 -offset 1.0

# the rails reach M9 by stacks two cuts wide, which leave the routing layers between mostly free;
# cuts at 0.114 um keep V6 and V8 apart by the deck's spacing, which the default arrays break
add_pdn_connect -grid core -layers {M1 M9} -max_columns 2 -cut_pitch 0.114

# net of the rail at the bottom of the core: a row in R0 has VSS at its foot
set block [ord::get_db_block]
set lowest [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set first_net [expr {[$lowest getOrient] eq "R0" ? "GROUND" : "POWER"}]

# M8 straps on rails of their own net, in a grid of their own because rails under a grid layer of M8
# would need vias along their whole length
define_pdn_grid -name straps -voltage_domains CORE

# narrower than the 0.27 um rail pitch to clear the other net's rail stacks, and ten rows apart so
# that the other net's strap sits five rows up on its own rail. The first starts one pitch up, because
# strap vias on the core's edge rail come out offset from the rail stacks there (V8 cut shorts).
add_pdn_stripe -grid straps -layer M8 -width 0.2 -pitch 2.7 -spacing 1.15 -offset 2.7 -starts_with $first_net
add_pdn_stripe -grid straps -layer M9 -width 0.8 -pitch 3.2 -offset 1.0

# one row of two cuts, as in the rail stacks, so that the cuts coincide instead of breaking V8 spacing
add_pdn_connect -grid straps -layers {M8 M9} -max_rows 1 -max_columns 2 -cut_pitch 0.114

# macros: a stack from each M4 supply stripe to every M9 strap of its net that crosses it, two
# cuts wide like the rail stacks; the hook after the grid thins them (macro_stacks.tcl)
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
