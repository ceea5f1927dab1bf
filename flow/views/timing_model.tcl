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
