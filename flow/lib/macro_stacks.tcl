set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_current [expr {$::env(MACRO_STACK_CURRENT) * 1e-3}]
set clearance [expr {$::env(MACRO_STACK_CLEARANCE) * $dbu}]
set supply_volts 0.7

# a via's lower layer, or a wire's layer
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return "via [[$via getBottomLayer] getName]"
}
set stack_layers {M5 M6 M7 M8 {via M4} {via M5} {via M6} {via M7} {via M8}}

# side of the macro that its signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "macro stacks: [$inst getName] has no signal pins"
  }
  set mean [expr {$sum / $count}]
  return [expr {$mean - [$box xMin] < [$box xMax] - $mean ? "left" : "right"}]
}

# the stack shapes of each net over each macro, by the macro that holds their centre
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set over [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      set layer [shape_layer $shape]
      if {$layer ni $stack_layers} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach inst $macros {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict lappend over "$inst $name" [list $shape $layer $x $y]
          break
        }
      }
    }
  }
}

set kept 0
set removed 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(MACRO_POWER_MW) $master]} {
    error "macro stacks: no power given for $master"
  }
  set needed [expr {int(ceil([dict get $::env(MACRO_POWER_MW) $master] * 1e-3 / $supply_volts / $stack_current))}]
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  foreach name {VDD VSS} {
    # the stacks over the macro by their V4 cuts, with their distance from the pin edge
    set shapes [expr {[dict exists $over "$inst $name"] ? [dict get $over "$inst $name"] : {}}]
    set stacks {}
    foreach item $shapes {
      lassign $item shape layer x y
      if {$layer eq "via M4"} {
        lappend stacks [list [expr {$edge eq "left" ? $x - [$box xMin] : [$box xMax] - $x}] $x $y]
      }
    }
    if {[llength $stacks] == 0} {
      error "macro stacks: [$inst getName] has no $name stacks"
    }

    # checkerboard when the macro has twice the stacks it needs, every other column and shifted by one
    # on the next stripe. Stacks close M6, the only free horizontal layer over a macro (nine tenths
    # taken over the template), and this frees half its tracks with every point of a stripe within
    # one column of a stack.
    set rows [lsort -unique -integer [lmap stack $stacks {lindex $stack 2}]]
    set columns [lsort -unique -integer [lmap stack $stacks {lindex $stack 1}]]
    set every [expr {[llength $stacks] >= 2 * $needed ? 2 : 1}]
    set doomed {}
    set survivors {}
    set index 0
    foreach y $rows {
      foreach stack [lsearch -all -inline -index 2 $stacks $y] {
        set column [lsearch -exact $columns [lindex $stack 1]]
        if {($column + $index) % $every == 0} {
          lappend survivors $stack
        } else {
          lappend doomed $stack
        }
      }
      incr index
    }

    # then the stacks inside the clearance, nearest the pin edge first, while the macro keeps what it
    # needs and every stripe keeps one. The stacks must stay spread because the current runs along the
    # thin M4 stripes, and with stacks on the far side only the estimated drop doubled.
    set per_stripe [dict create]
    foreach stack $survivors {
      dict incr per_stripe [lindex $stack 2]
    }
    set left [llength $survivors]
    foreach stack [lsort -real -index 0 -increasing $survivors] {
      lassign $stack distance x y
      if {$distance >= $clearance || $left <= $needed} {
        break
      }
      if {[dict get $per_stripe $y] > 1} {
        lappend doomed $stack
        dict incr per_stripe $y -1
        incr left -1
      }
    }
    incr kept [expr {[llength $stacks] - [llength $doomed]}]
    incr removed [llength $doomed]

    foreach item $shapes {
      set shape [lindex $item 0]
      foreach stack $doomed {
        lassign $stack distance x y
        if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
          odb::dbSBox_destroy $shape
          break
        }
      }
    }
  }
}
puts [format "macro stacks: %d kept, %d taken out, at %.3f mA a stack and %.1f um from the pin edges" $kept $removed \
  $::env(MACRO_STACK_CURRENT) $::env(MACRO_STACK_CLEARANCE)]
