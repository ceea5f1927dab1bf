set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $env(FLOW_HOME) platforms asap7]
if {[info exists env(NETLIST)]} {
  set netlist [file join [pwd] $env(NETLIST)]
} else {
  set netlist [file join $root build coe final.v]
}
set modes {func shift}
set corners {SS TT FF}
set clocks {core_clk hclk}
set parallel 2
set script [file normalize [info script]]

proc shown {path} {
  string map [list $::root/ {}] $path
}

proc fail {detail} {
  puts "clock_report: FAIL $detail"
  exit 1
}

if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

if {![info exists env(CLOCK_REPORT_MODE)]} {
  package require json
  if {[info exists env(WORK)]} {
    set work [file join [pwd] $env(WORK)]
  } else {
    set work [file join $root build clock-report]
  }

  # sign-off parasitics, valid only when newer than the netlist unless PARASITICS names them
  if {[info exists env(PARASITICS)]} {
    set folder [file join [pwd] $env(PARASITICS)]
  } else {
    set folder [file join $root build signoff coe parasitics]
  }
  foreach corner $corners {
    set spef [file join $folder $corner.spef]
    if {![file readable $spef]} {
      fail "no parasitics: cannot read $spef"
    }
    if {![info exists env(PARASITICS)] && [file mtime $spef] < [file mtime $netlist]} {
      fail "no parasitics: $spef is older than $netlist"
    }
    dict set parasitics $corner $spef
  }
  if {![info exists env(ANALYZE)] || $env(ANALYZE) eq ""} {
    fail "ANALYZE, the command that runs a timing script, is not set"
  }
  file mkdir $work
  file delete [file join $work clock_report.txt]

  # one run per mode and corner without derates for the insertion table, and one more per mode at
  # SS with the grade's derates
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner none]
    }
    lappend jobs [list $mode SS grade]
  }
  set pending $jobs
  set channel [open [file join $root design.json]]
  set env(CLOCK_REPORT_MACROS) [dict get [json::json2dict [read $channel]] macros]
  close $channel
  set running 0
  set start [clock seconds]

  proc launch {job} {
    global env netlist parasitics work running script
    lassign $job mode corner derate
    set env(CLOCK_REPORT_MODE) $mode
    set env(CLOCK_REPORT_CORNER) $corner
    set env(CLOCK_REPORT_DERATE) $derate
    set env(CLOCK_REPORT_SPEF) [dict get $parasitics $corner]
    set env(NETLIST) $netlist
    set log [open [file join $work $mode-$corner-$derate.log] w]
    set channel [open |[list {*}$env(ANALYZE) $script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $channel $log $job]
    incr running
  }

  proc collect {channel log job} {
    global status running wake stop
    puts -nonewline $log [read $channel]
    if {![eof $channel]} {
      return
    }
    close $log
    fconfigure $channel -blocking 1
    set failed [catch {close $channel}]
    dict set status $job $failed
    if {$failed} {
      set stop 1
    }
    incr running -1
    set wake 1
  }

  # a failed run stops further launches
  set stop 0
  while {([llength $pending] && !$stop) || $running} {
    while {[llength $pending] && !$stop && $running < $parallel} {
      launch [lindex $pending 0]
      set pending [lrange $pending 1 end]
    }
    vwait wake
  }
  set seconds [expr {[clock seconds] - $start}]

  # rows from each run's log
  set rows {}
  set faults {}
  dict for {job failed} $status {
    lassign $job mode corner derate
    set log [file join $work $mode-$corner-$derate.log]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set found {}
    foreach line [split $text \n] {
      if {[regexp {^clock_report: FAIL} $line]} {
        puts $line
      }
      if {[regexp {^clock row (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> clock seen_mode seen_corner seen_derate figures]} {
        if {$seen_mode ne $mode || $seen_corner ne $corner || $seen_derate ne $derate} {
          lappend faults "$log holds a row of $seen_mode $seen_corner $seen_derate"
        }
        dict set rows $job $clock $figures
        lappend found $clock
      }
    }
    if {$failed || ![regexp -line {^clock_report: done} $text]} {
      lappend faults "the $mode $corner run with derate $derate did not finish, see $log"
      continue
    }
    foreach clock $clocks {
      if {$clock ni $found} {
        lappend faults "no row for $clock in the $mode $corner run with derate $derate, see $log"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 end-1] {
      puts "clock_report: FAIL $fault"
    }
    fail [lindex $faults end]
  }
  foreach job $jobs {
    if {![dict exists $rows $job]} {
      fail "no run for [join $job { }]"
    }
  }

  # table
  set lines [list \
    "clock insertion delay and skew of the routed layout" \
    "netlist: [shown $netlist]" \
    "parasitics: [shown $folder] (SS.spef, TT.spef, FF.spef)" \
    "run: [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -timezone :UTC] UTC, $seconds s, [llength $jobs] timing sessions of one corner each" \
    "" \
    "Clocks are propagated, and times are in ps. Insertion is the late arrival of" \
    "the rising edge at the clock port at each clock pin of a register, latch or" \
    "memory, and skew is the spread of those arrivals. Rows with derate none have" \
    "every timing derate removed, and the grade rows keep the long-life derates." \
    "The setup and hold skews are those of largest magnitude that report_clock_skew" \
    "finds over the checks of timed paths. They add the clock uncertainty and take" \
    "off the common path pessimism." \
    ""]
  set format "%-9s %-6s %-7s %-7s %6s %7s %7s %7s %7s %11s %11s"
  lappend lines [format $format clock mode corner derate sinks min max mean skew "setup skew" "hold skew"]
  lappend lines [format $format --------- ------ ------- ------- ------ ------- ------- ------- ------- ----------- -----------]
  foreach clock $clocks {
    foreach job $jobs {
      lassign $job mode corner derate
      lassign [dict get $rows $job $clock] sinks low high mean skew setup hold
      lappend lines [format $format $clock $mode $corner $derate $sinks $low $high $mean $skew $setup $hold]
    }
  }
  set report [file join $work clock_report.txt]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "clock_report: PASS, table in [shown $report]"
  exit 0
}

# one mode at one corner
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$command: $message"
  }
  return $text
}

set mode $env(CLOCK_REPORT_MODE)
set corner $env(CLOCK_REPORT_CORNER)
set derate $env(CLOCK_REPORT_DERATE)
set spef $env(CLOCK_REPORT_SPEF)
if {[info exists env(CONSTRAINT_DIR)]} {
  set sdc [file join $root $env(CONSTRAINT_DIR) coe_$mode.sdc]
} else {
  set sdc [file join $root constraints coe_$mode.sdc]
}
foreach path [list $spef $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# views
set macros $env(CLOCK_REPORT_MACROS)
set liberty [file join $platform lib NLDM]
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain [file join $liberty asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    if {[llength $files] != 1} {
      fail "[llength $files] libraries of $group $flavor at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
# the memories have one timing view for all corners
foreach macro $macros {
  set file [file join $liberty $macro.lib]
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  read_liberty $file
}
read_verilog $netlist
link_design coe

# a parasitics file of another layout names nets that this netlist lacks, and the reader only warns
# of each, so any warning stops the run
set text [captured {read_spef $spef}]
if {[regexp -nocase -line {^.*warning.*$} $text first]} {
  fail "parasitics do not match the netlist: $first"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$derate eq "none"} {
  unset_timing_derate
}

# clock network from each clock port, every driver with parasitics
set drivers {}
set front {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in mode $mode"
  }
  set net [get_nets -quiet $clock]
  if {$net eq ""} {
    fail "no net for clock $clock in mode $mode"
  }
  lappend drivers $clock
  lappend front $net
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[info exists visited($net)]} {
    continue
  }
  set visited($net) 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
      set name [get_full_name $output]
      if {[sta::is_clock $output] && ![info exists carries($name)]} {
        set carries($name) 1
        lappend drivers $name
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend front $next
        }
      }
    }
  }
}
set text [captured {report_parasitic_annotation -report_unannotated}]
set missing 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name in $drivers} {
    incr missing
    if {$missing <= 5} {
      puts "clock_report: FAIL no parasitics on the clock net driven by $name"
    }
  }
}
if {$missing} {
  fail "$missing clock nets have no parasitics"
}

# sinks: the memories' clock pins, and every register and latch clock pin
# memory pins come from the Liberty clock flag, since the timer does not count a write clock with
# only checks as a register clock
set sinks {}
foreach macro $macros {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        set sink([get_full_name $pin]) 1
        lappend sinks $pin
      }
    }
  }
}
set memories [llength $sinks]
foreach pin [all_registers -clock_pins] {
  if {![info exists sink([get_full_name $pin])]} {
    set sink([get_full_name $pin]) 1
    lappend sinks $pin
  }
}
puts "clock sinks: [expr {[llength $sinks] - $memories}] register and latch pins, $memories memory pins"
if {[llength $sinks] == $memories} {
  fail "no register or latch clock pins in mode $mode"
}

# late arrival of the rising port edge at a pin, in ps, for each clock that reaches it
proc arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set start [$path start_path]
        if {$start eq "NULL" || [$start edge] ne "^"} {
          continue
        }
        set source [get_full_name [$start pin]]
        if {$source ni $::clocks} {
          continue
        }
        set delay [expr {([$path arrival] - [$start arrival]) * 1e12}]
        if {![dict exists $found $source] || $delay > [dict get $found $source]} {
          dict set found $source $delay
        }
      }
      $iterator finish
    }
  }
  return $found
}

sta::find_timing_cmd 1
set unclocked 0
foreach pin $sinks {
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock_report: FAIL no clock reaches [get_full_name $pin] in mode $mode"
    }
    continue
  }
  dict for {clock delay} $found {
    lappend delays($clock) [list $delay [get_full_name $pin]]
  }
}
if {$unclocked} {
  fail "$unclocked of [llength $sinks] clock pins see no clock in mode $mode"
}

# worst skew of timed paths, from the section of each clock
foreach check {setup hold} {
  set text [captured {report_clock_skew -$check}]
  puts $text
  foreach section [lrange [split [regsub -all -line {^Clock } $text \x01] \x01] 1 end] {
    if {[regexp {^(\S+)} $section -> clock] && [regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*\$" $section -> value]} {
      dict set path_skew $check $clock $value
    }
  }
  foreach clock $clocks {
    if {![dict exists $path_skew $check $clock]} {
      fail "no $check skew for $clock in mode $mode at $corner"
    }
  }
}

# one row per clock
foreach clock $clocks {
  if {![info exists delays($clock)]} {
    fail "$clock reaches no register or memory in mode $mode"
  }
  set sorted [lsort -real -index 0 $delays($clock)]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  set skews {}
  foreach check {setup hold} {
    lappend skews [dict get $path_skew $check $clock]
  }
  puts "clock earliest $clock: [format %.1f $low] ps at $low_pin"
  puts "clock latest $clock: [format %.1f $high] ps at $high_pin"
  puts "clock row $clock $mode $corner $derate [llength $sorted] [format {%.1f %.1f %.1f %.1f} $low $high $mean [expr {$high - $low}]] [join $skews]"
}
puts "clock_report: done"
