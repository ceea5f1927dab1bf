package require json

set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform [file join $env(FLOW_HOME) platforms asap7]
}
if {![info exists env(LAYOUT)]} {
  puts "check_trunk_layers: set LAYOUT to a routed DEF or odb"
  exit 2
}
set layout $env(LAYOUT)
set ports {core_clk hclk}
set lowest_layer M6

# wire below the trunk layers this close to a pin is the router's way into it, as is every via
set pin_access_um 0.5

# views
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  set channel [open [file join $root design.json]]
  set design [json::json2dict [read $channel]]
  close $channel
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavor {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro [dict get $design macros] {
    read_lef [file join $platform lef $macro.lef]
  }
  read_def $layout
}
foreach flavor {LVT RVT SLVT} {
  read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_INVBUF_${flavor}_TT_nldm_*.lib.gz]]
}
source [file join $root grade clock_trunk_layers.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round($pin_access_um * $micron)}]
set lowest [[[$block getTech] findLayer $lowest_layer] getRoutingLevel]

# part of from..to that no cover reaches
proc outside {from to covers} {
  set length [expr {$to - $from}]
  set covers [lsort -integer -index 0 $covers]
  set reach $from
  foreach cover $covers {
    lassign $cover start end
    set start [expr {max($start, $reach)}]
    set end [expr {min($end, $to)}]
    if {$end > $start} {
      set length [expr {$length - ($end - $start)}]
      set reach $end
    }
  }
  return $length
}

if {[catch {clock_trunk_nets $ports} trunk]} {
  puts "check_trunk_layers: $trunk"
  exit 1
}

set unrouted {}
set on_trunk_layers 0
set below_total 0
set below_outside 0
set worst {}
foreach name $trunk {
  set net [$block findNet $name]

  # pin access windows
  set windows {}
  foreach iterm [$net getITerms] {
    lappend windows [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend windows [$bterm getBBox]
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength $windows] > 1} {
      lappend unrouted $name
    }
    continue
  }

  set net_outside 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isSegment]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      set box [$shape getBox]
      set width [expr {min([$box dx], [$box dy])}]
      if {$level >= $lowest} {
        incr on_trunk_layers [$shape getLength]
        continue
      }

      # centre line of the segment against the windows
      set half [expr {$width / 2}]
      if {[$box dx] >= [$box dy]} {
        set along [list [expr {[$box xMin] + $half}] [expr {[$box xMax] - $half}]]
        set across [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set along [list [expr {[$box yMin] + $half}] [expr {[$box yMax] - $half}]]
        set across [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set covers {}
      foreach window $windows {
        if {[$box dx] >= [$box dy]} {
          set low [expr {[$window yMin] - $margin}]
          set high [expr {[$window yMax] + $margin}]
          set span [list [expr {[$window xMin] - $margin}] [expr {[$window xMax] + $margin}]]
        } else {
          set low [expr {[$window xMin] - $margin}]
          set high [expr {[$window xMax] + $margin}]
          set span [list [expr {[$window yMin] - $margin}] [expr {[$window yMax] + $margin}]]
        }
        if {$across >= $low && $across <= $high} {
          lappend covers $span
        }
      }
      incr below_total [$shape getLength]
      incr net_outside [outside {*}$along $covers]
    }
  }
  if {$net_outside > 0} {
    lappend worst [list $name $net_outside]
    incr below_outside $net_outside
  }
}

# report
proc um {length} {
  upvar micron micron
  format %.3f [expr {double($length) / $micron}]
}
puts "clock ports: $ports"
puts "trunk nets: [llength $trunk]"
dict for {pin count} [clock_trunk_ends $trunk] {
  puts "  ends at $pin: $count"
}
puts "trunk wire on $lowest_layer and above: [um $on_trunk_layers] um"
puts "trunk wire below $lowest_layer, pin access included: [um $below_total] um"
foreach entry [lrange [lsort -integer -decreasing -index 1 $worst] 0 9] {
  puts "  [lindex $entry 0]: [um [lindex $entry 1]] um below $lowest_layer outside pin access"
}
if {[llength $unrouted]} {
  puts "unrouted trunk nets: [llength $unrouted], such as [lindex $unrouted 0]"
}
puts "trunk_wire_below_m6_um [um $below_outside]"

if {[llength $unrouted] || $on_trunk_layers + $below_total == 0} {
  puts "check_trunk_layers: FAIL, the trunk is not routed"
  exit 1
}
if {$below_outside > 0} {
  puts "check_trunk_layers: FAIL, trunk wire below $lowest_layer"
  exit 1
}
puts "check_trunk_layers: PASS"
exit 0
