# the flow sources hooks inside a proc that already holds the grid's variables, so the placement runs in a
# scope of its own, with the tables that the procs below read made global
proc place_spares {} {
  global db dbu site site_width pieces taken keepouts heights cluster_width widths macros

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set dense_pitch [expr {round($::env(SPARE_PITCH_DENSE) * $dbu)}]
  set edge_keepout [expr {round($::env(SPARE_EDGE_KEEPOUT) * $dbu)}]
  set pin_edge_keepout [expr {round($::env(SPARE_PIN_EDGE_KEEPOUT) * $dbu)}]

  # cluster rows: the tie-low cell that holds every input first, then the mix in two rows
  proc spare_master {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no cell ${name}_ASAP7_75t_L"
    }
    return $master
  }
  set tie [spare_master TIELOx1]
  set kinds {}
  foreach {name count} $::env(SPARE_CELLS) {
    for {set k 0} {$k < $count} {incr k} {
      lappend kinds [list $name [string tolower $name]_$k]
    }
  }
  set half [expr {([llength $kinds] + 1) / 2}]
  set cluster_rows [list [lrange $kinds 0 [expr {$half - 1}]] [lrange $kinds $half end]]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  # width of a cluster row with one free site between cells, for pin access when the spares are wired
  proc row_width {row first} {
    set width 0
    if {$first} {
      set width [expr {[[spare_master TIELOx1] getWidth] + $::site_width}]
    }
    foreach kind $row {
      incr width [expr {[[spare_master [lindex $kind 0]] getWidth] + $::site_width}]
    }
    return $width
  }
  set widths [list [row_width [lindex $cluster_rows 0] 1] [row_width [lindex $cluster_rows 1] 0]]
  set cluster_width [tcl::mathfunc::max {*}$widths]

  # rows by height, each with its pieces and the cells already on it
  set pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set heights [lsort -integer [dict keys $pieces]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # keep-outs: the bands along the die edges that carry pins, and along each macro's pin edge beyond its halo
  set die [$block getDieArea]
  set keepouts {}
  set pin_edges [dict create]
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      if {[$box xMin] <= [$die xMin]} { dict set pin_edges west 1 }
      if {[$box xMax] >= [$die xMax]} { dict set pin_edges east 1 }
      if {[$box yMax] >= [$die yMax]} { dict set pin_edges north 1 }
      if {[$box yMin] <= [$die yMin]} { dict set pin_edges south 1 }
    }
  }
  foreach edge [dict keys $pin_edges] {
    switch $edge {
      west  { lappend keepouts [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge_keepout}] [$die yMax]] }
      east  { lappend keepouts [list [expr {[$die xMax] - $edge_keepout}] [$die yMin] [$die xMax] [$die yMax]] }
      north { lappend keepouts [list [$die xMin] [expr {[$die yMax] - $edge_keepout}] [$die xMax] [$die yMax]] }
      south { lappend keepouts [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_keepout}]] }
    }
  }
  set macros {}
  set pin_side [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
      }
    }
    set reach [expr {$pin_edge_keepout + 2 * $dbu}]
    if {$sum / $count - [$box xMin] < [$box xMax] - $sum / $count} {
      dict set pin_side $inst left
      lappend keepouts [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      dict set pin_side $inst right
      lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
  }

  proc overlaps {x0 x1 spans} {
    foreach span $spans {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 1
      }
    }
    return 0
  }

  # a row segment is free when one row piece holds it, no cell is on it and no keep-out touches it
  proc segment_free {y x0 x1} {
    if {![dict exists $::pieces $y]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $::pieces $y] {
      if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::taken $y] && [overlaps $x0 $x1 [dict get $::taken $y]]} {
      return 0
    }
    set top [expr {$y + [$::site getHeight]}]
    foreach box $::keepouts {
      lassign $box kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y < $ky1 && $top > $ky0} {
        return 0
      }
    }
    return 1
  }

  proc piece_orient {y x} {
    foreach piece [dict get $::pieces $y] {
      if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
        return [lindex $piece 2]
      }
    }
  }

  # the place nearest a grid point where both rows of a cluster fit: rows first, then along the rows
  proc cluster_place {cx cy} {
    set base [lsearch -sorted -integer -bisect $::heights $cy]
    set base [expr {max($base, 0)}]
    set step [expr {2 * $::site_width}]
    for {set reach 0} {$reach <= 12} {incr reach} {
      foreach row_offset [list [expr {-$reach}] $reach] {
        set index [expr {$base + $row_offset}]
        if {$index < 0 || $index + 1 >= [llength $::heights]} {
          continue
        }
        set y0 [lindex $::heights $index]
        set y1 [lindex $::heights [expr {$index + 1}]]
        for {set shift 0} {$shift <= 40} {incr shift} {
          foreach sign {1 -1} {
            set x [expr {$cx - $::cluster_width / 2 + $sign * $shift * $step}]
            set x [expr {$x - ($x % $::site_width)}]
            if {[segment_free $y0 $x [expr {$x + [lindex $::widths 0]}]] &&
                [segment_free $y1 $x [expr {$x + [lindex $::widths 1]}]]} {
              return [list $x $y0 $y1]
            }
          }
        }
      }
    }
    return {}
  }

  # grid points over the core: a dense pitch in the bands west of the step-state macros and east of the
  # template macro, where the intakes and the builder's queues hold most registers per area
  set core [$block getCoreArea]
  set west_band ""
  set east_band ""
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_tracker/u_config* $name] || [string match u_tracker/u_progress* $name]} {
      set west_band [expr {$west_band eq "" ? [$box xMin] : min($west_band, [$box xMin])}]
    }
    if {[string match u_builder/u_template* $name]} {
      set east_band [$box xMax]
    }
  }
  if {$west_band eq "" || $east_band eq ""} {
    error "spares: no step-state or template macro to bound the dense bands"
  }
  proc grid {x0 x1 y0 y1 step} {
    set points {}
    set columns [expr {max(1, round(double($x1 - $x0) / $step))}]
    set rows [expr {max(1, round(double($y1 - $y0) / $step))}]
    set dx [expr {double($x1 - $x0) / $columns}]
    set dy [expr {double($y1 - $y0) / $rows}]
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {round($x0 + ($i + 0.5) * $dx)}] [expr {round($y0 + ($j + 0.5) * $dy)}]]
      }
    }
    return $points
  }
  # the lane band between the two rows of partial-sum macros takes the dense pitch too: a grid over the whole
  # height put two of its rows on the macros and left a lane's registers two clusters within reach
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  foreach inst $macros {
    if {[string match u_psum/* [$inst getName]]} {
      set box [$inst getBBox]
      if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        set south_top [expr {max($south_top, [$box yMax])}]
      } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      }
    }
  }
  set points [concat \
    [grid [$core xMin] $west_band [$core yMin] [$core yMax] $dense_pitch] \
    [grid $west_band $east_band [$core yMin] $south_top $pitch] \
    [grid $west_band $east_band $south_top $north_bottom $dense_pitch] \
    [grid $west_band $east_band $north_bottom [$core yMax] $pitch] \
    [grid $east_band [$core xMax] [$core yMin] [$core yMax] $dense_pitch]]

  # grid points over a macro, its halo or a placement blockage get no cluster
  proc over_macro {x y} {
    foreach inst $::macros {
      set box [$inst getBBox]
      if {$x > [$box xMin] - 2 * $::dbu && $x < [$box xMax] + 2 * $::dbu && $y > [$box yMin] - 2 * $::dbu && $y < [$box yMax] + 2 * $::dbu} {
        return 1
      }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
    return 0
  }

  # a column down the middle of each macro's pin channel, or 6 um out where no macro faces it: the
  # channels hold the macros' bus registers, and the regular grid meets them only by chance
  set channel_points {}
  foreach inst $macros {
    set box [$inst getBBox]
    set side [dict get $pin_side $inst]
    set gap [expr {12 * $dbu}]
    foreach other $macros {
      set facing [$other getBBox]
      if {[$facing yMin] >= [$box yMax] || [$facing yMax] <= [$box yMin]} {
        continue
      }
      set distance [expr {$side eq "left" ? [$box xMin] - [$facing xMax] : [$facing xMin] - [$box xMax]}]
      if {$distance > 0 && $distance < $gap} {
        set gap $distance
      }
    }
    set x [expr {$side eq "left" ? [$box xMin] - $gap / 2 : [$box xMax] + $gap / 2}]
    set count [expr {max(1, round(double([$box yMax] - [$box yMin]) / $dense_pitch))}]
    set step [expr {double([$box yMax] - [$box yMin]) / $count}]
    for {set j 0} {$j < $count} {incr j} {
      set y [expr {round([$box yMin] + ($j + 0.5) * $step)}]
      set near 0
      foreach point $channel_points {
        if {abs([lindex $point 0] - $x) < 3 * $dbu && abs([lindex $point 1] - $y) < 3 * $dbu} {
          set near 1
        }
      }
      if {!$near} {
        lappend channel_points [list $x $y]
      }
    }
  }
  # a grid point near a channel point would make a second cluster in the same place
  set kept_points {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach channel $channel_points {
      if {hypot($x - [lindex $channel 0], $y - [lindex $channel 1]) < 8 * $dbu} {
        set near 1
      }
    }
    if {!$near && ![over_macro $x $y]} {
      lappend kept_points $point
    }
  }
  set channel_points [lmap point $channel_points {expr {[over_macro {*}$point] ? [continue] : $point}}]
  set points [concat $channel_points $kept_points]

  # clusters: cells placed FIRM on their rows, every input on the cluster's tie-low net, outputs open
  set clusters 0
  set cells 0
  set skipped 0
  foreach point $points {
    lassign $point cx cy
    set place [cluster_place $cx $cy]
    if {$place eq ""} {
      puts [format "spares: no room near (%.1f, %.1f)" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      incr skipped
      continue
    }
    lassign $place x0 y0 y1
    set id [format %02d $clusters]
    set net [odb::dbNet_create $block ${prefix}_${id}_tie]
    foreach row $cluster_rows y [list $y0 $y1] first {1 0} {
      set x $x0
      if {$first} {
        set row [linsert $row 0 [list TIELOx1 tielo]]
      }
      foreach kind $row {
        lassign $kind cell label
        set master [spare_master $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_${id}_${label}]
        $inst setOrient [piece_orient $y $x]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$label eq "tielo" || [$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
          }
        }
        incr x [expr {[$master getWidth] + $site_width}]
        incr cells
      }
    }
    incr clusters
  }
  global_connect

  # gates and tie nets stay as placed; flops stay free, since the tree builder stops on a dont_touch flop
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}_* $name] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $clusters clusters of [llength $kinds] cells and a tie, $cells cells, $skipped grid points without room"
  if {$clusters != $::env(SPARE_CLUSTERS)} {
    error "spares: $clusters clusters placed where the plan has $::env(SPARE_CLUSTERS)"
  }
}
place_spares
