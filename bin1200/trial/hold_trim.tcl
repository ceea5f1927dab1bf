# a trial on the routed bin: the branch toward a setup-critical end leaves from ahead of the run of hold
# buffers next to it, where the hold-on-setup report found that every hold path through the branch keeps
# the run's delay and the margin at FF; a hold buffer left driving nothing comes out
set ::eco_cells {}
set ::eco_nets {}

set channel [open $::env(HOLD_MOVES)]
set moves [split [string trim [read $channel]] \n]
close $channel

set moved 0
set removed 0
set done {}
foreach line $moves {
  lassign [split $line \t] end branch first run run_delay branch_hold
  if {[dict exists $done $branch]} {
    continue
  }
  set gone 0
  foreach name $run {
    if {[$block findInst $name] eq "NULL"} {
      set gone 1
    }
  }
  if {$gone} {
    continue
  }
  dict set done $branch 1

  set slash [string last / $branch]
  set load [[$block findInst [string range $branch 0 [expr {$slash - 1}]]] findITerm [string range $branch [expr {$slash + 1}] end]]
  set old [$load getNet]
  set target [[[$block findInst $first] findITerm A] getNet]
  $load disconnect
  $load connect $target
  lappend ::eco_nets [$target getName]
  incr moved

  # buffers of the run that drive nothing now, from the end's side
  set old_name [$old getName]
  set net_name $old_name
  foreach name $run {
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    if {[$out getName] ne $net_name || [llength [$out getITerms]] > 1} {
      break
    }
    set net_name [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  if {[$block findNet $old_name] ne "NULL"} {
    lappend ::eco_nets $old_name
  }
}
set ::eco_nets [lsort -unique $::eco_nets]
puts "hold trim: $moved branches moved ahead of their hold buffers, $removed hold buffers out"
