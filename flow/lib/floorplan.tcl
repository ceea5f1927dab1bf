set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die was sized with the RTL of release 1.0: 1.5:1, its core inside a margin of four rows holding the
# cells and macros at 62%, on an even number of rows. It stays so, because a later netlist rounds to other rows.
set row_height 0.270
set margin [expr {4 * $row_height}]
lassign $::env(FLOORPLAN_DIE) width height

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
