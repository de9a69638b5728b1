# Engine constraints

set mode func
if {[info exists ::env(HJE_MODE)]} {
  set mode $::env(HJE_MODE)
}

# Core clock
if {$mode eq "func"} {
  create_clock -name clk -period 714 [get_ports clk]
} else {
  create_clock -name clk -period 5000 [get_ports clk]
}

# Walk back from a port through buffers and inverters to the cell that drives it
proc clock_source_pin {port} {
  set net [get_nets $port]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
      return $driver
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# Register-file clock
if {$mode eq "func"} {
  set mux_output [clock_source_pin s_axil_aclk]
  # The divider passes every second pulse of clk through a clock gate, so the divided clock, created
  # on the clock mux behind it, rises on clk's edges 1, 5, 9 and falls on edges 2, 6, 10.
  create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $mux_output
  # Forwarded copy of axil_clk, which the AXI4-Lite master clocks its side with
  create_generated_clock -name s_axil_aclk -source $mux_output -divide_by 1 [get_ports s_axil_aclk]
} else {
  # In the test modes the clock mux passes clk to the register file and to the forwarded port.
  create_generated_clock -name s_axil_aclk -source [get_ports clk] -divide_by 1 [get_ports s_axil_aclk]
  # With test_mode at 1 the mux's output is clk, whatever the divided clock does (the clock mux's RTL,
  # which the equivalence check proves the netlist equal to), so clk stops at the divider's gate.
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins u_clock_divider.u_gate.u_icg/GCLK]
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode selects the clock mux and bypasses the reset synchronizers, so func mode holds it low.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
# Shift mode opens every clock gate and the scan path, func and capture hold both shut.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
# Cut the scan inputs from setup outside shift mode, because neither the scan flops' SI checks nor
# the partitions' scan_in arcs follow scan_en. Their hold checks stay. The path is false because the
# equivalence check, run with scan_en at 0, proves that no register or output depends on scan_in.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fake macro ships a typical view only, so it takes 10% where the cells take 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set east_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set east_outputs [get_ports s_axis_tready]
set north_inputs [get_ports m_axis_tready]
set north_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
  s_axil_rresp* s_axil_rvalid irq}]
set south_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set south_outputs [get_ports scan_out*]

# Budgets outside the engine, which the test modes relax to the south figure
set south_budget 643
if {$mode eq "func"} {
  set east_budget 285
  set north_budget 357
} else {
  set east_budget $south_budget
  set north_budget $south_budget
}

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set forwarded [at_mean_arrival s_axil_aclk]

set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

set_input_delay {*}$forwarded -max $south_budget $axil_inputs
set_input_delay {*}$forwarded -min 0 $axil_inputs
set_output_delay {*}$forwarded -max $south_budget $axil_outputs
set_output_delay {*}$forwarded -min 0 $axil_outputs

set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Reset synchronizers
# The resets are asynchronous inputs, so their recovery and removal at the synchronizers' two stages
# are replaced by a bound. A release that lands near a clock edge only delays the synchronized reset
# by one cycle, and the second stage never samples a changing input. The bound keeps the release
# within one clock period after the south budget, counted without the synchronizers' clock latency.
set reset_synchronizers [get_cells {u_*_reset.stage_*}]
set reset_bound [expr {$south_budget + ($mode eq "func" ? 714 : 5000)}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n s_axil_aresetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}] -to $reset_synchronizers
