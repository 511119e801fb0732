# Cottonwood-FMS, the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# Core clock at speed
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North edge, depth unit
[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# West edge, shader pixel export
[[timing.port]]
name = "shade_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# South edge, blend unit
[[timing.port]]
name = "blend_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# South edge, blend-done tile return
[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# East edge, APB on pclk
[[timing.port]]
name = "apb_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test and reset ports in functional mode; drivers and loads everywhere
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# One pixel per lane per cycle, sustained, on the workload run
[[goal]]
figure = "bench_throughput_pixels_per_lane_cycle"
min = 1.0

# Lane-to-bank-to-lane read, at most 7 cycles
[[goal]]
figure = "bench_read_latency_max_cycles"
max = 7

# The same read latency at every bank
[[goal]]
figure = "read_latency_spread_cycles"
value = "bench_read_latency_max_cycles - bench_read_latency_min_cycles"
max = 0

# Outline fixed at RTL freeze: a 4:1 core at 52% utilization, die 323.838 x 82.620 um
[[goal]]
figure = "die_area_um2"
max = 26756
