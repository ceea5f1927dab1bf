source [file join [file dirname [info script]] period.sdc]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# no scan shift in functional operation
set_case_analysis 0 [get_ports scan_en]
# core reset through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# port budgets in ps, from the mean clock arrival
set budget(rx) 410
set budget(lc) 455
set budget(wr) 365
set budget(tx) 365
set budget(cpl) 410
set budget(ahb) 1000
set budget(core_test) [expr {0.4 * $core_period}]
set budget(fabric_test) [expr {0.4 * 2000}]

source [file join [file dirname [info script]] coe_common.sdc]

# core reset
# core_rst_n is asynchronous and, with test_mode at 0, reaches only the first
# stage of u_reset_sync. Its path is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on the asynchronous reset, which the synchronizer resolves
set_false_path -hold -from [get_ports core_rst_n]
