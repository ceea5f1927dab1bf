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

# die of 1.5:1 whose core, inside a margin m, holds cells and macros at the utilization:
# (1.5 h - 2m) (h - 2m) = area / utilization, solved for the die height h
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set row_height 0.270
set site_width 0.054
set margin [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# an even number of rows keeps 1.5 h on the site grid
set rows [expr {2 * round($height / $row_height / 2.0)}]
set height [expr {$rows * $row_height}]
set width [expr {$aspect * $height}]

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
