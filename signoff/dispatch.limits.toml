# Dispatch sign-off limits
kind = "block"
kit = "asap7"
cells = 120000

# Core clock, 1.4 GHz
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

# Static drop, 1% of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M5
[routing]
top_layer = "M5"

# Outline fixed at RTL freeze, 142.56 x 250.56 um
[[goal]]
figure = "die_area_um2"
min = 35719.3
max = 35720.3
