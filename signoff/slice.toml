include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]
vars = { HJE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]
vars = { HJE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/slice.sdc"]
vars = { HJE_MODE = "capture" }

# Port budgets of the partition, 400 ps outside the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Kit macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The overflow table's macro, which the testbench runs around the slice
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Code that no legal input reaches
[[coverage.exclude]]
module = "hje_sub_bank"
text = ["default: issue = 1'b0;"]
reason = "a sub-bank holds tuples only in mark, place and probe. The sequencer leaves each of these phases only once every tuple has retired, and in a core reset the queues are held empty and the slice's input valid falls no later than its copy of the phase leaves the stream phase"

# Outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 97.199
max = 97.201

[[goal]]
figure = "die_height_um"
min = 233.279
max = 233.281
