include = ["signoff/engine_b0.limits.toml", "signoff/engine_b0_bumps.toml"]
design = "designs/engine.json"
patience = 3

# Revision B0 lays out the engine's synthesized netlist again
[files]
synth = "build/engine/synth.v"
def = "build/engine_b0/final.def"
gds = "build/engine_b0/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]
vars = { HJE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]
vars = { HJE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/engine.sdc"]
vars = { HJE_MODE = "capture" }

# Kit macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Hardened partitions, with the abstracts, timing views and GDS that their own routed layouts write
[[macro]]
name = "hje_slice"
lef = "build/slice/views/hje_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/hje_slice_slow.lib", typical = "build/slice/views/hje_slice_typical.lib", fast = "build/slice/views/hje_slice_fast.lib" }

[[macro]]
name = "hje_dispatch"
lef = "build/dispatch/views/hje_dispatch.lef"
gds = "build/dispatch/final.gds"
lib = { slow = "build/dispatch/views/hje_dispatch_slow.lib", typical = "build/dispatch/views/hje_dispatch_typical.lib", fast = "build/dispatch/views/hje_dispatch_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift", "capture"]
reason = "test_mode passes the raw resets around the synchronizers, so that the tester drives them as data"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_dispatch.scan_in", "u_slice_*.scan_in"]
modes = ["func", "capture"]
reason = "scan_in is read only in shift mode: in func and capture scan_en is 0, so no scan flop takes its scan input, which the equivalence check proves, and the constraints cut its setup there"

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

[[coverage.exclude]]
module = "hje_sequencer"
text = ["default: accepted = 1'b0;"]
reason = "the register file raises command_valid only for a CONTROL write of 1, 2 or 3, so a new command never carries code 0"

[[coverage.exclude]]
module = "hje_overflow_table"
text = ["default: state <= IDLE;"]
reason = "the state register is reset to IDLE and loaded only with the ten named states, so codes 10 to 15 never occur"

# Ports that the register file reads in part or drives constant
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the two low address bits select nothing"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every access completes with OKAY, as the interface guide states, so both responses are constant"
