read_db $::env(START_ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(FLOW_LIB)/setup.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing settings of the flow
source $::env(FLOW_LIB)/route.tcl

remove_fillers
global_route -start_incremental

# the change lists the cells it added in ::eco_cells and the nets it touched in ::eco_nets
source $::env(ECO_CHANGE_TCL)

# new cells start at the middle of the cells they connect to, gates that only meet new gates last.
# A buffer starts beside its driver, and a gate that reads flops beside those flops, since a flop
# has little drive for a long wire.
proc placed_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc connected_centre {inst} {
  set neighbours {}
  set drivers {}
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lappend neighbours $neighbour
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend drivers $neighbour
        if {[string match "SDF*" [[$neighbour getMaster] getName]]} {
          lappend flops $neighbour
        }
      }
    }
  }
  if {[string match "BUF*" [[$inst getMaster] getName]]} {
    return [placed_centre $drivers]
  }
  if {[llength $flops] > 0} {
    return [placed_centre $flops]
  }
  return [placed_centre $neighbours]
}

set unplaced {}
foreach inst $::eco_cells {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
  }
  set unplaced $waiting
}

# every 1.0 cell stays where it is; only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $::eco_cells {
  set box [$inst getBBox]
  puts "eco cell: [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}

# the router keeps wires that still end on the old pins, so the touched nets lose theirs first
foreach name $::eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

source $::env(FLOW_LIB)/via_keepout.tcl
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_LIB)/via_keepout_clear.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)
puts "eco: wrote $::env(OUT_ODB)"
