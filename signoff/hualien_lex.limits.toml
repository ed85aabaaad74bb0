kind = "block"
kit = "asap7"
# planned size corrected from trial synthesis at 16 lanes (about 128,000 logic cells)
cells = 130000

[timing]
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# west stream, neighbour abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east stream, tape writer two blocks away
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# fabric slave
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# test pins, 40% of their period
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates
[power.macro_mw]
fakeram7_256x32 = 4.0
fakeregfile_128x64 = 6.0

# throughput, latency and BIST time from the bench
[[goal]]
figure = "bench_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_idle_latency_cycles"
max = 26

[[goal]]
figure = "bench_bist_cycles"
max = 11999

# outline of the RTL frozen at c02ff05: 52% starting utilization, die twice as long west to east as north to south
[[goal]]
figure = "die_area_um2"
max = 50200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
