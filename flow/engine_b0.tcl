# Engine layout settings, revision B0

source $::env(FLOW_DIR)/engine.tcl
set DESIGN_LEVEL engine

# Floorplan: A0's height and blocks, in at most 90% of the width frozen for A0. The cut takes what
# it needs from the channel east of the blocks, which then holds the east input stage.
set A0_DIE_WIDTH 249.156
set DIE_WIDTH_LIMIT [expr {0.9 * $A0_DIE_WIDTH}]
set EAST_SHARE 0.0

# Clock tree: a slew limit of 70 ps on the clock. At the libraries' own aim of 37.5 ps at the
# registers, the routed tree of this outline reached the result packer's port gates over a 200 um M7
# net of one BUFx12f with 88 ps of slew at its far end, 22 ps later than the builder had estimated,
# and ended their registers at 650.2 ps, past the partitions' latest sinks (629.5 ps). Under the
# limit the leaves aim at 53.9 ps, the builder takes 752 buffers in 21 levels (776 in 22 before),
# and the latest register ends at 632.3 ps. A0 on the same limit came out of global route 63.67 ps
# short of setup, so it keeps the libraries' aim (runs record Clock tree, section Slew limit in B0).
set CTS_MAX_SLEW 70

# Hold padding: flat timing across the levels reads the north lanes' m_axis_tready ends worse than
# the engine's own sessions in this outline, so B0 pads to a wider margin.
set CORNER_HOLD_MARGIN 13
