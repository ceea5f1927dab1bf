# The deck wants 30 nm corner to corner between V1 cuts whose facing edges have no M2 end-cap,
# a rule that the technology LEF does not carry. Each V1 cut of the rail stacks gets a V1
# obstruction 12 nm larger on every side, so that the router keeps its own V1 cuts at its
# 18 nm cut spacing from the obstruction and so 30 nm from the cut.
set block [ord::get_db_block]
set margin [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getName] ne "V1"} {
          continue
        }
        odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
        incr keepouts
      }
    }
  }
}
puts "via keepout: $keepouts V1 obstructions around the rail stacks"
