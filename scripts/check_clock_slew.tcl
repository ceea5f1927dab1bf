package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $env(FLOW_HOME) platforms asap7]
if {[info exists env(NETLIST)]} {
  set netlist [file normalize $env(NETLIST)]
} else {
  set netlist [file join $root build coe final.v]
}
if {[info exists env(WORK)]} {
  set work [file normalize $env(WORK)]
} else {
  set work [file join $root build clock_slew]
}
set modes {func shift}
set corners {SS FF TT}
set limit_corner SS
set limit_ps 60.0

proc fail {detail} {
  puts "check_clock_slew: FAIL $detail"
  exit 1
}

if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

if {![info exists env(CLOCK_SLEW_MODE)]} {
  # sign-off parasitics, valid only when newer than the netlist unless PARASITICS names them
  if {[info exists env(PARASITICS)]} {
    set folder [file normalize $env(PARASITICS)]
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
  file mkdir $work

  # one run per mode, since each reads its own constraints
  set worst {}
  foreach mode $modes {
    set env(CLOCK_SLEW_MODE) $mode
    set env(CLOCK_SLEW_PARASITICS) $parasitics
    set log [file join $work $mode.log]
    set status [catch {exec sta -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set found 0
    foreach line [split $text \n] {
      if {[regexp {^clock slew ([a-z]+) ([A-Z]+): ([0-9.]+) ps at (\S+) of (\d+) pins} $line -> \
          seen corner slew pin count]} {
        dict set worst $mode $corner [list $slew $pin $count]
        incr found
      }
    }
    if {$status || $found != [llength $corners]} {
      fail "the $mode run did not finish, see $log"
    }
  }
  unset env(CLOCK_SLEW_MODE)

  set figures {}
  set sizes {}
  foreach mode $modes {
    lappend sizes "[lindex [dict get $worst $mode $limit_corner] 2] in $mode"
    foreach corner $corners {
      lassign [dict get $worst $mode $corner] slew pin count
      lappend figures "$mode $corner $slew ps"
      if {$corner eq $limit_corner && $slew > $limit_ps} {
        lappend faults "$mode $corner $slew ps at $pin"
      }
    }
  }
  puts "clock slew: worst [join $figures {, }] (limit $limit_ps ps at $limit_corner; tree pins [join $sizes {, }]; parasitics from $folder)"
  if {[info exists faults]} {
    puts "check_clock_slew: FAIL [join $faults {, }]"
    exit 1
  }
  puts "check_clock_slew: PASS"
  exit 0
}

# one mode, every corner
set mode $env(CLOCK_SLEW_MODE)
set parasitics $env(CLOCK_SLEW_PARASITICS)
define_corners {*}$corners
set channel [open [file join $root design.json]]
set macros [dict get [json::json2dict [read $channel]] macros]
close $channel
set liberty [file join $platform lib NLDM]
foreach corner $corners {
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob [file join $liberty asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    }
  }
  # the memories have one timing view for all corners
  foreach macro $macros {
    read_liberty -corner $corner [file join $liberty $macro.lib]
  }
}
read_verilog $netlist
link_design coe
foreach corner $corners {
  read_spef -corner $corner [dict get $parasitics $corner]
}
set ::clock_tree_built 1
read_sdc [file join $root constraints coe_$mode.sdc]
set_propagated_clock [all_clocks]

# clock tree pins, from each clock port through buffers, inverters, muxes and gates to the
# register and memory clock pins
set tree {}
set front {}
foreach clock [all_clocks] {
  set net [get_nets -quiet [get_name $clock]]
  if {$net eq ""} {
    fail "no net for clock [get_name $clock] in mode $mode"
  }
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
    set name [get_full_name $load]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    lappend tree $load
    foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
      if {[sta::is_clock $output] && ![info exists seen([get_full_name $output])]} {
        set seen([get_full_name $output]) 1
        lappend tree $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend front $next
        }
      }
    }
  }
}
if {[llength $tree] == 0} {
  fail "no clock tree pins in mode $mode"
}

# worst slew per corner
foreach corner $corners {
  set worst -1.0
  set worst_pin ""
  foreach pin $tree {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    foreach {match value} [regexp -all -inline {[ :]([0-9]+\.[0-9]+)} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst < 0} {
    fail "no slew read in mode $mode at $corner"
  }
  puts [format "clock slew %s %s: %.1f ps at %s of %d pins" $mode $corner $worst $worst_pin [llength $tree]]
}
