# a trial on the routed bin: the hold buffers that drive a setup-critical end alone come out where the
# end's own hold at FF keeps the margin without them, as listed by the hold-on-setup report
set ::eco_cells {}
set ::eco_nets {}

# ends whose hold slack at FF exceeds their buffers' delay by the margin
set spare {}
set channel [open $::env(HOLD_FF_LOG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\S+\s+\S+ -> (\S+), \d+ hold buffers of (\S+) ps at FF, hold slack (\S+) ps through them at FF: not needed} \
      $line -> end delay hold] && $hold >= $delay + $::env(HOLD_MARGIN_PS)} {
    dict set spare $end 1
  }
}
close $channel

set channel [open $::env(HOLD_ENDS)]
set ends [split [string trim [read $channel]] \n]
close $channel
set removed 0
set trimmed {}
foreach line $ends {
  lassign [split $line \t] slack start end buffers
  if {![dict exists $spare $end] || [dict exists $trimmed $end]} {
    continue
  }

  # the run of hold buffers of this path, each with one load, that ends at the end's pin
  set net [get_nets -of_objects [get_pins $end]]
  set run {}
  while 1 {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $buffers $inst] < 0 ||
        [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    lappend run $inst
    set net [get_nets -of_objects [get_pins $inst/A]]
  }
  if {[llength $run] == 0} {
    continue
  }
  dict set trimmed $end 1

  set target [$block findNet [get_full_name $net]]
  set slash [string last / $end]
  set load [[$block findInst [string range $end 0 [expr {$slash - 1}]]] findITerm [string range $end [expr {$slash + 1}] end]]
  $load disconnect
  $load connect $target
  lappend ::eco_nets [$target getName]
  foreach name $run {
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
}
set ::eco_nets [lsort -unique $::eco_nets]
puts "hold trim: $removed hold buffers out for [dict size $trimmed] ends"
