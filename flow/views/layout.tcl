read_db $::env(ODB)
set views $::env(VIEWS)

# abstract
# Every layer in use is blocked over the whole die, because signals cross
# the block on M1 to M7 and its grid covers it on M8 and M9.
write_abstract_lef -bloat_occupied_layers $views/coe.lef

# netlists
# Fill, decap and tap cells carry no logic, so the netlist for timing leaves
# them out. The netlist with supply pins keeps every cell for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/coe.v
write_verilog -include_pwr_gnd $views/coe_pg.v

# parasitics
# Extract with the slow corner's cells loaded, as the flow's final report
# does. Without them the wires are split differently, and the parasitics no
# longer match the flow's.
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(FLOW_LIB)/setup.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The kit has one set of extraction rules, so the three corners carry the
# same parasitics, as they do at sign-off.
foreach corner {SS TT FF} {
  write_spef $views/coe_$corner.spef
}
