# Engine layout settings

set DESIGN_NAME hje_engine
set VT_LIST {RVT LVT SLVT}
set MACRO_CELLS {fakeram_256x128}
set BLOCKS {slice dispatch}
set BLOCK_CELLS {slice hje_slice dispatch hje_dispatch}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}

# Floorplan: the outline follows from the partitions
set TAP_ALLOWANCE 0.02
# Cell area that placement added in the last run, for repair buffers and larger cells
set PLACEMENT_GROWTH 1.10
set CORE_MARGIN {2.16 2.16 2.16 2.16}
set PLACE_SITE asap7sc7p5t
set OUTLINE_TCL $::env(FLOW_DIR)/engine_plan.tcl
set ENGINE_CHANNEL 10.8
set WEST_MARGIN 4.32
set NORTH_STRIP 17.28
set SOUTH_STRIP 15.12
set EAST_SHARE 0.1

# Macro placement
set MACRO_PLACEMENT_TCL $::env(FLOW_DIR)/engine_macros.tcl
set MACRO_HALO {1.08 1.08}
set MACRO_GRID {0.432 2.16}
set OVERFLOW_PATTERN {u_overflow}
set UNIT_FENCE_NORTH {u_result_packer.u_north_stage.*}
# Result lanes under their stretches of the north edge (the netlist escapes the brackets of the lane index)
set NORTH_LANE_FENCES {
  u_result_packer.u_north_stage.u_lane_0.* 0.02 0.12
  u_result_packer.u_north_stage.g_lane*1*.u_lane.* 0.12 0.22
  u_result_packer.u_north_stage.g_lane*2*.u_lane.* 0.22 0.32
  u_result_packer.u_north_stage.g_lane*3*.u_lane.* 0.32 0.42
  u_result_packer.u_north_stage.g_lane*4*.u_lane.* 0.45 0.55
  u_result_packer.u_north_stage.g_lane*5*.u_lane.* 0.55 0.65
  u_result_packer.u_north_stage.g_lane*6*.u_lane.* 0.65 0.75
  u_result_packer.u_north_stage.g_lane*7*.u_lane.* 0.75 0.85
}
set UNIT_FENCE_EAST {u_east_stage.*}
set UNIT_FENCE_SPINE {u_result_packer.* u_overflow_table.* u_sequencer.*}
set UNIT_FENCE_SPINE_TOP {u_result_packer.beat_sent* u_result_packer.flush_done* u_result_packer.beat_results*
  north_reset_n*}
set SPINE_TOP_HEIGHT 10.8
set UNIT_FENCE_SOUTH {u_axil_regs.* u_*_reset.* u_clock_divider.* u_clock_mux.* build_tuples_copy* refused_copy*
  spilled_copy* dropped_copy* probe_tuples_copy* results_copy*}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins: east stream on the east edge, results north over the upper slices, the rest south. Each
# result lane has its own stretch of the north edge, so that its output registers stay together, and
# the handshake stands in the middle, since m_axis_tready reaches every lane.
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_SIDES {
  right 0.2 0.8 {s_axis_*}
  top 0.02 0.12 {m_axis_tdata[0:63] m_axis_tkeep[0:7]}
  top 0.12 0.22 {m_axis_tdata[64:127] m_axis_tkeep[8:15]}
  top 0.22 0.32 {m_axis_tdata[128:191] m_axis_tkeep[16:23]}
  top 0.32 0.42 {m_axis_tdata[192:255] m_axis_tkeep[24:31]}
  top 0.45 0.55 {m_axis_tdata[256:319] m_axis_tkeep[32:39]}
  top 0.55 0.65 {m_axis_tdata[320:383] m_axis_tkeep[40:47]}
  top 0.65 0.75 {m_axis_tdata[384:447] m_axis_tkeep[48:55]}
  top 0.75 0.85 {m_axis_tdata[448:511] m_axis_tkeep[56:63]}
  top 0.42 0.45 {m_axis_*}
  bottom 0.44 0.46 {rst_n s_axil_aresetn}
  bottom 0.02 0.88 {*}
}

# Power grid: M8 and M9 mesh over the partitions' M5 straps
set PDN_TCL $::env(FLOW_DIR)/pdn_engine.tcl
set PDN_STRAP_PITCH 5.4
# The mesh is fed only at the chip's bumps, 50 um apart for each rail, so the current spreads over
# M8 and M9 (about 0.4 ohm a square) to the bumps. Straps of 1.6 um every 10.8 um dropped about 2%
# there alone. The deck's widest strap, 2.0 um, every 6.48 um keeps each net's straps 1.24 um apart.
set PDN_MESH_WIDTH 2.0
set PDN_MESH_PITCH 6.48

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Placement
set PLACE_DENSITY 0.6

# Reset synchronizers held at their pins during global placement, one row for each pin. The two
# reset pins stand together because the divider's synchronizer takes both.
set RESET_ANCHORS {
  rst_n {u_core_reset.stage_* u_divider_reset.stage_*}
  s_axil_aresetn {u_counter_reset.stage_* u_axil_reset.stage_*}
}

# Scan: the reset synchronizers keep their asynchronous flops
set RESET_SYNC_PATTERN {u_*_reset.stage_*}

# Scan chains: the level's own count, as the RTL package declares it, the buffer of the scan_en tree,
# and the AND gates that hold every scan_out at 0 outside test mode
set SCAN_CHAIN_CONSTANT ENGINE_CHAINS
set SCAN_TREE_BUFFER BUFx4f_ASAP7_75t_R
set SCAN_OUT_GATE_PATTERN {*.u_gate.u_and}

# Clock tree: from the south clock pin through the channels to the partitions' clock pins, whose
# insertion the timing views give
# The trunk runs 80 to 230 um between buffers on M6 and M7. Built from BUFx12 and BUFx12f, it
# reached the upper slices' pins 15 to 29 ps sooner than with the BUFx16f and BUFx24 that the
# builder took before, which load their driver with the same input capacitance.
set CTS_BUFFERS {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
set CTS_MACRO_LEAF_BUFFER BUFx24_ASAP7_75t_SL
# The overflow table's clock pin took a leaf of 32 registers over 91 um, 30 ps of wire and 74 ps of
# slew, so it gets a buffer of its own.
set CTS_MACRO_OWN_LEAF BUFx24_ASAP7_75t_SL
set CTS_CLUSTER_SIZE 32
# The trunk's nets run 50 to 180 um on M6 and M7 and gave the next buffer up to 92 ps of slew. Laid
# at twice the width and spacing (CLOCK_TRUNK_NDR, 185 nets), they took the latest sink from 666.4 to
# 665.1 ps only, since the wider wire's capacitance ate what its resistance gave (runs record Clock
# tree), so the engine leaves it out.
set CLOCK_TRUNK_NDR 0
# No clock slew limit beyond the libraries' own: the builder still aims at sharp edges on the
# registers, and the trunks to the far strips need fewer buffers.
# At a bound of 100 ps the gated branches came out up to 50 ps apart, and the flop-to-flop ends
# between them took about 2,500 hold buffers.
set CTS_MAX_SKEW 50
set HOLD_MARGIN 10
# Test-mode hold on the paths from the reset ports, which pass the synchronizers in those modes
set TEST_HOLD_PORTS {rst_n s_axil_aresetn}
set TEST_HOLD_MARGIN 5
set TEST_HOLD_BUFFER BUFx2_ASAP7_75t_R

# Global route: capacity kept back on each layer range, and setup slack kept for the detailed route,
# which took 7 to 13 ps from the dispatch's input ports
set SETUP_MARGIN 10
set GRT_LAYER_ADJUSTMENTS {M2-M7 0.25}
# Repair at global route may size any cell. Holding it to the failing paths served while the reset
# synchronizers missed by more than any repair could mend. With their release bounded, a repair of
# the failing paths alone left the north lanes' m_axis_tready paths at -13.90 ps after routing.
set GRT_REPAIR_FAILING_ONLY 0

# Routed hold repair: m_axis_tready reaches the north lanes with a narrow window between setup and
# hold at the 357 ps budget, and the detailed route took up to 9 ps of hold there. The repair times
# the routed wires as extracted and trades the setup slack left for hold, up to this margin.
set ROUTED_HOLD_MARGIN 3
# Routed setup repair: the same paths came out of the router 14.79 ps short once hold repair had
# padded them for clock arrivals that the routed tree no longer gives. The margin covers the 2 to 3 ps
# by which the sign-off timing of the engine read these ends worse than the flow.
set ROUTED_SETUP_MARGIN 5
# Hold slack beyond the margin that a hold buffer on such a path must leave to come out: the delay of
# the repair's buffers at the fast corner, 11 to 16 ps on these paths
set HOLD_BUFFER_DELAY 20

# Hold padding after the routed repair, at the ends that a session of one corner and one mode finds
# under this margin (flow/hold_ends.tcl), and then at those that the padding's own session of both
# corners still reads under it. The sessions of one corner count the port delays from the register
# nearest each corner's own mean arrival, as the sign-off timing does. Flat timing across the levels
# counts them from a register that the partitions' registers pull up to 6.4 ps earlier in B0, so the
# north lanes' m_axis_tready ends read that much worse there, and the margin covers it.
set CORNER_HOLD_MARGIN 6
# Buffers to pad with, from least to most delay
set HOLD_PAD_BUFFERS {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set HOLD_PAD_MAX 6
