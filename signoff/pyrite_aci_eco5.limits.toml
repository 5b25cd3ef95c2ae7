kind = "block"
kit = "ihp-sg13g2"
cells = 210000  # twice the 105,000 planned at six slots

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.8

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# cell bus from the fft
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# cell bus to the demapper
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan pins while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.1]

# every pin in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# latency and throughput from the bench
[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_cells_per_clock"
min = 1.0

# outline at RTL freeze: 3,095.8 x 2,063.9 um, 1.5:1, sized for 66% after the scan swap
[[goal]]
figure = "die_area_um2"
max = 6390000

# interference left beside each tracked tone, worst run that prints it
[[goal]]
figure = "bench_min_cancellation_db"
min = 15.0

# subtraction never raises the interference beside any tone, worst tone of every run that prints it
[[goal]]
figure = "bench_max_increase_db"
max = 0.0
