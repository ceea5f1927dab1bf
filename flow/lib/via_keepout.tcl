set block [ord::get_db_block]

# V1 obstructions 12 nm larger than each rail stack cut, so that the router's 18 nm cut spacing keeps
# its own cuts 30 nm away, the deck's corner rule for V1 cuts without an M2 end-cap that the LEF lacks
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
