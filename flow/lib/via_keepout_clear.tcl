# the V1 obstructions served the router only
set block [ord::get_db_block]
set cleared 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
    odb::dbObstruction_destroy $obstruction
    incr cleared
  }
}
puts "via keepout: $cleared V1 obstructions cleared"

# rail vias beside cell V1 cuts
# the placer puts the V1 cuts of scan flops and clock gates under the rail stacks regardless of the
# 30 nm corner rule. A rail loses its M1 to M2 via there, and the stacks of its other straps still feed it.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.030 * $dbu)}]
set bin [expr {round(0.5 * $dbu)}]

# V1 shapes of each master that has any
set master_cuts [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq "V1"} {
        lappend boxes [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "V1"} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set master_cuts [$master getName] $boxes
    }
  }
}

# cell cuts in block coordinates, filed by bins of 0.5 um
set cell_cuts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_cuts $name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $master_cuts $name] {
    set rect [odb::Rect]
    $rect init {*}$box
    $transform apply $rect
    set cut [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    dict lappend cell_cuts "[expr {[$rect xMin] / $bin}],[expr {[$rect yMin] / $bin}]" $cut
  }
}

# corner-to-corner distance below the rule, or any overlap
proc too_close {a b reach} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {$dx * $dx + $dy * $dy < $reach * $reach}
}

# rail pieces on M1 by the y of their centre line, each as its x extent
proc rail_of {rails y x} {
  if {![dict exists $rails $y]} {
    return ""
  }
  foreach piece [dict get $rails $y] {
    lassign $piece x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return "$y,$x0"
    }
  }
  return ""
}

# a one-cut via that stays inside the rail on M1 and has the 5 nm end-caps on M2
set single_cut [$block findVia rail_via1_single]
if {$single_cut eq "NULL"} {
  set single_cut [odb::dbVia_create $block rail_via1_single]
  set half_cut [expr {round(0.009 * $dbu)}]
  set half_cap [expr {round(0.014 * $dbu)}]
  set tech [$block getTech]
  odb::dbBox_create $single_cut [$tech findLayer M1] -$half_cut -$half_cut $half_cut $half_cut
  odb::dbBox_create $single_cut [$tech findLayer V1] -$half_cut -$half_cut $half_cut $half_cut
  odb::dbBox_create $single_cut [$tech findLayer M2] -$half_cap -$half_cut $half_cap $half_cut
}

set removed 0
set reduced 0
set kept 0
foreach name {VDD VSS} {
  set rails [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # the V1 vias of each rail piece, those beside a cell's cut marked
  set stacks [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set conflict -1
      set clear_cuts {}
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "V1"} {
          continue
        }
        if {$conflict < 0} {
          set conflict 0
        }
        set cut_conflict 0
        set cut [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set column [expr {[$shape xMin] / $bin}]
        set row [expr {[$shape yMin] / $bin}]
        foreach i {-1 0 1} {
          foreach j {-1 0 1} {
            set key "[expr {$column + $i}],[expr {$row + $j}]"
            if {![dict exists $cell_cuts $key]} {
              continue
            }
            foreach other [dict get $cell_cuts $key] {
              if {[too_close $cut $other $reach]} {
                set conflict 1
                set cut_conflict 1
              }
            }
          }
        }
        if {!$cut_conflict} {
          lappend clear_cuts [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
      if {$conflict < 0} {
        continue
      }
      set rail [rail_of $rails [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
      dict lappend stacks $rail [list $box $conflict $swire $clear_cuts]
    }
  }

  # a via keeps its clear cut if it has one, and every rail piece keeps one via
  dict for {rail vias} $stacks {
    set left [llength $vias]
    foreach via $vias {
      lassign $via box conflict swire clear_cuts
      if {!$conflict} {
        continue
      }
      if {[llength $clear_cuts] > 0} {
        odb::dbSBox_destroy $box
        foreach centre $clear_cuts {
          odb::dbSBox_create $swire $single_cut {*}$centre STRIPE
        }
        incr reduced
      } elseif {$rail ne "" && $left > 1} {
        odb::dbSBox_destroy $box
        incr removed
        incr left -1
      } else {
        incr kept
      }
    }
  }
}
puts "via keepout: beside the V1 cuts of cells, $reduced rail vias from M1 to M2 keep one cut, $removed are removed and $kept kept as the last of their rail piece"
