# Orsayn-COE, the specification's limits for the block coe

kind = "block"
kit = "asap7"

# ceiling, twice the planned 78,000 cells
cells = 156000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x128 = 6.0

[timing]
max_slew_ns = 0.110

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# receive intake
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# local-contribution intake
[[timing.port]]
name = ["lc_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# send descriptors and payload
[[timing.port]]
name = ["wr_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# host completions
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# register window
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# test ports and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained reduce rate as a share of one beat per 16/LANES cycles, the lowest of the runs that measure it
[[goal]]
figure = "reduce_rate_pct"
value = "bench_min_beats_per_kcycle * 1.6 / bench_lanes"
min = 95.0

# last contribution at the receive port to the first payload beat of its send
[[goal]]
figure = "bench_max_last_to_send_cycles"
max = 9.0

# outline frozen with the RTL: a 211.410 x 140.940 um die, 1.5:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29797.0
