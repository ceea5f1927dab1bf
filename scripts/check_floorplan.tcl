set passed 0
set failed 0

# the body ends in a verdict, and any error in it is a failure
proc check {name body} {
  global passed failed
  if {[catch {uplevel #0 $body} result]} {
    set result [list FAIL [lindex [split $result \n] 0]]
  }
  lassign $result status detail
  if {$status eq "PASS"} {
    incr passed
  } else {
    set status FAIL
    incr failed
  }
  puts "check $name: $status $detail"
}

proc verdict {good detail} {
  return [list [expr {$good ? "PASS" : "FAIL"}] $detail]
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$name: cannot read $path"
    }
  }
  return $::env($name)
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# a note of the first few faults, or nothing
proc faults {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [sample $items]"
}

proc sample {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

# make settings, with $(flow_dir) and $(project_dir) standing for the folders of the config file
set settings [dict create]
set config_error ""
if {[catch {
  set config [input CONFIG]
  set handle [open $config]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
  set flow_dir [file dirname [file normalize $config]]
  dict set settings flow_dir $flow_dir
  dict set settings project_dir [file dirname $flow_dir]
} message]} {
  set config_error $message
}

proc setting {name} {
  global settings config_error
  if {$config_error ne ""} {
    error "no settings: $config_error"
  }
  if {![dict exists $settings $name]} {
    error "$name is not set in the config"
  }
  set value [dict get $settings $name]
  while {[regexp {\$\(([A-Za-z_]+)\)} $value -> inner]} {
    if {![dict exists $settings $inner]} {
      error "$name refers to $inner, which the config does not set"
    }
    set value [string map [list "\$($inner)" [dict get $settings $inner]] $value]
  }
  return $value
}

proc setting_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name names $path, which cannot be read"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# libraries and the synthesized netlist
set library_error ""
if {[catch {
  foreach path [input LEFS] {
    read_lef $path
  }
  foreach path [input LIBS] {
    read_liberty $path
  }
} message]} {
  set library_error $message
}

set netlist_error ""
if {[catch {
  if {$library_error ne ""} {
    error "no libraries: $library_error"
  }
  read_verilog [input NETLIST]
  link_design [setting DESIGN_NAME]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set synth_cells 0
  set synth_cell_area 0.0
  set synth_macro_area 0.0
  set synth_footprint 0.0
  set unknown {}
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock]} {
      set synth_macro_area [expr {$synth_macro_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
      lappend unknown $name
      continue
    }
    incr synth_cells $count
    set synth_footprint [expr {$synth_footprint + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set synth_cell_area [expr {$synth_cell_area + $count * [get_property [lindex $cell 0] area]}]
  }
  if {[llength $unknown]} {
    error "cells without Liberty in the netlist: [sample $unknown]"
  }
  if {$synth_cells == 0} {
    error "the netlist holds no standard cells"
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
} message]} {
  set netlist_error $message
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
}

# placed design
set design_error ""
if {[catch {
  if {$library_error ne ""} {
    error "no libraries: $library_error"
  }
  set def [input DEF]
  if {[catch {read_def $def} message]} {
    error "cannot read $def ($message)"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def holds no instances"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
} message]} {
  set design_error $message
}

proc design {} {
  global design_error
  if {$design_error ne ""} {
    error "no placed design: $design_error"
  }
}

# liberty classes of masters: buffer, inverter, flop (a register or latch), gate (a clock gate), logic
proc kind {master} {
  global kinds
  set name [$master getName]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  set cell [sta::find_liberty_cell $name]
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell eq "NULL"} {
    set kind none
  } elseif {[$cell is_buffer]} {
    set kind buffer
  } elseif {[$cell is_inverter]} {
    set kind inverter
  } else {
    set roles [lmap arcs [$cell timing_arc_sets] {$arcs role}]
    if {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
      set kind flop
    } elseif {"setup" in $roles && "combinational" in $roles} {
      set kind gate
    }
  }
  set kinds($name) $kind
  return $kind
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# pins named in pins, and output ports, that a net reaches through buffers and inverters, each with
# the number of inversions on the way
proc reach {net pins} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      if {$kind in {buffer inverter}} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
        }
      } elseif {[[$iterm getMTerm] getName] in $pins} {
        lappend found [list $iterm $inversions]
      }
    }
  }
  return $found
}

# clock port behind a net, back through buffers, inverters and clock gates
proc clock_root {net} {
  global roots
  set id [$net getId]
  if {[info exists roots($id)]} {
    return $roots($id)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set kind [kind [$inst getMaster]]
    if {$kind eq "gate"} {
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "combinational"} {
          set clock_pin [[$arcs from] bus_name]
        }
      }
      set root [clock_root [[$inst findITerm $clock_pin] getNet]]
    } elseif {$kind in {buffer inverter}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set root [clock_root [$iterm getNet]]
        }
      }
    } else {
      error "clock net [$net getName] is driven by [$inst getName], neither a clock gate nor a buffer"
    }
  }
  set roots($id) $root
  return $root
}

check outline {
  design
  set handle [open $def]
  set points {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
      set points [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $text]
      break
    }
  }
  close $handle
  set xs [lsort -unique [lmap point $points {lindex [string trim $point ()] 0}]]
  set ys [lsort -unique [lmap point $points {lindex [string trim $point ()] 1}]]
  if {[llength $points] ni {2 4} || [llength $xs] != 2 || [llength $ys] != 2} {
    error "the die area is not a rectangle ([llength $points] points)"
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set core_aspect [expr {double([$core dx]) / [$core dy]}]
  verdict [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] [format "die %s x %s um, width to height %.4f (1.5 within 1%%), core %.4f" \
    [um [$die dx]] [um [$die dy]] $aspect $core_aspect]
}

check start_utilization {
  design
  if {$netlist_error ne ""} {
    error "synthesized netlist: $netlist_error"
  }
  set utilization [expr {100.0 * ($synth_cell_area + $synth_macro_area) / [area $core]}]
  verdict [expr {abs($utilization - 62.0) <= 1.0}] [format "%.2f%% (62 within 1 point),\
    %d cells %.1f um2 in the SS Liberty (%.1f um2 of footprints), macros %.1f um2, core %.1f um2" \
    $utilization $synth_cells $synth_cell_area $synth_footprint $synth_macro_area [area $core]]
}

# above 80% the rows beside the macros and pin edges leave too few free tracks to route, and the
# clock tree and hold repair to come need room for their buffers
check placed_utilization {
  design
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $box_area}]
    } else {
      set cell_area [expr {$cell_area + $box_area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox]]}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
  verdict [expr {$utilization <= 80.0}] [format "%.1f%% (at most 80), cells %.1f um2, macros %.1f um2, cells over rows %.1f%%" \
    $utilization $cell_area $macro_area [expr {100.0 * $cell_area / $row_area}]]
}

check keepout {
  design
  set taps [setting_file TAPCELL_TCL]
  if {![regexp -- {-halo_width_x\s+([0-9.]+)} $taps -> halo_x] || ![regexp -- {-halo_width_y\s+([0-9.]+)} $taps -> halo_y]} {
    error "no -halo_width_x and -halo_width_y in [setting TAPCELL_TCL]"
  }
  set reach_x [expr {round($halo_x * $dbu)}]
  set reach_y [expr {round($halo_y * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [$inst getName] [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
  if {[llength $zones] == 0} {
    error "no macros in the design"
  }
  set inside {}
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $zones {
      lassign $zone macro zx0 zy0 zx1 zy1
      if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
        lappend inside "[$inst getName] near $macro"
      }
    }
  }
  verdict [expr {[llength $inside] == 0}] "[llength $inside] of $cells cells within $halo_x x $halo_y um of [llength $zones] macros\
    (halo of [file tail [setting TAPCELL_TCL]])[faults $inside]"
}

check macro_orientation {
  design
  set expected {fakeregfile_128x64 16 fakeregfile_64x64 2 fakeram7_64x256 1 fakeram_256x128 1}
  set found [dict create]
  set turned {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    dict incr found [[$inst getMaster] getName]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  set counts_good 1
  foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$want != $have} {
      set counts_good 0
    }
  }
  set counts {}
  dict for {name want} $expected {
    lappend counts "$name [expr {[dict exists $found $name] ? [dict get $found $name] : 0}] of $want"
  }
  verdict [expr {$counts_good && [llength $turned] == 0}] "[join $counts ", "], [dict size $found] masters,\
    [llength $turned] turned a quarter[faults $turned]"
}

check macro_regions {
  design
  set psum {}
  set state {}
  set topology {}
  set templates {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 {lappend psum $inst}
      fakeregfile_64x64 {lappend state $inst}
      fakeram7_64x256 {lappend topology $inst}
      fakeram_256x128 {lappend templates $inst}
    }
  }
  if {[llength $psum] != 16 || [llength $state] != 2 || [llength $topology] != 1 || [llength $templates] != 1} {
    error "expected 16 partial-sum, 2 step-state, 1 topology and 1 template macro"
  }

  # word w of the partial-sum buffer serves lane w
  set errors {}
  set lanes {}
  set psum_west [$die xMax]
  set psum_east [$die xMin]
  foreach inst $psum {
    if {![regexp {word\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
      error "no word index in [$inst getName]"
    }
    lappend lanes $lane
    set box [$inst getBBox]
    set psum_west [expr {min($psum_west, [$box xMin])}]
    set psum_east [expr {max($psum_east, [$box xMax])}]
    if {$lane < 8 && abs([$box yMin] - [$core yMin]) >= $row_height} {
      lappend errors "lane $lane [um [expr {[$box yMin] - [$core yMin]}]] um off the south edge"
    }
    if {$lane >= 8 && abs([$core yMax] - [$box yMax]) >= $row_height} {
      lappend errors "lane $lane [um [expr {[$core yMax] - [$box yMax]}]] um off the north edge"
    }
  }
  if {[lsort -integer $lanes] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "partial-sum lanes found are [lsort -integer $lanes], not 0 to 15"
  }

  # the bands lie west and east of the partial-sum columns; flush means no row fits between macro and edge
  set box [[lindex $topology 0] getBBox]
  if {[$box xMax] > $psum_west || abs([$box yMin] - [$core yMin]) >= $row_height} {
    lappend errors "topology not flush south in the west band"
  }
  foreach inst $state {
    if {[[$inst getBBox] xMax] > $psum_west} {
      lappend errors "[$inst getName] outside the west band"
    }
  }
  set template [lindex $templates 0]
  set box [$template getBBox]
  if {[$box xMin] < $psum_east || abs([$box yMin] - [$core yMin]) >= $row_height} {
    lappend errors "template not flush south in the east band"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west_pins 0
  foreach iterm [$template getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMin] < $centre} {
      incr west_pins
    }
  }
  if {$west_pins} {
    lappend errors "template has $west_pins signal pins on its west half"
  }
  verdict [expr {[llength $errors] == 0}] [format "west band to %s um, east band from %s um, row %s um%s" \
    [um $psum_west] [um $psum_east] [um $row_height] [faults $errors]]
}

check pin_sides {
  design
  set errors {}
  set counts [dict create west 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(rx|lc)_} $name]} {
      set side west
    } elseif {[regexp {^(wr|tx|cpl)_} $name]} {
      set side east
    } else {
      set side north
    }
    set layers [dict get {west {M4 M6} east {M4 M6} north {M5 M7}} $side]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend errors "$name unplaced"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == [$die xMin]} {lappend edges west}
      if {[$box xMax] == [$die xMax]} {lappend edges east}
      if {[$box yMax] == [$die yMax]} {lappend edges north}
      if {[$box yMin] == [$die yMin]} {lappend edges south}
      if {$side ni $edges} {
        lappend errors "$name on [expr {[llength $edges] ? [join $edges /] : "no edge"}], not $side"
      } elseif {$layer ni $layers} {
        lappend errors "$name on $layer, not [join $layers " or "]"
      }
    }
    dict incr counts $side
  }
  set clock [$block findBTerm core_clk]
  if {$clock eq "NULL" || [llength [$clock getBPins]] == 0} {
    lappend errors "no core_clk pin"
  } else {
    set box [[lindex [$clock getBPins] 0] getBBox]
    set position [expr {double([$box xMin] + [$box xMax]) / 2 / [$die dx]}]
    if {$position < 0.4 || $position > 0.6} {
      lappend errors [format "core_clk at %.3f of the north edge, not its middle fifth" $position]
    }
  }
  verdict [expr {[llength $errors] == 0}] "ports west [dict get $counts west], east [dict get $counts east],\
    north [dict get $counts north][expr {[llength $errors] ? ", [llength $errors] faults: [sample $errors]" : ""}]"
}

check scan_cells {
  design
  set scan_flops {}
  set gates {}
  set plain {}
  set unknown {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [kind $master] {
      flop {
        if {[regexp {^SDF[HL]} [$master getName]]} {
          lappend scan_flops $inst
        } elseif {[info exists ::env(SPARE_PREFIX)] && [string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} {
          # spare flip-flops stay out of the chains until a change uses them
          incr spares
        } else {
          lappend plain "[$inst getName] ([$master getName])"
        }
      }
      gate {lappend gates $inst}
      none {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend unknown [$master getName]
            break
          }
        }
      }
    }
  }
  if {[llength $scan_flops] == 0} {
    error "no scan flops in the design"
  }
  set unknown [lsort -unique $unknown]
  verdict [expr {[llength $plain] == 0 && [llength $unknown] == 0}] "[llength $scan_flops] scan flops, [llength $gates] clock gates,\
    $spares spare flops, [llength $plain] other flops or latches[faults $plain][expr {[llength $unknown] ? ", no Liberty for [sample $unknown]" : ""}]"
}

check scan_chains {
  design
  if {![info exists scan_flops]} {
    error "no scan flops classified"
  }
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  set out_count 0
  while {[$block findBTerm "scan_out\[$out_count\]"] ne "NULL"} {
    incr out_count
  }
  if {$chain_count == 0 || $chain_count != $out_count} {
    error "$chain_count scan_in and $out_count scan_out ports"
  }

  set on_chain [dict create]
  foreach inst $scan_flops {
    dict set on_chain [$inst getId] ""
  }
  set chains {}
  set errors {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while 1 {
      if {$net eq "NULL"} {
        lappend errors "chain $index breaks after [llength $order] flops"
        break
      }
      set next {}
      foreach item [reach $net SI] {
        set object [lindex $item 0]
        if {[string match *dbBTerm* $object]} {
          if {[string match scan_out* [$object getName]]} {
            lappend next $object
          }
        } elseif {[dict exists $on_chain [[$object getInst] getId]]} {
          lappend next $object
        }
      }
      if {[llength $next] != 1} {
        lappend errors "chain $index reaches [llength $next] scan inputs after [llength $order] flops"
        break
      }
      set object [lindex $next 0]
      if {[string match *dbBTerm* $object]} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          lappend errors "chain $index ends at [$object getName]"
        }
        break
      }
      set inst [$object getInst]
      if {[dict get $on_chain [$inst getId]] ne ""} {
        lappend errors "chain $index meets [$inst getName], already on chain [dict get $on_chain [$inst getId]]"
        break
      }
      dict set on_chain [$inst getId] $index
      lappend order $inst
      set net [output_of $inst]
    }
    lappend chains $order
  }
  set off_chain 0
  dict for {id index} $on_chain {
    if {$index eq ""} {
      incr off_chain
    }
  }
  set lengths [lmap order $chains {llength $order}]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 600} {
    lappend errors "a chain of $longest flops"
  }
  if {$off_chain} {
    lappend errors "$off_chain scan flops on no chain"
  }
  verdict [expr {[llength $errors] == 0}] "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to $longest flops (at most 600),\
    [expr {[llength $scan_flops] - $off_chain}] of [llength $scan_flops] flops chained[faults $errors]"
}

check scan_clocks {
  design
  if {![info exists chains]} {
    error "no chains traced"
  }
  set errors {}
  set domains [dict create]
  set index 0
  foreach order $chains {
    set chain_roots {}
    foreach inst $order {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        error "[$inst getName] has no clock"
      }
      lappend chain_roots [clock_root $clock]
    }
    set chain_roots [lsort -unique $chain_roots]
    if {[llength $chain_roots] != 1 || [lindex $chain_roots 0] ni {core_clk hclk}} {
      lappend errors "chain $index clocked by [join $chain_roots " and "]"
    } else {
      dict incr domains [lindex $chain_roots 0]
    }
    incr index
  }
  verdict [expr {[llength $errors] == 0 && [dict size $domains] > 0}] "chains per clock: $domains[faults $errors]"
}

check scan_ends {
  design
  if {![info exists chains]} {
    error "no chains traced"
  }
  set first_stages 0
  foreach inst $scan_flops {
    if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
      incr first_stages
    }
  }
  if {$first_stages == 0} {
    error "no synchronizer first stage (stage1 of coe_sync) found"
  }
  set errors {}
  set index 0
  foreach order $chains {
    if {[llength $order] && [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [[lindex $order end] getName]]} {
      lappend errors "chain $index ends on [[lindex $order end] getName]"
    }
    incr index
  }
  verdict [expr {[llength $errors] == 0}] "$first_stages synchronizer first stages, [llength $errors] at a chain end[faults $errors]"
}

check scan_enable {
  design
  if {![info exists scan_flops]} {
    error "no scan flops classified"
  }
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no scan_en port"
  }
  set reached [dict create]
  foreach item [reach [$port getNet] SE] {
    lassign $item iterm inversions
    if {[string match *dbITerm* $iterm]} {
      dict set reached [[$iterm getInst] getId] [expr {$inversions % 2}]
    }
  }
  set missed {}
  set inverted 0
  foreach inst [concat $scan_flops $gates] {
    if {![dict exists $reached [$inst getId]]} {
      lappend missed [$inst getName]
    } elseif {[dict get $reached [$inst getId]]} {
      lappend missed [$inst getName]
      incr inverted
    }
  }
  set pins [expr {[llength $scan_flops] + [llength $gates]}]
  verdict [expr {[llength $missed] == 0}] "scan_en reaches [expr {$pins - [llength $missed]}] of $pins SE pins ([llength $scan_flops] flops,\
    [llength $gates] clock gates) uninverted, $inverted inverted[expr {[llength $missed] ? ", faults at [sample $missed]" : ""}]"
}

check routing_layers {
  set tech [[ord::get_db] getTech]
  if {$tech eq "NULL" || [$tech findLayer M7] eq "NULL"} {
    error "no technology with M7"
  }
  set top [[$tech findLayer M7] getRoutingLevel]
  set levels {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set layer [$tech findLayer [setting $name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "$name = [setting $name] is no routing layer"
    }
    dict set levels $name [$layer getRoutingLevel]
  }
  set errors {}
  if {[dict get $levels MAX_ROUTING_LAYER] > $top} {
    lappend errors "MAX_ROUTING_LAYER above M7"
  }
  if {[dict get $levels MIN_ROUTING_LAYER] > [dict get $levels MAX_ROUTING_LAYER]} {
    lappend errors "MIN_ROUTING_LAYER above MAX_ROUTING_LAYER"
  }

  # pins and any signal wire of the design
  design
  set high [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          dict incr high "pin [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layers {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
        dict incr high "wire $layer"
      }
    }
  }
  if {[dict size $high]} {
    lappend errors "signals above M7: $high"
  }
  verdict [expr {[llength $errors] == 0}] "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], clocks from\
    [setting MIN_CLK_ROUTING_LAYER], $wired routed signal nets checked[expr {[llength $errors] ? ": [join $errors ", "]" : ""}]"
}

# supply layers
# on M2 to M7 the block's own supply shapes may only be via stack pads of 1 um at most (macro pins
# are not the block's shapes), unless the pending list holds power_layers
check power_layers {
  set grid [setting_file PDN_TCL]
  set stripe_layers {}
  foreach line [split $grid \n] {
    if {[regexp {^\s*add_pdn_stripe\s.*-layer\s+(\S+)} $line -> layer]} {
      lappend stripe_layers [expr {[string match *-followpins* $line] ? "$layer rails" : $layer}]
    }
  }
  if {[llength $stripe_layers] == 0} {
    error "no add_pdn_stripe in [setting PDN_TCL]"
  }
  set errors {}
  set departures {}
  foreach layer [lsort -unique $stripe_layers] {
    if {[regexp {^M[2-7]$} $layer]} {
      lappend departures "grid script stripes on $layer"
    } elseif {$layer ni {{M1 rails} M8 M9}} {
      lappend errors "grid script has stripes on $layer"
    }
  }

  design
  set pending_rows {}
  set pending [open [input PENDING]]
  foreach line [split [read $pending] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending_rows $key
    }
  }
  close $pending
  set listed [expr {"power_layers" in $pending_rows}]

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set wire_length [dict create]
  set covered [dict create]
  set pads 0
  set straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        set level [[$wire getTechLayer] getRoutingLevel]
        set long [expr {max([$wire getDX], [$wire getDY])}]
        if {$level < 2 || $level > 7} {
          dict incr straps $layer
          continue
        }
        if {$long <= $dbu} {
          incr pads
          continue
        }
        if {![dict exists $wire_length $layer]} {
          dict set wire_length $layer 0.0
        }
        dict set wire_length $layer [expr {[dict get $wire_length $layer] + double($long) / $dbu}]
        foreach box $macro_boxes {
          if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            dict set covered $box 1
          }
        }
      }
    }
  }
  if {[dict size $straps] == 0} {
    lappend errors "no supply rails or straps in the design"
  }
  foreach layer [dict keys $straps] {
    if {$layer ni {M1 M8 M9}} {
      lappend errors "supply shapes on $layer"
    }
  }
  if {[dict size $wire_length]} {
    set total 0.0
    set parts {}
    dict for {layer length} $wire_length {
      set total [expr {$total + $length}]
      lappend parts [format "%s %.1f um" $layer $length]
    }
    lappend departures [format "supply wire on M2 to M7 of %.1f um (%s) over %d of %d macros" $total [join $parts ", "] \
      [dict size $covered] [llength $macro_boxes]]
  }
  set found ""
  if {[llength $departures] && !$listed} {
    lappend errors "[join $departures ", "], not in the pending list"
  } elseif {[llength $departures]} {
    set found ", [join $departures ", "], listed as power_layers in the pending list"
  }
  verdict [expr {[llength $errors] == 0}] "grid script stripes [lsort -unique $stripe_layers], design rails and straps $straps,\
    $pads stack pads on M2 to M7$found[expr {[llength $errors] ? ": [join $errors ", "]" : ""}]"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
