set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set group_limit $::env(CLOCK_TRUNK_FANOUT)

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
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

proc add_buffer {block buffer_master name x y} {
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# root clock gates: every clock port must feed gates alone
set gates {}
foreach port {core_clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "clock trunk: $port reaches [$inst getName]/[[$iterm getMTerm] getName], which is no root gate"
    }
    lappend gates $inst
  }
}

# each gate moves to the middle of its loads, macro clock pins included, and detailed placement legalizes it
set gated_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend gated_nets [$net getName]
  set x_sum 0.0
  set y_sum 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr loads
  }
  if {$loads == 0} {
    error "clock trunk: gate [$gate getName] drives nothing"
  }
  $gate setLocation [expr {int($x_sum / $loads)}] [expr {int($y_sum / $loads)}]
  $gate setPlacementStatus PLACED
}

# trunk: a buffer per group of gates, then a binary tree of buffers, each midway between its two loads
proc trunk_node {block master prefix items limit} {
  if {[llength $items] <= $limit} {
    set loads $items
  } else {
    set loads {}
    set index 0
    foreach half [split_by_location $items [expr {([llength $items] + 1) / 2}]] {
      lappend loads [trunk_node $block $master ${prefix}_$index $half $limit]
      incr index
    }
  }
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set buffer [add_buffer $block $master $prefix $x $y]
  foreach item $loads {
    [lindex $item 0] disconnect
    [lindex $item 0] connect [[$buffer findITerm Y] getNet]
  }
  return [list [$buffer findITerm A] $x $y]
}

set trunk_buffers [llength [$block getInsts]]
foreach port {core_clk hclk} {
  set port_net [[$block findBTerm $port] getNet]
  set items {}
  foreach iterm [$port_net getITerms] {
    lappend items [concat $iterm [pin_location $iterm]]
  }
  set top [trunk_node $block $buffer_master clock_trunk_$port $items $group_limit]

  # the port drives one buffer beside it, which drives the top of the tree
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] - 3 * $dbu}]
  set root [add_buffer $block $buffer_master "clock_trunk_${port}_root" $x $y]
  [lindex $top 0] connect [[$root findITerm Y] getNet]
  [$root findITerm A] connect $port_net
}
set trunk_buffers [expr {[llength [$block getInsts]] - $trunk_buffers}]
puts "clock trunk: [llength $gates] root gates, $trunk_buffers trunk buffers"

source $::env(CLOCK_TRUNK_RULE_TCL)

# the tree builder works below the gates only, and leaves the trunk as built; with no skew on
# purpose, timing repair later keeps the tree, so port registers stay near the mean arrival
set ::env(CTS_ARGS) [list -clk_nets $gated_nets -max_skew 0]
