source [file join [file dirname [info script]] period.sdc]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# scan shift with the scan enable high
set_case_analysis 1 [get_ports scan_en]
# the tester drives the core reset, bypassing its synchronizer
set_case_analysis 1 [get_ports test_mode]

# port budgets in ps, from the mean clock arrival
foreach interface {rx lc wr tx cpl ahb core_test fabric_test} {
  set budget($interface) 4000
}

source [file join [file dirname [info script]] coe_common.sdc]

# core reset, which reaches the registers directly while test_mode is 1
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# The bypassed reset also reaches the fabric side's copy of the core reset
# state, a synchronizer on hclk. The asynchronous bound between the clocks
# does not fit a port that carries the 4000 ps shift budget, so this path gets
# the shift period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
