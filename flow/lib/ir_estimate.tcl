read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# sheet resistance from the platform's resistance per micron at each layer's minimum width, and
# per cut for the vias; M8 and M9, which the platform leaves out, take M7's
set tech [ord::get_db_tech]
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] \n]
close $platform_rc
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    set sheet [expr {$per_um * 1e3 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    $layer setResistance $sheet
    if {$name eq "M7"} {
      [$tech findLayer M8] setResistance $sheet
      [$tech findLayer M9] setResistance $sheet
    }
  } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> name per_cut]} {
    [$tech findLayer $name] setResistance [expr {$per_cut * 1e3}]
  }
}

# macros at the specification's powers, and the measured workload power shared by cell area
# (no cells on a floorplan)
set macro_watts [dict map {master milliwatts} $::env(MACRO_POWER_MW) {expr {$milliwatts * 1e-3}}]
set cell_watts [expr {$::env(CELL_POWER_MW) * 1e-3}]

set block [ord::get_db_block]
set cells {}
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $macro_watts [$master getName]]} {
    set_pdnsim_inst_power -inst $name -power [dict get $macro_watts [$master getName]]
    incr macros
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $name $area
    set cell_area [expr {$cell_area + $area}]
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
foreach {name area} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$cell_watts * $area / $cell_area}]
}
puts [format "ir estimate: %d macros, %d cells sharing %.1f mW" $macros [expr {[llength $cells] / 2}] [expr {$cell_watts * 1e3}]]

foreach net {VDD VSS} volts {0.7 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
# the whole M9 grid feeds both nets
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(OUT)/$net.voltage.csv
}

# worst drop of each net, over all pins and over the macros
foreach net {VDD VSS} supply {0.7 0.0} {
  set channel [open $::env(OUT)/$net.voltage.csv]
  gets $channel
  set worst {0.0 none}
  set worst_macro {0.0 none}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set instance [lindex $fields 0]
    set drop [expr {abs($supply - [lindex $fields end])}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance]
    }
    set inst [$block findInst $instance]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && $drop > [lindex $worst_macro 0]} {
      set worst_macro [list $drop $instance]
    }
  }
  close $channel
  if {[lindex $worst 1] eq "none"} {
    error "ir estimate: no pins in $::env(OUT)/$net.voltage.csv"
  }
  puts [format "ir estimate: %s worst %.2f mV (%.2f%%) at %s, worst macro %.2f mV at %s" $net [expr {[lindex $worst 0] * 1e3}] \
    [expr {[lindex $worst 0] / 0.007}] [lindex $worst 1] [expr {[lindex $worst_macro 0] * 1e3}] [lindex $worst_macro 1]]
}
