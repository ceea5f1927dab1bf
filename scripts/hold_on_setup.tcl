# hold buffers on the setup paths nearest to failing, func at SS with the grade, split by where each
# path starts. A second session at FF reads the ends that start at a register and tells, for each,
# whether the hold paths to that end through the buffers need them: where their hold slack exceeds
# the buffers' delay, the buffers serve another end or are spare, and only cost setup.
set root [file dirname [file dirname [file normalize [info script]]]]
set liberty [file join $env(FLOW_HOME) platforms asap7 lib NLDM]

proc fail {detail} {
  puts "hold_on_setup: FAIL $detail"
  exit 1
}

foreach name {NETLIST PARASITICS CONSTRAINT_DIR MARGIN_PS MARGIN_PS_HOLD CORNER LIST} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set netlist [file join [pwd] $env(NETLIST)]
set corner $env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF"
}
set spef [file join [pwd] $env(PARASITICS) $corner.spef]
set list [file join [pwd] $env(LIST)]
set sdc [file join $root $env(CONSTRAINT_DIR) coe_func.sdc]
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# views of the corner
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain [file join $liberty asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    if {[llength $files] != 1} {
      fail "[llength $files] libraries of $group $flavor at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty [file join $liberty $macro.lib]
}
read_verilog $netlist
link_design coe

# a parasitics file of another layout names nets that this netlist lacks, and the reader only warns
sta::redirect_string_begin
read_spef $spef
set text [sta::redirect_string_end]
if {[regexp -nocase -line {^.*warning.*$} $text first]} {
  fail "parasitics do not match the netlist: $first"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc buffer_delay {name} {
  set delay 0.0
  foreach edge [get_timing_edges -of_objects [get_cells $name]] {
    set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  }
  return $delay
}

# hold at FF of the ends listed at SS
if {$corner eq "FF"} {
  if {![file readable $list]} {
    fail "cannot read $list, which the SS session writes"
  }
  set channel [open $list]
  set ends [split [string trim [read $channel]] \n]
  close $channel
  set served 0
  set needed 0
  set movable 0
  set moves [open [file join [file dirname $list] moves.tsv] w]
  foreach line $ends {
    lassign [split $line \t] slack start end buffers
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [lindex $buffers 0]/Y] \
      -to [get_pins $end]] 0]
    if {$path_end eq ""} {
      fail "no hold path to $end through [lindex $buffers 0]"
    }
    set hold [expr {[$path_end slack] * 1e12}]
    set delay 0.0
    foreach buffer $buffers {
      set delay [expr {$delay + [buffer_delay $buffer]}]
    }
    if {$hold > $delay} {
      incr served
      set verdict "not needed by this end"
    } else {
      incr needed
      set verdict "needed by this end"
    }
    puts [format "%8.1f  %s -> %s, %d hold buffers of %.1f ps at FF, hold slack %.1f ps through them at FF: %s" \
      $slack $start $end [llength $buffers] $delay $hold $verdict]

    # the branch toward the end could leave from ahead of the run of hold buffers next to it, where every
    # hold path through its first pin keeps the run's delay and the margin
    set last [lindex $buffers 0]
    set run [list $last]
    while 1 {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $run end]/A]] \
        -filter "direction == output"] 0]
      if {$driver eq "" || [lsearch -exact $buffers [get_full_name [get_cells -of_objects $driver]]] < 0} {
        break
      }
      lappend run [get_full_name [get_cells -of_objects $driver]]
    }
    set run_delay 0.0
    foreach buffer $run {
      set run_delay [expr {$run_delay + [buffer_delay $buffer]}]
    }
    set setup_path [lindex [find_timing_paths -path_delay max -through [get_pins $last/Y] -to [get_pins $end]] 0]
    set pins [lmap pin [[$setup_path path] pins] {sta::get_full_name $pin}]
    set branch [lindex $pins [expr {[lsearch -exact $pins $last/Y] - 1}]]
    set through [lindex [find_timing_paths -path_delay min -through [get_pins $branch]] 0]
    set branch_hold [expr {[$through slack] * 1e12}]
    if {$branch_hold >= $run_delay + $env(MARGIN_PS_HOLD)} {
      incr movable
      puts $moves [join [list $end $branch [lindex $run end] $run [format %.1f $run_delay] [format %.1f $branch_hold]] \t]
    }
  }
  close $moves
  puts "hold_on_setup: at FF, [llength $ends] ends from registers, $needed need their hold buffers, $served do not"
  puts "hold_on_setup: at FF, $movable ends could take their branch from ahead of the hold buffers next to it"
  exit 0
}

# paths within the margin at SS, one per endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $env(MARGIN_PS)]
if {[llength $paths] == 0} {
  fail "no setup path within $env(MARGIN_PS) ps"
}
set counts {port 0 register 0}
set buffered {port 0 register 0}
set rows {}
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set from [expr {[$start is_top_level_port] ? "port" : "register"}]
  dict incr counts $from
  set buffers {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [$pin is_driver] &&
        [string match hold* [sta::get_full_name [$pin instance]]]} {
      lappend buffers [sta::get_full_name [$pin instance]]
    }
  }
  if {[llength $buffers]} {
    dict incr buffered $from
    if {$from eq "register"} {
      lappend rows [list [expr {[$path_end slack] * 1e12}] [sta::get_full_name $start] \
        [sta::get_full_name [$path_end pin]] $buffers]
    }
  }
}

set channel [open $list w]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end buffers
  puts $channel [join [list [format %.1f $slack] $start $end $buffers] \t]
}
close $channel
puts "hold_on_setup: [llength $paths] setup ends within $env(MARGIN_PS) ps at SS in func"
foreach from {port register} {
  puts "hold_on_setup: [dict get $counts $from] start at a $from, [dict get $buffered $from] of them through hold buffers"
}
exit 0
