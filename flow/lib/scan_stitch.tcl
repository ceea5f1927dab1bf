set db [ord::get_db]
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_MAX)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# an inverter behind a port would invert scan_en for every flop, so only plain buffers are followed
proc is_plain_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set root [clock_root [$iterm getNet]]
        }
      }
    } else {
      error "scan stitch: clock net $name is driven by [$inst getName], neither gate nor buffer"
    }
  }
  set roots($name) $root
  return $root
}

# the net that a port's logic sees, behind the buffer that the flow may have put on it
proc inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_plain_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

# halves along the longer spread until every group fits the limit
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# flops by clock domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  if {[string match *stage1* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0} {
  error "scan stitch: no synchronizer first stage found, so the chain ends cannot be checked"
}

# chains per domain: each gets enough for the limit, and the spare ports go where chains are longest
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set counts [dict create]
set needed 0
dict for {root flops} $domains {
  set chains [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  dict set counts $root $chains
  incr needed $chains
}
if {$needed > $ports} {
  error "scan stitch: $needed chains needed at $chain_limit flops each, but only $ports scan ports"
}
for {} {$needed < $ports} {incr needed} {
  set longest ""
  dict for {root chains} $counts {
    set length [expr {double([llength [dict get $domains $root]]) / $chains}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr counts $longest
}

# chains follow the flops gate by gate, gates west to east, because a link inside one gate's tree
# sees little skew and needs no hold buffer
# 5 um columns, snaked inside each gate's run to keep the links short
set column [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {root flops} $domains {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [concat $inst [center $inst]]
  }
  set ranked {}
  dict for {net items} $branches {
    set x_sum 0
    foreach item $items {
      incr x_sum [lindex $item 1]
    }
    lappend ranked [list [expr {$x_sum / [llength $items]}] $items]
  }
  set items {}
  foreach branch [lsort -integer -index 0 $ranked] {
    set snake {}
    foreach item [lindex $branch 1] {
      set band [expr {[lindex $item 1] / $column}]
      set y [expr {$band % 2 ? -[lindex $item 2] : [lindex $item 2]}]
      lappend snake [list $band $y $item]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $snake]] {
      lappend items [lindex $entry 2]
    }
  }
  set count [dict get $counts $root]
  set total [llength $items]
  for {set strip 0} {$strip < $count} {incr strip} {
    set from [expr {$strip * $total / $count}]
    set to [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $items $from $to]
    set order [lmap item $members {lindex $item 0}]

    # a chain must not end on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [[lindex $order $index] getName] in $first_stages} {
      incr index -1
    }
    if {$index < 0} {
      error "scan stitch: a chain of $root holds only synchronizer first stages"
    }
    if {$index != [llength $order] - 1} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    set x_sum 0
    foreach item $members {
      incr x_sum [lindex $item 1]
    }
    lappend chains [list [expr {$x_sum / [llength $members]}] $root $order]
  }
}

# the chains of the last clocks take the highest port indices, as the constraints time them;
# the others take the remaining pairs west to east
set last_clocks $::env(SCAN_LAST_CLOCKS)
set first_chains {}
set last_chains {}
foreach chain $chains {
  if {[lindex $chain 1] in $last_clocks} {
    lappend last_chains $chain
  } else {
    lappend first_chains $chain
  }
}
set first_count [llength $first_chains]
set pairs {}
for {set index 0} {$index < $first_count} {incr index} {
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  lappend pairs [list [[$pin getBBox] xMin] $index]
}
set pairs [lsort -integer -index 0 $pairs]
for {set index $first_count} {$index < $ports} {incr index} {
  lappend pairs [list 0 $index]
}
set chains [concat [lsort -integer -index 0 $first_chains] $last_chains]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
foreach chain $chains pair $pairs {
  lassign $chain x root order
  set index [lindex $pair 1]
  lappend lengths [llength $order]

  set previous [inner_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the netlist: the last flop takes over the port, or its buffer
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  set driver [driver_of $old]
  if {$driver ne "NULL" && [is_plain_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $old
    $out disconnect
    $out connect $previous
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index $root [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# scan_en buffer tree among its loads, the clock gates' test enables included, because case
# analysis holds the enable in the flow and no repair sees the slew of its net
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set enable [inner_net [$block findBTerm scan_en]]
set items {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [concat $iterm [center [$iterm getInst]]]
    $iterm disconnect
  }
}
dict for {root flops} $domains {
  foreach inst $flops {
    lappend items [concat [$inst findITerm SE] [center $inst]]
  }
}
set level 0
set buffers 0
while {[llength $items] > 40} {
  set next {}
  foreach group [split_by_location $items 40] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item load x y
      $load connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $enable
}

puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
dict for {root flops} $domains {
  puts "scan stitch: $root has [llength $flops] flops in [dict get $counts $root] chains"
}
puts "scan stitch: [llength $first_stages] synchronizer first stages, none at a chain end; scan_en tree of $buffers buffers in $level levels"
