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
set NORTH_STRIP 15.12
set SOUTH_STRIP 15.12
set EAST_SHARE 0.1

# Macro placement
set MACRO_PLACEMENT_TCL $::env(FLOW_DIR)/engine_macros.tcl
set MACRO_HALO {1.08 1.08}
set MACRO_GRID {0.432 2.16}
set OVERFLOW_PATTERN {u_overflow}
set UNIT_FENCE_NORTH {u_result_packer.u_north_stage.*}
set UNIT_FENCE_EAST {u_east_stage.*}
set UNIT_FENCE_SOUTH {u_axil_regs.*}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins: east stream on the east edge, results north over the upper slices, the rest south
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_SIDES {
  right 0.2 0.8 {s_axis_*}
  top 0.02 0.85 {m_axis_*}
  bottom 0.02 0.88 {*}
}

# Power grid: M8 and M9 mesh over the partitions' M5 straps
set PDN_TCL $::env(FLOW_DIR)/pdn_engine.tcl
set PDN_STRAP_PITCH 5.4
set PDN_MESH_PITCH 10.8

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Placement
set PLACE_DENSITY 0.6

# Scan: the reset synchronizers keep their asynchronous flops
set RESET_SYNC_PATTERN {u_*_reset.stage_*}

# Scan chains: the level's own count, as the RTL package declares it, the buffer of the scan_en tree,
# and the AND gates that hold every scan_out at 0 outside test mode
set SCAN_CHAIN_CONSTANT ENGINE_CHAINS
set SCAN_TREE_BUFFER BUFx4f_ASAP7_75t_R
set SCAN_OUT_GATE_PATTERN {*.u_gate.u_and}
