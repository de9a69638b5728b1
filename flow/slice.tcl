# Slice layout settings

set DESIGN_NAME hje_slice
set VT_LIST {RVT LVT SLVT}
set MACRO_CELLS {fakeram_256x64 fakeregfile_128x64}
set BLOCKS {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}

# Floorplan
set CORE_UTILIZATION 62
set TAP_ALLOWANCE 0.02
# Cell area that placement added in the last run, for repair buffers and larger cells
set PLACEMENT_GROWTH 1.05
set CORE_MARGIN {2.16 2.16 1.08 1.08}
set PLACE_SITE asap7sc7p5t
set CORE_WIDTH 95.04
# Outline fixed at RTL freeze, from the utilization target and the netlist of that commit
set CORE_HEIGHT 228.96
set DENSE_CHANNEL 13.932
set PORT_DEPTH 10.8

# Macro placement
set MACRO_PLACEMENT_TCL $::env(FLOW_DIR)/slice_macros.tcl
set MACRO_HALO {1.08 1.08}
set MACRO_GRID {0.054 2.16}
# The macros' M4 obstructions are wide metal, which needs 0.072 um to the next macro's pins
set MACRO_SPACING 0.072
set SUB_BANK_PATTERN {g_bank\\?\[([0-9]+)\\?\]}
set DENSE_PATTERN {g_macro\\?\[([0-9]+)\\?\]}
set BITMAP_PATTERN {u_(even|odd)}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins: the port edge is south, clock included. Results and overflow requests take the west part,
# which lies nearer the spine in every column, and tuples from the dispatch the east part.
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_SIDES {
  bottom 0.0 0.64 {res_* ovf_*}
  bottom 0.64 1.0 {in_*}
  bottom 0.0 1.0 {*}
}

# Power grid: the M5 straps are the supply pins. At a 5.4 um pitch the slice's static drop was
# 1.25%, against the partition's 1%, next to a strap, where the rails' current climbs to M5 through
# single cuts, so the straps stand twice as close.
set PDN_TCL $::env(FLOW_DIR)/pdn_partition.tcl
set PDN_STRAP_PITCH 2.7

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set MIN_CLK_ROUTING_LAYER M4

# Placement
set PLACE_DENSITY 0.68

# Scan chains: the level's own count, as the RTL package declares it, and the buffer of the scan_en
# tree
set SCAN_CHAIN_CONSTANT SLICE_CHAINS
set SCAN_TREE_BUFFER BUFx4f_ASAP7_75t_R

# Clock tree: the root gate stands at the clock pin. An ICGx4 in SLVT held there through the tree
# (CTS_ROOT_GATE_CELL, CTS_ROOT_GATE_HOLD) shortened the partitions' trees, but the engine's tree
# built over those views clocked the north lanes later against the mean arrival, and their hold
# from m_axis_tready missed by up to 64 ps (runs record Clock tree). Tried again with hold read as the
# sign-off reads it, A0 met 645 ps (633.1) but B0's tree over the same views missed it (650.9) and
# hold by 1.56 ps, so the levels leave it out.
set CTS_ROOT_GATE u_root_gate.u_icg
set CTS_ROOT_PORT clk
set CTS_BUFFERS BUFx12_ASAP7_75t_SL
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_SL
set CTS_MACRO_LEAF_BUFFER BUFx24_ASAP7_75t_SL
set CTS_CLUSTER_SIZE 24
set CTS_MAX_SKEW 50
# Hold at the partition's registers reads 4 to 6 ps worse in flat timing than alone
set HOLD_MARGIN 10

# Global route: capacity kept back on each layer range, and setup slack kept for the detailed route,
# which took 7 to 13 ps from the dispatch's input ports
set SETUP_MARGIN 10
set GRT_LAYER_ADJUSTMENTS {M2-M5 0.25}
