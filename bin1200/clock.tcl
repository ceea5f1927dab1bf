# port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] repair.tcl]

# The root gates take the SLVT flavour of their cell, whose enable setup is 10 ps shorter at the slow
# corner: the gates whose enables come from the ports have the least time.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $name]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    incr swapped
  }
}
puts "clock gates: $swapped swapped to SLVT"
estimate_parasitics -placement

# delay buffers ahead of each early gate, because the tree builder balances every gated branch alone
# and the branches of small gates arrive up to 160 ps before the largest. The 1.2 GHz bin puts them
# between the trunk and the gate's clock pin, not below the gate as releases 1.0 and 1.1 do, so that
# the gate takes its clock as late as its registers allow: a gate whose enable comes from a port has
# the port budget, which counts from the registers' mean arrival, and the gate's own delay and branch
# below it to fit into one period.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[clock_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  expr {$sum / [llength $iterms]}
}

# the first round assumes a slow buffer, so that it stops short, and later rounds use the delay
# that the buffers added so far gave; a branch once late cannot be made early again
set step $::env(CLOCK_BALANCE_STEP)
set added 0
set targets [dict create]
set before [dict create]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set gained 0.0
  set placed 0
  set branches {}
  foreach port {core_clk hclk} {
    foreach gate_clock [clock_loads [[$block findBTerm $port] getNet]] {
      set gate [$gate_clock getInst]
      set arrival [mean_arrival [clock_loads [[$gate findITerm GCLK] getNet]]]
      lappend branches [list $port $gate $arrival]
      if {[dict exists $before $gate]} {
        lassign [dict get $before $gate] old_arrival old_count
        if {$old_count > 0} {
          set gained [expr {$gained + $arrival - $old_arrival}]
          incr placed $old_count
        }
      }
    }
  }
  if {$round == 0} {
    foreach branch $branches {
      lassign $branch port gate arrival
      if {![dict exists $targets $port] || $arrival > [dict get $targets $port]} {
        dict set targets $port $arrival
      }
    }
  } elseif {$placed > 0} {
    set step [expr {$gained / $placed}]
  }
  puts [format "clock balance: round %d, %.1f ps a buffer" $round $step]

  foreach branch $branches {
    lassign $branch port gate arrival
    set count [expr {int(([dict get $targets $port] - $arrival) / $step)}]
    dict set before $gate [list $arrival $count]
    if {$count <= 0} {
      continue
    }
    set input [$gate findITerm CLK]
    set previous [$input getNet]
    $input disconnect
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "clock_balance_$added"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "clock_balance_${added}_net"]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
      incr added
    }
    $input connect $previous
  }
}
detailed_placement
estimate_parasitics -placement
foreach port {core_clk hclk} {
  set means {}
  foreach gate_clock [clock_loads [[$block findBTerm $port] getNet]] {
    lappend means [mean_arrival [clock_loads [[[$gate_clock getInst] findITerm GCLK] getNet]]]
  }
  puts [format "clock balance: %s branches arrive %.1f to %.1f ps" $port [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
puts "clock balance: $added delay buffers"

# slew and load first, the scan nets that the stitch made among them
repair_design_helper
repair_timing_helper
detailed_placement

# tree figures for the log
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
