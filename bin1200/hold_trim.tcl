set ::trim_block [ord::get_db_block]
set ::trim_window_ps $::env(HOLD_TRIM_WINDOW_PS)
set ::trim_margin_ps $::env(HOLD_TRIM_MARGIN_PS)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc trim_is_hold_buffer {name} {
  return [string match hold* [lindex [split $name /] end]]
}

# early delay of a buffer, worse edge
proc trim_early_delay {name} {
  set delay 0.0
  foreach edge [get_timing_edges -of_objects [get_cells $name]] {
    set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  }
  return $delay
}

# worst hold slack through a pin, every corner
# The flow's constraints leave scan_en free, so shift paths are judged here too.
proc trim_hold_through {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $pin]] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [expr {[$path_end slack] * 1e12}]
}

# setup ends in the window through hold buffers
proc trim_candidates {} {
  set rows {}
  set ends 0
  set from_ports 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::trim_window_ps] {
    incr ends
    # Paths from ports keep their buffers, because their hold budget rests on the neighbour's delay
    # and the flow read their hold up to 5 ps above sign-off after a move.
    if {[[get_property $path_end startpoint] is_top_level_port]} {
      incr from_ports
      continue
    }
    set pins [lmap pin [[$path_end path] pins] {sta::get_full_name $pin}]
    set run {}
    set branch ""
    set after ""
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set name [lindex $pins $i]
      set slash [string last / $name]
      if {$slash < 0 || [string range $name [expr {$slash + 1}] end] ne "Y"} {
        continue
      }
      set inst [string range $name 0 [expr {$slash - 1}]]
      if {![trim_is_hold_buffer $inst]} {
        if {[llength $run]} {
          break
        }
        continue
      }
      if {[llength $run] == 0} {
        set branch [lindex $pins [expr {$i - 1}]]
        set after [expr {$i >= 3 ? [lindex $pins [expr {$i - 3}]] : ""}]
      }
      lappend run $inst
    }
    if {[llength $run]} {
      lappend rows [list [expr {[$path_end slack] * 1e12}] [sta::get_full_name [$path_end pin]] $branch $run $after]
    }
  }
  puts "hold trim: $ends setup ends within $::trim_window_ps ps at the slow corner, $from_ports from ports, [llength $rows] from registers through hold buffers"
  return [lsort -real -index 0 $rows]
}

proc trim_iterm {pin} {
  set slash [string last / $pin]
  set inst [$::trim_block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# gate copy for the loads that can spare the run
set ::trim_splits 0
set ::trim_new_cells {}
proc trim_split {load chain after end slack} {
  if {$after eq ""} {
    return 0
  }
  set gate [$load getInst]
  set master [$gate getMaster]
  if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]] ||
      [string match DFF* [$master getName]]} {
    return 0
  }
  set outputs [lsearch -all -inline -exact [lmap m [$master getMTerms] {$m getIoType}] OUTPUT]
  if {[llength $outputs] != 1} {
    return 0
  }
  set out_term ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_term $iterm
    }
  }
  if {$out_term eq "" || [$out_term getNet] eq "NULL" || [[$out_term getNet] getSigType] ne "SIGNAL" ||
      [llength [[$out_term getNet] getBTerms]] > 0} {
    return 0
  }
  set out_net [$out_term getNet]
  # hold slack of each load
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $out_term || ![$iterm isInputSignal]} {
      continue
    }
    # drop the database's escapes to match the timing names
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads [list $iterm $name [trim_hold_through $name]]
  }
  # longest part of the run the setup load can skip
  if {[lsearch -exact -index 1 $loads $after] < 0} {
    return 0
  }
  set on_path [lindex [lsearch -exact -index 1 -inline $loads $after] 0]
  set best -1
  set skipped 0.0
  for {set k 0} {$k < [llength $chain]} {incr k} {
    set skipped [expr {$skipped + [trim_early_delay [[lindex $chain $k] getName]]}]
    set fits {}
    foreach row $loads {
      if {[lindex $row 2] >= $skipped + $::trim_margin_ps} {
        lappend fits [lindex $row 0]
      }
    }
    if {[lsearch -exact $fits $on_path] < 0 || [llength $fits] == [llength $loads]} {
      break
    }
    set best $k
    set best_fits $fits
    set best_skipped $skipped
  }
  if {$best < 0} {
    return 0
  }
  set name "[$gate getName]_trim"
  if {[$::trim_block findInst $name] ne "NULL"} {
    return 0
  }
  set copy [odb::dbInst_create $::trim_block $master $name]
  set copy_net [odb::dbNet_create $::trim_block "[$out_net getName]_trim"]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set term [$copy findITerm [[$iterm getMTerm] getName]]
    if {$iterm eq $out_term} {
      $term connect $copy_net
    } elseif {$iterm eq $load} {
      set target [[[lindex $chain $best] findITerm A] getNet]
      $term connect $target
      lappend ::trim_nets [$target getName]
    } else {
      $term connect $net
      lappend ::trim_nets [$net getName]
    }
  }
  foreach iterm $best_fits {
    $iterm disconnect
    $iterm connect $copy_net
  }
  # recheck with the copy in place
  set moved_loads 0
  foreach iterm $best_fits {
    set load_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[trim_hold_through $load_name] < $::trim_margin_ps} {
      $iterm disconnect
      $iterm connect $out_net
    } else {
      incr moved_loads
    }
  }
  if {[$on_path getNet] ne $copy_net} {
    foreach iterm [$copy_net getITerms] {
      if {[$iterm getInst] ne $copy} {
        $iterm disconnect
        $iterm connect $out_net
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    return 0
  }
  lappend ::trim_nets [$out_net getName] [$copy_net getName]
  set box [$gate getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setOrient [$gate getOrient]
  $copy setPlacementStatus PLACED
  lappend ::trim_new_cells $copy
  incr ::trim_splits
  puts [format "hold trim: copied %s (%s) ahead of %d of %d hold buffers (%.1f ps early) for %d of its %d loads, for %s (setup %.1f ps)" \
    [$gate getName] [$master getName] [expr {$best + 1}] [llength $chain] $best_skipped $moved_loads [llength $loads] $end $slack]
  return 1
}

# Up to three rounds are run, because a move can leave another buffered path as the end's worst.
global_route -start_incremental
set ::trim_nets {}
set moved 0
set partial 0
set removed 0
for {set round 1} {$round <= 3} {incr round} {
  set kept 0
  set round_start [expr {$moved + $::trim_splits}]
  foreach row [trim_candidates] {
    lassign $row slack end branch run after
    # run as it stands now
    set load [trim_iterm $branch]
    if {$load eq "NULL"} {
      continue
    }
    set chain {}
    set net [$load getNet]
    foreach name $run {
      set inst [$::trim_block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm Y] getNet] ne $net} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      continue
    }
    # move the load ahead of as much of the run as hold allows
    # A touched net has no wire delay until it is routed again, which errs early and is safe for hold.
    set hold [trim_hold_through $branch]
    set old [$load getNet]
    set skip -1
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      $load disconnect
      $load connect [[[lindex $chain $k] findITerm A] getNet]
      set after_hold [trim_hold_through $branch]
      if {$after_hold >= $::trim_margin_ps} {
        set skip $k
        break
      }
      $load disconnect
      $load connect $old
    }
    if {$skip < 0} {
      if {[trim_split $load $chain $after $end $slack]} {
        continue
      }
      incr kept
      puts [format "hold trim: kept %s (setup %.1f ps), hold through %s %.1f ps" $end $slack $branch $hold]
      continue
    }
    set target [[[lindex $chain $skip] findITerm A] getNet]
    lappend ::trim_nets [$target getName] [$old getName]
    incr moved
    if {$skip < [llength $chain] - 1} {
      incr partial
    }
    puts [format "hold trim: moved %s ahead of %d of %d hold buffers, hold through it %.1f ps before and %.1f ps after, for %s (setup %.1f ps)" \
      $branch [expr {$skip + 1}] [llength $chain] $hold $after_hold $end $slack]

    # unloaded buffers out
    foreach inst [lrange $chain 0 $skip] {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        break
      }
      set in_name [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      lappend ::trim_nets $in_name
      incr removed
    }
  }
  puts "hold trim: round $round, [expr {$moved + $::trim_splits - $round_start}] branches moved or gates copied, $kept ends kept their buffers"
  if {$moved + $::trim_splits == $round_start} {
    break
  }
}

# legalize the copies alone
if {[llength $::trim_new_cells]} {
  set locked {}
  foreach inst [$::trim_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::trim_new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# Touched nets lose their wires first, because the router keeps wires that still end on the old pins.
set routed 0
foreach name [lsort -unique $::trim_nets] {
  set net [$::trim_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "hold trim: $moved branches moved ($partial ahead of part of their run), $::trim_splits gates copied, $removed hold buffers out, $kept ends kept their buffers, $routed nets routed again"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "hold trim: after, [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::trim_window_ps]] setup ends within $::trim_window_ps ps at the slow corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
