package require json

set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform [file join $env(FLOW_HOME) platforms asap7]
}
set out [file join $root build grade]
file mkdir $out

# long-life grade
set ocv 0.05
set aging 0.08
set typical_view 0.10
set clock_transition_ps 60
set data_transition_ps 110
set trunk_layers {M6 M7}
set trunk_ports {core_clk hclk}

proc read_text {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc nominal_voltage {path} {
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $path] -> volts]} {
    error "no nominal voltage in $path"
  }
  return $volts
}

# typical supply of the kit
set libraries [file join $platform lib NLDM]
set typical [glob -nocomplain [file join $libraries asap7sc7p5t_SEQ_*_TT_*.lib*]]
if {![llength $typical]} {
  error "no typical standard-cell view in $libraries"
}
set typical_volts [nominal_voltage [lindex $typical 0]]

# macros with a typical view only
set design [json::json2dict [read_text [file join $root design.json]]]
set typical_only {}
foreach macro [dict get $design macros] {
  set views [glob -nocomplain [file join $libraries $macro.lib] [file join $libraries ${macro}_*.lib]]
  if {![llength $views]} {
    error "no Liberty view of macro $macro in $libraries"
  }
  set corners [lsort -unique [lmap view $views { nominal_voltage $view }]]
  if {$corners eq [list $typical_volts]} {
    lappend typical_only $macro
  }
}

# trunk layers must be routing layers of the technology
set tech [read_text [lindex [glob [file join $platform lef *_tech_*.lef]] 0]]
foreach layer $trunk_layers {
  if {![regexp "LAYER $layer\\s+TYPE ROUTING" $tech]} {
    error "$layer is no routing layer of the technology LEF"
  }
}

# derates and limits
set early [expr {1.0 - $ocv}]
set late [expr {(1.0 + $ocv) * (1.0 + $aging)}]
set macro_early [expr {(1.0 - $typical_view) * $early}]
set macro_late [expr {(1.0 + $typical_view) * $late}]

set sdc [open [file join $out coe_grade.sdc] w]
puts $sdc "# long-life grade of $platform"
puts $sdc [format "set_timing_derate -early -cell_delay %.4f" $early]
puts $sdc [format "set_timing_derate -late -cell_delay %.4f" $late]
puts $sdc [format "set_timing_derate -early -net_delay %.4f" $early]
puts $sdc [format "set_timing_derate -late -net_delay %.4f" [expr {1.0 + $ocv}]]
foreach macro $typical_only {
  puts $sdc [format "set_timing_derate -early -cell_delay %.4f \[get_lib_cells */%s\]" $macro_early $macro]
  puts $sdc [format "set_timing_derate -late -cell_delay %.4f \[get_lib_cells */%s\]" $macro_late $macro]
}
puts $sdc "set_max_transition $data_transition_ps \[current_design\]"
puts $sdc "set_max_transition -clock_path $clock_transition_ps \[all_clocks\]"
close $sdc

set trunk [open [file join $out clock_trunk.tcl] w]
puts $trunk "set clock_trunk_ports {$trunk_ports}"
puts $trunk "set clock_trunk_layers [join $trunk_layers -]"
close $trunk

puts [format "grade: late cell derate %.4f, typical-only macros %.4f (%s)" $late $macro_late [join $typical_only ", "]]
puts "grade: transitions $clock_transition_ps ps on clocks, $data_transition_ps ps on data; trunks on [join $trunk_layers -]"
puts "grade: wrote $out/coe_grade.sdc and $out/clock_trunk.tcl"
