include = "signoff/dispatch.limits.toml"
design = "designs/dispatch.json"

[files]
synth = "build/dispatch/synth.v"
def = "build/dispatch/final.def"
gds = "build/dispatch/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dispatch.sdc"]
vars = { HJE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dispatch.sdc"]
vars = { HJE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/dispatch.sdc"]
vars = { HJE_MODE = "capture" }

# Port budgets of the partition, 400 ps outside the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macros of the rest of the engine, which the testbench runs around the dispatch
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 142.559
max = 142.561

[[goal]]
figure = "die_height_um"
min = 250.559
max = 250.561

# Inputs that the design reads in part
[[allow]]
what = "unread_input"
names = ["cfg_salt[0]"]
reason = "bit 0 of the salt is always taken as 1, so the multiplier is odd, and the port keeps the register's full width"
