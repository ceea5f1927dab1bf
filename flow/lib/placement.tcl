set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_def $::env(RESULTS_DIR)/3_place.def

# cells, Vt share and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $::env(REPORTS_DIR)/placed.txt w]
puts $report [format "cells %d (taps aside), SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# setup at the slow corner
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report "worst paths at the slow corner (slack ps, start, end):"
set paths {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
  lappend paths [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts $report [format "  %8.1f  %s  %s" {*}$path]
}
close $report
