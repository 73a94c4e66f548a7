kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the 31,000 planned cells
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One core period bounds every crossing and asynchronous input
[timing]
max_delay_ns = 7.128

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.128
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# PORTS
# Tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Track input, west edge
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 2.85]
output_ns = [0.0, 2.85]

# Result output, east edge
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.55]

# AHB-Lite, north edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_latency_cycles"
max = 252

[[goal]]
figure = "bench_event_cycles"
max = 252

# Every result and event interval of every bench run, not the workload run's alone
[[goal]]
figure = "bench_max_latency_cycles"
max = 252

[[goal]]
figure = "bench_max_event_cycles"
max = 252

# Outline frozen with the RTL: die 1779.36 x 1373.40 um
[[goal]]
figure = "die_area_um2"
max = 2443774
