kind = "block"
kit = "ihp-sg13g2"
cells = 60000                     # ceiling, twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "Metal5"              # the TopMetals are the chip's
top_supply_layer = "Metal5"

[timing]
max_delay_ns = 5.714              # crossings and asynchronous inputs, one core period

# core clock, 175 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.1714]   # hold 50 ps, setup 3% of the period

# core clock during scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# register-port clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# south edge, samples
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

# north edge, results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

# west and east edges, neighbour exchange, half a cycle on each side
# the sender holds its output 6% of the period past the clock, and the receiver counts on 3% of it
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_pct = [3.0, 50.0]
output_pct = [-6.0, 50.0]

# south edge, register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# south edge, scan
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# abutted neighbour input
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func", "shift"]
load_ff = 10.0

# chip-level drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload
[[goal]]
figure = "bench_lane_throughput"  # results per lane per core cycle
min = 1.0

[[goal]]
figure = "bench_latency_cycles"   # sample to result, core cycles
max = 20

# outline at RTL freeze, 801.6 x 1,285.2 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 1030217
