source [file join [file dirname [info script]] period.sdc]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# The layout flow times the functional clocks with scan_en free, so that
# repair sees the scan-enable tree and the shift paths. Sign-off holds it by
# case analysis in each mode.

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
# The core reset is bounded to one core cycle as in the functional mode. It
# keeps a hold check from a zero external delay, because in shift the tester
# drives it in step with core_clk.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# test and scan enables
# test_mode only selects the reset bypass, whose paths are shift paths at the
# shift period, so the flow holds it low as the functional mode does.
set_case_analysis 0 [get_ports test_mode]
# scan_en changes only between shift and capture, with the shift clock, and
# no mode times its change at the core clock. The bound is the shift period.
set_max_delay 10000 -from [get_ports scan_en]
