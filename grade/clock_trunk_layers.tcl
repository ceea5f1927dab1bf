proc clock_trunk_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# trunk nets from each clock port through buffers and inverters, traced anew after every step
# that may add buffers
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_trunk_nets: no net on clock port $port"
    }
    lappend pending [$bterm getNet]
  }

  set trunk {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getName] in $trunk} continue
    lappend trunk [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_trunk_buffer [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $trunk
}

# pins where the trunk ends, counted by cell and pin
proc clock_trunk_ends {trunk} {
  set block [ord::get_db_block]
  set ends {}
  foreach name $trunk {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal] || [clock_trunk_buffer [$iterm getInst]]} continue
      dict incr ends [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $ends
}
