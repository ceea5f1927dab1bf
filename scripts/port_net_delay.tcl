# delay of an input port's driving cell into its net, with the net's extracted RC and with the net lumped at
# its total capacitance, as the timing model sees it
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design coe
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set port [get_ports $::env(PORT)]

if {$::env(NET) eq "rc"} {
  read_spef $::env(SPEF)
} else {
  set_load $::env(LUMPED_FF) [get_nets $::env(PORT)]
}
foreach edge {rise fall} {
  report_checks -${edge}_from $port -path_delay min -fields {cap} -digits 2
}
