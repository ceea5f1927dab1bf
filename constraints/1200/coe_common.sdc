# clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# long-life grade
# grade/grade.tcl must run first, because it writes this file into the build folder.
set grade [file join [file dirname [info script]] .. .. build grade coe_grade.sdc]
if {![file exists $grade]} {
  error "$grade is missing: run grade/grade.tcl"
}
source $grade

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

proc port_budget {outside delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# core_clk interfaces
port_budget $core $budget(rx) {rx_*}
port_budget $core $budget(lc) {lc_*}
port_budget $core $budget(wr) {wr_*}
port_budget $core $budget(tx) {tx_*}
port_budget $core $budget(cpl) {cpl_*}

# hclk interface
port_budget $fabric $budget(ahb) {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn hrdata[*] hreadyout hresp}

# test and static inputs
# scan_en and test_mode are timed on core_clk, which clocks nearly all their loads.
# hbase is compared with haddr in the hclk domain alone.
port_budget $core $budget(core_test) {scan_en test_mode}
port_budget $fabric $budget(fabric_test) {hbase[*]}

# scan chains
# The last chain holds the hclk registers alone, so its ports are timed on hclk.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set ports [list scan_in\[$chain\] scan_out\[$chain\]]
  if {$chain == $chains - 1} {
    port_budget $fabric $budget(fabric_test) $ports
  } else {
    port_budget $core $budget(core_test) $ports
  }
}

# crossings between hclk and core_clk
# Every crossing starts at a request or response register of u_cdc or at the
# synchronized core reset, and ends at a synchronizer or a register that a
# synchronized flag enables. The data is held while the flag crosses, so each
# path is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# core to fabric
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# asynchronous, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
