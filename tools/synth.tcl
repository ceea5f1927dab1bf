# synthesis of the block for the layout flow; settings come from tools.mk through the environment

set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $out $reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# registers stay as written for the equivalence check and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay modules so that each can be proved alone
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
set kept {}
foreach unit $::env(SYNTH_UNITS) {
  foreach file $::env(SYNTH_RTL) {
    if {[file rootname [file tail $file]] eq $unit} {
      lappend kept $unit
    }
  }
}
if {[llength $kept]} {
  set_keep_hierarchy -in_place $kept
}

# the constraints read the sign-off helper and the grade, which lie outside their own folder
set folders {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend folders -read_dir $folder
}
read_sdc {*}$folders $::env(SYNTH_SDC)

# every clock gate of the source stays, also those held open, since each register and macro sits behind one
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  error "no clock gate found in the source"
}
set_dont_touch $gates

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/worst_ends.txt
report_checks -path_count 3 > $reports/worst_paths.txt
report_cell_usage -flat > $reports/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
