# The last pin channel of each macro row, west of the east-end macro, is kept free of logic at global
# placement. Logic placed there talked to the east band across the end macro, where M6 is the only
# horizontal layer, and those crossings were the bin's global-routing overflow. Repairs may still
# place buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set row_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_psum/* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend row_macros [$box yMin] $inst
  }
}
set channels 0
foreach {row insts} $row_macros {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  set east [[lindex $sorted end] getBBox]
  set west [[lindex $sorted end-1] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] [$east yMin] \
    [expr {[$east xMin] - $halo}] [$east yMax]]
  $blockage setSoft
  incr channels
}
puts "channels: $channels east-end pin channels kept free of logic at global placement"
