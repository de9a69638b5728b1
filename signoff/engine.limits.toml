# Engine sign-off limits
kind = "block"
kit = "asap7"
cells = 80000

# Core clock, 1.4 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# AXI4-Lite clock, divided from clk, and its forwarded copy
[[timing.clock]]
name = ["axil_clk", "s_axil_aclk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

# Any other clock in functional mode runs at the core rate
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Scan shift and capture, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# East column stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North results
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# South: AXI4-Lite, clock, reset and scan, and every port in the test modes
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.643]
output_ns = [0.0, 0.643]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Static drop, 2% of the 3% per rail
[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 5.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Probe throughput on uniform keys
[[goal]]
figure = "bench_probe_tuples_per_cycle"
min = 7.0

# Outline fixed at RTL freeze, 249.156 x 775.44 um
[[goal]]
figure = "die_area_um2"
min = 193205.0
max = 193206.0
