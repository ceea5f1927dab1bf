set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# names spread evenly along an edge, alternating the layers
proc place_along {names side edge layers from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$side eq "north"} {
      set location [list $position $edge]
    } else {
      set location [list $edge $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# data bits by lane, lanes 0 to 7 in the south half
proc lane_bits {buses lanes} {
  set names {}
  foreach lane $lanes {
    for {set bit 0} {$bit < 32} {incr bit} {
      foreach bus $buses {
        lappend names "$bus\[[expr {32 * $lane + $bit}]\]"
      }
    }
  }
  return $names
}

set south_lanes {0 1 2 3 4 5 6 7}
set north_lanes {8 9 10 11 12 13 14 15}
set edge_end [expr {$die_height - 1.0}]

# west: receive and local intakes
set west [lane_bits {rx_tdata lc_tdata} $south_lanes]
lappend west rx_tvalid rx_tready rx_tlast {*}[bits rx_tuser 0 63]
lappend west lc_tvalid lc_tready lc_tlast {*}[bits lc_tuser 0 63]
lappend west {*}[lane_bits {rx_tdata lc_tdata} $north_lanes]
place_along $west west 0 {M4 M6} 1.0 $edge_end

# east: send descriptors, payload and completions
set east [lane_bits tx_tdata $south_lanes]
lappend east wr_valid wr_ready {*}[bits wr_desc 0 127]
lappend east tx_tvalid tx_tready tx_tlast {*}[bits tx_tuser 0 63]
lappend east cpl_valid cpl_ready {*}[bits cpl_data 0 127]
lappend east {*}[lane_bits tx_tdata $north_lanes]
place_along $east east $die_width {M4 M6} 1.0 $edge_end

# north-west corner: register window
set window {hclk hresetn hsel}
lappend window {*}[bits haddr 0 31] {*}[bits htrans 0 1] hwrite {*}[bits hsize 0 2] {*}[bits hburst 0 2]
lappend window {*}[bits hprot 0 3] hmastlock hready {*}[bits hwdata 0 31] {*}[bits hrdata 0 31]
lappend window hreadyout hresp {*}[bits hbase 0 15]
set window_end [expr {$core_left + 40.0}]
place_along $window north $die_height {M5 M7} [expr {$core_left + 1.0}] $window_end

# north middle: core clock, its reset and the test controls
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M7 -location [list $middle $die_height] -force_to_die_boundary
place_along {core_rst_n test_mode} north $die_height {M5} [expr {$middle - 2.0}] [expr {$middle - 1.0}]
place_along {scan_en} north $die_height {M5} [expr {$middle + 1.0}] [expr {$middle + 1.0}]

# scan pairs in index order on both sides of the middle, and the last beside the register window,
# since that chain holds the window's flops
set scan {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set window_scan [lrange $scan end-1 end]
set scan [lrange $scan 0 end-2]
place_along $window_scan north $die_height {M5 M7} [expr {$window_end + 1.0}] [expr {$window_end + 1.5}]
set west_pairs [expr {[llength $scan] / 4}]
set west_scan [lrange $scan 0 [expr {2 * $west_pairs - 1}]]
set east_scan [lrange $scan [expr {2 * $west_pairs}] end]
place_along $west_scan north $die_height {M5 M7} [expr {$window_end + 4.0}] [expr {$middle - 6.0}]
place_along $east_scan north $die_height {M5 M7} [expr {$middle + 6.0}] [expr {$die_width - 4.0}]

# every signal port must have been placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {!([$term getFirstPinPlacementStatus] in {PLACED FIRM LOCKED COVER})} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
