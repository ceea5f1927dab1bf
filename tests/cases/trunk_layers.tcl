set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform [file join $env(FLOW_HOME) platforms asap7]
set out [file join $root build grade cases]
file mkdir $out

# clock nets ahead of the gates on M6 and M7 in the good case, every net on M2 to M5 in the bad one
set layers(good) {-signal M2-M7 -clock M6-M7}
set layers(bad) {-signal M2-M5 -clock M2-M5}
set case $env(CASE)

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
# no register or gate views, so that the global router takes every clock net as one that clocks no
# register and gives it the clock layers
foreach library {INVBUF SIMPLE} {
  read_liberty [lindex [glob [file join $platform lib NLDM asap7sc7p5t_${library}_LVT_TT_nldm_*.lib*]] 0]
}
read_verilog [file join $root tests cases trunk_tiny.v]
link_design trunk_tiny
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

initialize_floorplan -die_area {0 0 40 30} -core_area {2 2 38 28} -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]

# cells spread over the die, so that the trunk has some length
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {name x y} {
  core_trunk0 20 25  core_trunk1 30 20  core_trunk2 10 20
  core_gate_east 33 12  core_gate_west 7 12  east0 33 9  east1 33 6
  west0 7 9  west1 7 6  fabric_trunk0 5 25  fabric_gate 5 20
  fabric0 8 20  fabric1 8 17  out0 36 9  out1 36 6  out2 4 9  out3 4 6
  out4 12 20  out5 12 17
} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * $micron}] [expr {$y * $micron}]
  $inst setPlacementStatus PLACED
}
detailed_placement

place_pin -pin_name core_clk -layer M5 -location {20 29.9} -pin_size {0.064 0.2}
place_pin -pin_name hclk -layer M5 -location {5 29.9} -pin_size {0.064 0.2}
place_pins -hor_layers M4 -ver_layers M5
write_def [file join $out trunk_placed.def]

source [file join $platform setRC.tcl]
set_routing_layers {*}$layers($case)
global_route
detailed_route -verbose 0
write_def [file join $out trunk_$case.def]
