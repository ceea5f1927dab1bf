set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$right - $left}]

# macros by master, in name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# partial sums: word w of the psum buffer belongs to lane w, which its hierarchy names
set psum [dict create]
foreach inst [macros_of $block fakeregfile_128x64] {
  if {![regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> word] || [dict exists $psum $word]} {
    error "macros: no single word index in [$inst getName]"
  }
  dict set psum $word $inst
}
if {[lsort -integer [dict keys $psum]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "macros: partial-sum words found are [lsort -integer [dict keys $psum]], not 0 to 15"
}
set step_state [macros_of $block fakeregfile_64x64]
set topology [macros_of $block fakeram7_64x256]
set templates [macros_of $block fakeram_256x128]
if {[llength $step_state] != 2 || [llength $topology] != 1 || [llength $templates] != 1} {
  error "macros: expected 2 step-state, 1 topology and 1 template macro"
}

# place_macro puts pins on tracks, which can move a macro past the core edge: step it back inside
proc place_inside {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  for {set try 0} {$try < 20} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {double([$box xMax] - [$core xMax]) / $dbu}]
    set over_y [expr {double([$box yMax] - [$core yMax]) / $dbu}]
    if {$over_x <= 0 && $over_y <= 0} {
      return
    }
    set x [expr {$x - max($over_x, 0.0) - 0.01}]
    set y [expr {$y - max($over_y, 0.0) - 0.01}]
  }
  error "macros: [$inst getName] does not fit inside the core"
}

lassign [size_of [dict get $psum 0]] psum_width psum_height

# two macros of a pair face their pins, on their left edges in R0, across a shared channel
set channel 12.0
set pair_width [expr {2 * $psum_width + $channel}]

# bands: west 45, middle 115 and east 60 of the planned 220 um, but the middle never narrower than four pairs
set middle [expr {max($core_width * 115.0 / 220.0, 4 * $pair_width + 6.0)}]
set west_band [expr {($core_width - $middle) * 45.0 / 105.0}]
set east_band [expr {$core_width - $middle - $west_band}]
set pair_pitch [expr {$middle / 4.0}]
puts [format "macros: west band %.1f um, middle %.1f um, east band %.1f um" $west_band $middle $east_band]

# lanes 0 to 7 flush with the south edge, 8 to 15 flush with the north edge, west to east
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$left + $west_band + $pair * $pair_pitch + ($pair_pitch - $pair_width) / 2.0}]
  set south_west [dict get $psum [expr {2 * $pair}]]
  set south_east [dict get $psum [expr {2 * $pair + 1}]]
  set north_west [dict get $psum [expr {2 * $pair + 8}]]
  set north_east [dict get $psum [expr {2 * $pair + 9}]]
  set x_east [expr {$x + $psum_width + $channel}]
  set y_north [expr {$top - $psum_height}]
  place_inside $south_west $x $bottom MY
  place_inside $south_east $x_east $bottom R0
  place_inside $north_west $x $y_north R180
  place_inside $north_east $x_east $y_north MX
}

# topology in the south-west corner, pins facing east to the tracker
place_inside [lindex $topology 0] $left $bottom MY

# step state at mid height in the west band, pins facing east to the first partial-sum column
# the channel between keeps rows that join the west band to the middle, so that its rails and
# straps are no island
lassign [size_of [lindex $step_state 0]] state_width state_height
lassign [size_of [lindex $topology 0]] topology_width topology_height
set first_column [expr {$left + $west_band + ($pair_pitch - $pair_width) / 2.0}]
set x [expr {$first_column - $channel - $state_width}]
set low [expr {max(($bottom + $top) / 2.0 - $state_height - 1.0, $bottom + $topology_height + 4.0)}]
place_inside [lindex $step_state 1] $x $low MY
place_inside [lindex $step_state 0] $x [expr {$low + $state_height + 2.0}] MY

# templates flush with the south edge at the west side of the east band, pins facing east to the builder
set x [expr {$right - $east_band + 2.0}]
place_inside [lindex $templates 0] $x $bottom MY

# regfiles onto M5 tracks
set tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
# each regfile moves by under one M5 pitch so that a track runs 3 nm outside its pin edge, where the
# router puts the via. Its M4 pins end 0.024 um short of their supply stripes, and a via elsewhere on
# a pin breaks M4 spacing.
set outside 3
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set target [expr {[$box xMax] + $outside}]
  } else {
    set target [expr {[$box xMin] - $outside}]
  }
  set shift [expr {($track_origin - $target) % $track_pitch}]
  if {$shift > $track_pitch / 2} {
    set shift [expr {$shift - $track_pitch}]
  }
  if {[$box xMax] + $shift > [$core xMax] || [$box xMin] + $shift < [$core xMin]} {
    set shift [expr {$shift > 0 ? $shift - $track_pitch : $shift + $track_pitch}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
