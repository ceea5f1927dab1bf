set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc fail {detail} {
  global failures
  lappend failures $detail
  puts "check_routed: FAIL $detail"
}

proc stop {detail} {
  puts "check_routed: FAIL $detail"
  exit 1
}

foreach name {ODB SPEF MODE SDC LIBS_SLOW LIBS_FAST PENDING DRC_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $env(ODB) $env(SPEF) $env(SDC) $env(PENDING) $env(DRC_REPORT)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set mode $env(MODE)

# the pending list: an open item is a name in the first column, with * as a wildcard
set pending {}
set channel [open $env(PENDING)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*([^\s#]\S*)} $line -> item]} {
    lappend pending $item
  }
}
close $channel

proc listed {item} {
  foreach pattern $::pending {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}

# views
if {[catch {
  read_db $env(ODB)
  define_corners slow fast
  foreach lib $env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} message]} {
  stop "cannot load the layout: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# macros: placed and fixed, inside the core, in a legal orientation, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the layout"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "check_routed: [llength $macros] macros checked"

# supplies: every supply pin of every instance on VDD or VSS, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "$unconnected supply pins in all are not on their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# routing: every signal net with two pins or more has wires, and the router left no violation
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      fail "net [$net getName] has no wires"
    }
  }
}
if {$unrouted > 0} {
  fail "$unrouted nets have no wires"
}
set channel [open $env(DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  fail "the router left $violations violations ($env(DRC_REPORT))"
}
puts "check_routed: routing has $unrouted unrouted nets and $violations router violations"

# timing of the mode at both corners, on the routed parasitics
if {[catch {
  read_spef -corner slow $env(SPEF)
  read_spef -corner fast $env(SPEF)
} message]} {
  stop "cannot read the parasitics: $message"
}
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $env(SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$status} {
  stop "cannot read $env(SDC): $message"
}
set_propagated_clock [all_clocks]

# every SDC object found, and nothing unconstrained or unclocked
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
# an input that drives nothing has no path to constrain, and an endpoint of a bounded path
# (set_max_delay from an asynchronous input) counts as constrained
set what ""
set findings [dict create]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    dict set findings $what {}
  } elseif {$what ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend findings $what $name
  } else {
    set what ""
  }
}
set spares_unclocked 0
dict for {what names} $findings {
  set left {}
  foreach name $names {
    if {$what eq "unconstrained endpoints"} {
      set port [get_ports -quiet $name]
      if {$port ne "" && [sta::port_direction $port] eq "input" &&
          [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        continue
      }
    }
    # spare flip-flops have their clock pins on their cluster's tie-low net until a change uses them
    if {$what eq "unclocked register/latch pins" && [info exists env(SPARE_PREFIX)] &&
        [string match "$env(SPARE_PREFIX)_*" $name]} {
      incr spares_unclocked
      continue
    }
    lappend left $name
  }
  if {[llength $names] == 0 || [llength $left] > 0} {
    fail "$mode: [llength $left] $what, first [lrange $left 0 4]"
  } else {
    puts "check_routed: $mode: [llength $names] $what found, all unread inputs, bounded by set_max_delay or unused spares"
  }
}

foreach {kind corner} {setup slow setup fast hold slow hold fast} {
  set slack [worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}] -corner $corner]
  set item "coe:slack:$kind/$mode/[expr {$corner eq "slow" ? "SS" : "FF"}]"
  set text [format "%s %s at %s: %.1f ps" $mode $kind $corner $slack]
  if {$slack >= 0} {
    puts "check_routed: $text"
  } elseif {[listed $item]} {
    puts "check_routed: $text, listed as open ($item)"
  } else {
    fail "$text, not in the pending list"
  }
}

if {[llength $failures] > 0} {
  puts "check_routed: FAIL [llength $failures] findings in mode $mode"
  exit 1
}
puts "check_routed: PASS mode $mode"
