proc fail {detail} {
  puts "check_spares: FAIL $detail"
  exit 1
}

# misses of the measures, each a FAIL line at the end
set misses {}
proc miss {detail} {
  lappend ::misses $detail
}

# the first few of a list, and how many more
proc sample {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

# settings
set odb_path [setting ODB]
set prefix [setting SPARE_PREFIX]
set cells_setting [setting SPARE_CELLS]
set clusters_setting [setting SPARE_CLUSTERS]
set reach_max [setting SPARE_REACH_MAX_UM]
set reach_p95 [setting SPARE_REACH_P95_UM]
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $prefix]} {
  fail "SPARE_PREFIX = '$prefix' is not a plain name"
}
if {![regexp {^[0-9]+$} $clusters_setting] || [scan $clusters_setting %d] == 0} {
  fail "SPARE_CLUSTERS = '$clusters_setting' is no count of clusters"
}
set cluster_count [scan $clusters_setting %d]
foreach name {SPARE_REACH_MAX_UM SPARE_REACH_P95_UM} value [list $reach_max $reach_p95] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name = '$value' is no distance in um"
  }
}
if {[catch {llength $cells_setting} length] || $length == 0 || $length % 2} {
  fail "SPARE_CELLS = '$cells_setting' is not pairs of a cell name and a count"
}

# kinds of a cluster, the tie-low first: base name, count, master, instance labels
set kinds [list [list TIELOx1 1 TIELOx1_ASAP7_75t_L tielo]]
set label_kind [dict create tielo TIELOx1_ASAP7_75t_L]
foreach {name count} $cells_setting {
  if {![regexp {^[A-Za-z][A-Za-z0-9]*$} $name] || ![regexp {^[0-9]+$} $count] || [scan $count %d] == 0} {
    fail "SPARE_CELLS pair '$name $count' is not a cell name and a count"
  }
  set count [scan $count %d]
  set master ${name}_ASAP7_75t_L
  set labels {}
  for {set k 0} {$k < $count} {incr k} {
    set label [string tolower $name]_$k
    if {[dict exists $label_kind $label]} {
      fail "SPARE_CELLS names $name twice"
    }
    dict set label_kind $label $master
    lappend labels $label
  }
  lappend kinds [list $name $count $master $labels]
}
set per_cluster [tcl::mathop::+ {*}[lmap kind $kinds {lindex $kind 1}]]

if {![file readable $odb_path]} {
  fail "cannot read $odb_path"
}
if {[catch {read_db $odb_path} message]} {
  fail "cannot read $odb_path: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_path holds no design"
}
set dbu [$block getDbUnitsPerMicron]
foreach kind $kinds {
  if {[[ord::get_db] findMaster [lindex $kind 2]] eq "NULL"} {
    fail "no cell [lindex $kind 2] in the libraries of $odb_path"
  }
}

proc pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction || ($direction eq "INPUT" && [$mterm getIoType] eq "INOUT")} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_tie {master} {
  return [regexp {^TIE(LO|HI)x[0-9]+_} [$master getName]]
}

# spares by cluster, the other instances that hold state, and clock gates aside
set pattern "^${prefix}_(\[0-9\]+)_(\[a-z0-9_\]+)\$"
set spares {}
set clusters [dict create]
set found_masters [dict create]
set registers {}
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $pattern [$inst getName] -> id label]} {
    lappend spares $inst
    dict lappend clusters $id $inst
    dict incr found_masters [$master getName]
    continue
  }
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp {^ICG} [$master getName]]} {
    incr clock_gates
    continue
  }
  lappend registers $inst
}
if {[llength $spares] == 0} {
  fail "no spare (no instance named ${prefix}_NN_*) in $odb_path"
}

# counts by kind
set table {}
set expected_masters {}
set off_counts {}
foreach kind $kinds {
  lassign $kind name count master
  lappend expected_masters $master
  set want [expr {$cluster_count * $count}]
  set have [expr {[dict exists $found_masters $master] ? [dict get $found_masters $master] : 0}]
  lappend table [list $name $master $count $want $have]
  if {$have != $want} {
    lappend off_counts "$name $have of $want"
  }
}
dict for {master have} $found_masters {
  if {$master ni $expected_masters} {
    lappend table [list - $master 0 0 $have]
    lappend off_counts "$master $have of 0"
  }
}
if {[llength $off_counts]} {
  miss "[llength $off_counts] kinds of spare off the plan's count: [join $off_counts ", "]"
}

# clusters: every planned cell, of its kind, under its cluster's number and nothing else
set complete 0
set incomplete {}
set strays {}
for {set index 0} {$index < $cluster_count} {incr index} {
  set id [format %02d $index]
  set have [dict create]
  if {[dict exists $clusters $id]} {
    foreach inst [dict get $clusters $id] {
      dict set have [string range [$inst getName] [string length ${prefix}_${id}_] end] [[$inst getMaster] getName]
    }
  }
  set gaps {}
  dict for {label master} $label_kind {
    if {![dict exists $have $label]} {
      lappend gaps "$label missing"
    } elseif {[dict get $have $label] ne $master} {
      lappend gaps "$label is [dict get $have $label]"
    }
  }
  if {[llength $gaps] == 0} {
    incr complete
  } elseif {[llength $gaps] == [dict size $label_kind]} {
    lappend incomplete "${prefix}_${id} absent"
  } else {
    lappend incomplete "${prefix}_${id}: [sample $gaps]"
  }
}
dict for {id insts} $clusters {
  foreach inst $insts {
    set label [string range [$inst getName] [string length ${prefix}_${id}_] end]
    if {![regexp {^[0-9]{2,}$} $id] || [scan $id %d] >= $cluster_count || ![dict exists $label_kind $label]} {
      lappend strays [$inst getName]
    }
  }
}
if {$complete != $cluster_count} {
  miss "$complete of $cluster_count clusters complete: [sample $incomplete]"
}
if {[llength $strays]} {
  miss "[llength $strays] spares outside the plan's clusters and kinds: [sample $strays]"
}

# pins: inputs on a tie cell's output, outputs open, each tie-low holding only its own cluster's inputs
set inputs 0
set input_faults {}
set outputs 0
set output_faults {}
set tie_faults {}
set tie_nets {}
foreach inst $spares {
  regexp $pattern [$inst getName] -> id label
  if {$label eq "tielo"} {
    set out [signal_pins $inst OUTPUT]
    set net [expr {[llength $out] == 1 ? [[lindex $out 0] getNet] : "NULL"}]
    if {$net eq "NULL"} {
      lappend tie_faults "[$inst getName] drives no net"
      continue
    }
    lappend tie_nets $net
    foreach bterm [$net getBTerms] {
      lappend tie_faults "[$inst getName] reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq [lindex $out 0] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set other [[$iterm getInst] getName]
      if {![regexp $pattern $other -> other_id other_label] || $other_id ne $id || $other_label eq "tielo" ||
          [[$iterm getMTerm] getIoType] ne "INPUT"} {
        lappend tie_faults "[$inst getName] drives [pin $iterm], not an input of cluster $id"
      }
    }
    continue
  }
  foreach iterm [signal_pins $inst INPUT] {
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend input_faults "input [pin $iterm] is floating (no net)"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] in {OUTPUT INOUT} && $other ne $iterm} {
        lappend drivers $other
      }
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $drivers] == 0 && [llength $ports] == 0} {
      lappend input_faults "input [pin $iterm] is floating (net [$net getName] has no driver)"
    } elseif {[llength $drivers] != 1 || [llength $ports] || ![is_tie [[[lindex $drivers 0] getInst] getMaster]]} {
      set by [concat [lmap driver $drivers {format "%s (%s)" [pin $driver] [[[$driver getInst] getMaster] getName]}] \
        [lmap port $ports {format "port %s" $port}]]
      lappend input_faults "input [pin $iterm] is driven by [join $by " and "], not a tie cell"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap bterm [$net getBTerms] {format "port %s" [$bterm getName]}]
    foreach other [$net getITerms] {
      if {$other ne $iterm && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        lappend loads [pin $other]
      }
    }
    if {[llength $loads]} {
      lappend output_faults "output [pin $iterm] reaches [sample $loads]"
    }
  }
}
foreach {what faults} [list "spare inputs not held by a tie cell" $input_faults "spare outputs loaded" $output_faults \
    "tie-low faults" $tie_faults] {
  if {[llength $faults]} {
    miss "[llength $faults] $what: [sample $faults]"
  }
}

# wires: on a routed database every tie net that holds inputs has them
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set unwired {}
foreach net $tie_nets {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {$routed && [llength $unwired]} {
  miss "[llength $unwired] tie nets without wires on a routed database: [sample $unwired]"
}

# placement: fixed, on a row's site grid in the row's orientation or its mirror in x
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [[$row getSite] getHeight] [$row getOrient]]
}
set loose {}
set off_row {}
foreach inst $spares {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM FIXED LOCKED}} {
    lappend loose "[$inst getName] $status"
  }
  set box [$inst getBBox]
  set legal 0
  if {[dict exists $rows [$box yMin]]} {
    foreach row [dict get $rows [$box yMin]] {
      lassign $row x0 x1 width height orient
      set flipped [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $width == 0 && [$box dy] == $height &&
          [$inst getOrient] in [list $orient $flipped]} {
        set legal 1
      }
    }
  }
  if {!$legal} {
    lappend off_row [format "%s at (%.3f, %.3f) %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
if {[llength $loose]} {
  miss "[llength $loose] spares not FIRM or FIXED: [sample $loose]"
}
if {[llength $off_row]} {
  miss "[llength $off_row] spares off the rows' sites: [sample $off_row]"
}

# reach: from each register's centre to the nearest cluster's centre, the centre of its cells' bounding box
set centres {}
dict for {id insts} $clusters {
  set x0 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
if {[llength $registers] == 0} {
  fail "no registers (sequential cells other than spares, clock gates and macros) in $odb_path"
}
set distances {}
set unit_reach [dict create]
set largest -1.0
set unplaced 0
foreach inst $registers {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest Inf
  foreach centre $centres {
    set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$d < $nearest} {
      set nearest $d
    }
  }
  lappend distances $nearest
  set within 0
  foreach centre $centres {
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach_max} {
      incr within
    }
  }
  regsub -all {\\} [lindex [split [$inst getName] /] 0] {} unit
  regsub {\..*$} $unit {} unit
  dict lappend unit_reach $unit $within
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [$inst getName]
  }
}
set distances [lsort -real $distances]
set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
set median [lindex $distances [expr {int(ceil(0.5 * [llength $distances])) - 1}]]
set over_max 0
foreach d $distances {
  if {$d > $reach_max} {
    incr over_max
  }
}
if {$unplaced} {
  miss "$unplaced of [llength $registers] registers are not placed, so their reach is not measured"
}
if {$largest > $reach_max} {
  miss [format "register %s is %.2f um from the nearest cluster, over %s um (%d registers over)" $farthest $largest $reach_max $over_max]
}
if {$p95 > $reach_p95} {
  miss [format "95th percentile of register reach %.2f um, over %s um" $p95 $reach_p95]
}

# table
puts "spares in [file tail $odb_path] (prefix $prefix, [expr {$routed ? "routed" : "no signal wires"}]):"
puts [format "  %-10s %-22s %9s %9s %7s" kind master "/cluster" expected found]
set total 0
set counts {}
foreach row $table {
  puts [format "  %-10s %-22s %9s %9s %7s" {*}$row]
  incr total [lindex $row 4]
  lappend counts "[lindex $row 0] [lindex $row 4]"
}
puts [format "  clusters complete %d of %d (%d cells each), %d spares" $complete $cluster_count $per_cluster $total]
puts [format "  inputs on a tie cell %d of %d, outputs open %d of %d, tie-lows %d with %d faults, tie nets wired %d of %d" \
  [expr {$inputs - [llength $input_faults]}] $inputs [expr {$outputs - [llength $output_faults]}] $outputs \
  [llength $tie_nets] [llength $tie_faults] [expr {[llength $tie_nets] - [llength $unwired]}] [llength $tie_nets]]
puts [format "  FIRM or FIXED %d of %d, on a row site %d of %d" [expr {[llength $spares] - [llength $loose]}] \
  [llength $spares] [expr {[llength $spares] - [llength $off_row]}] [llength $spares]]
puts [format "  reach of %d registers (%d clock gates aside) to %d cluster centres: median %.2f um, p95 %.2f um (limit %s),\
  largest %.2f um (limit %s) at %s" [llength $registers] $clock_gates [llength $centres] $median $p95 $reach_p95 $largest \
  $reach_max $farthest]

# clusters within the reach limit of a unit's registers, the median over them: the spares that a change at one
# place of the unit can draw on
puts [format "  %-14s %9s %26s" unit registers "clusters within $reach_max um"]
foreach unit [lsort -dictionary [dict keys $unit_reach]] {
  set counts_within [lsort -integer [dict get $unit_reach $unit]]
  set middle [lindex $counts_within [expr {[llength $counts_within] / 2}]]
  puts [format "  %-14s %9d %14d (least %d)" $unit [llength $counts_within] $middle [lindex $counts_within 0]]
}

if {[llength $misses]} {
  foreach detail $misses {
    puts "check_spares: FAIL $detail"
  }
  exit 1
}
puts [format "check_spares: PASS %d of %d clusters, %d spares (%s), reach largest %.2f um, p95 %.2f um" \
  $complete $cluster_count $total [join $counts ", "] $largest $p95]
