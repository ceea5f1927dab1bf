package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $env(FLOW_HOME) platforms asap7]
if {[info exists env(LAYOUT)]} {
  set layout $env(LAYOUT)
} else {
  set layout [file join $root build coe final.def]
}
set limit_percent 35.0

proc fail {detail} {
  puts "check_slvt_share: FAIL $detail"
  exit 1
}

# views
if {![file readable $layout]} {
  fail "cannot read $layout"
}
if {[catch {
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
} message]} {
  fail "cannot read the layout: [lindex [split $message \n] 0]"
}

# logic cells by threshold flavor, taps, fill, decap and macros aside
set cells 0
set slvt 0
set skipped 0
set spares 0
set spare_pattern [expr {[info exists env(SPARE_PREFIX)] ? "$env(SPARE_PREFIX)_*" : ""}]
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {$spare_pattern ne "" && [string match $spare_pattern [$instance getName]]} {
    incr spares
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $layout"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d logic cells are SLVT, %.2f%% (limit %.0f%%; %d tap, fill and decap cells and %d spare cells not counted)" \
  $slvt $cells $share $limit_percent $skipped $spares]
if {$share > $limit_percent} {
  puts [format "check_slvt_share: FAIL %.2f%% over %.0f%%" $share $limit_percent]
  exit 1
}
puts [format "check_slvt_share: PASS %.2f%%" $share]
