read_db $::env(ODB)
set views $::env(VIEWS)

# abstract, every layer blocked over the whole die, since signals cross on M1 to M7 and the grid
# covers M8 and M9
write_abstract_lef -bloat_occupied_layers $views/coe.lef

# netlists, the one for timing without physical-only cells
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
# extracted with the slow corner's cells loaded, as in the flow's final report, because without them
# the wires are split differently and no longer match the flow's parasitics
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(FLOW_LIB)/setup.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# one set of extraction rules in the kit, so every corner gets the same parasitics
foreach corner {SS TT FF} {
  write_spef $views/coe_$corner.spef
}
