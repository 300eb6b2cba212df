kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 cells
cells = 66000

# 2% at 1.25 times the full-load power; static drop scales with current
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks in functional and memory test modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every clock at 25 MHz in scan shift and capture
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample interface
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 22.0]

# test access port
[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [0.0, 18.0]

# scan
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 18.0]

# throughput of the sustained workload: one sample every six cycles
[[goal]]
figure = "bench_output_interval_cycles"
max = 6.0

# latency from sample in to sample out
[[goal]]
figure = "bench_max_latency_cycles"
max = 2600

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at RTL freeze: 4,592.70 x 918.54 um, 5:1, 52% utilization
[[goal]]
figure = "die_area_um2"
min = 4218000
max = 4219200
