# supply connectivity
check_power_grid -net VDD
check_power_grid -net VSS

# each M8 strap over the cells must lie on a rail of its own net, or it cuts off the other net's rails
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# true when a box lies over a macro or its 1 um halo, where the macro grid's own straps are
proc over_macro {box boxes halo} {
  foreach macro $boxes {
    if {[$box xMin] >= [$macro xMin] - $halo && [$box xMax] <= [$macro xMax] + $halo &&
        [$box yMin] >= [$macro yMin] - $halo && [$box yMax] <= [$macro yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set rails [dict create]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "M1"} {
        dict set rails $centre $name
      } elseif {$layer eq "M8" && [$box dx] > 2 * $dbu && [$box dy] < 0.27 * $dbu && ![over_macro $box $macro_boxes $dbu]} {
        lappend straps [list $name $centre [$box dy]]
      }
    }
  }
}
set misplaced 0
foreach strap $straps {
  lassign $strap name centre width
  if {![dict exists $rails $centre] || [dict get $rails $centre] ne $name} {
    incr misplaced
  }
}
if {[llength $straps] == 0 || $misplaced > 0} {
  error "grid check: [llength $straps] M8 straps over the cells, $misplaced of them off a rail of their own net"
}
puts "grid check: [llength $straps] M8 straps over the cells, each on a rail of its own net"
