read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_spef $::env(SPEF)

# constraints without set_driving_cell, which would be counted into every arc of the model
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {[string first set_driving_cell [join $kept \n]] >= 0} {
  error "timing model: a set_driving_cell remains in $::env(SDC)"
}
set model_sdc [file join $::env(WORK) coe_func_model_$::env(CORNER).sdc]
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
puts "timing model: $dropped set_driving_cell lines left out"
read_sdc $model_sdc

write_timing_model -library_name coe_$::env(CORNER) -cell_name coe $::env(OUT)

# derated clock-to-output arcs
# write_timing_model derates the setup and hold arcs but writes the arcs from
# the clock to the outputs without derates. Their delays are therefore scaled
# by the grade's cell derates, late for the arcs without an sdf_cond and early
# for those with one, which hold the early times. The net share of a path then
# takes the late cell derate instead of the net derate, which errs late by a
# few ps.
set derate {early 1.0 late 1.0}
foreach line $kept {
  if {[regexp {^\s*set_timing_derate\s+(.*)$} $line -> options] && ![string match {*\[*} $options] &&
      ([string match "*-cell_delay*" $options] || ![string match "*-net_delay*" $options])} {
    foreach timing {early late} {
      if {[regexp -- "-$timing\\s+(\\S+)\$" $options -> factor]} {
        dict set derate $timing $factor
      }
    }
  }
}
set channel [open $::env(OUT)]
set lines [split [read $channel] \n]
close $channel
set scaled 0
set edge 0
set early 0
set factor ""
set result {}
foreach line $lines {
  if {[regexp {^\s*timing\s*\(\)\s*\{} $line]} {
    set edge 0
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
    set edge 1
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line] && $edge} {
    set factor [dict get $derate [expr {$early ? "early" : "late"}]]
    incr scaled
  } elseif {[regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne "" && [regexp {^(.*?")([^"]*)(".*)$} $line -> before numbers after]} {
    set numbers [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}]
    set line "$before[join $numbers ,]$after"
  }
  lappend result $line
}
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $result \n]
close $channel
puts "timing model: $scaled clock-to-output tables derated, early [dict get $derate early], late [dict get $derate late]"
