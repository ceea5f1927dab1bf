# rows stop 2 um from every macro, which is the keep-out for cells; a piece under 7.5 um would meet
# too few M9 straps of each net, so it is dropped
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 7.5

# a row piece beside a macro can be too short for the tap step: give each such piece a tap in its middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach [expr {30 * $dbu}]

set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set inside {}
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend inside $x
      }
    }
  }
  if {[llength $inside]} {
    set positions [concat [$box xMin] [lsort -integer $inside] [$box xMax]]
    set last [expr {[llength $positions] - 2}]
    for {set index 0} {$index <= $last} {incr index} {
      set gap [expr {[lindex $positions [expr {$index + 1}]] - [lindex $positions $index]}]
      set limit [expr {$index == 0 || $index == $last ? $reach : 2 * $reach}]
      if {$gap > $limit} {
        error "taps: row [$row getName] has [expr {$gap / $dbu}] um without a tap"
      }
    }
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_width) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus FIRM
  incr added
}
puts "taps: $added added in row pieces that had none"
