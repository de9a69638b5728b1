# Engine layout settings, revision B0

source $::env(FLOW_DIR)/engine.tcl
set DESIGN_LEVEL engine

# Floorplan: A0's height and blocks, in at most 90% of the width frozen for A0. The cut takes what
# it needs from the channel east of the blocks, which then holds the east input stage.
set A0_DIE_WIDTH 249.156
set DIE_WIDTH_LIMIT [expr {0.9 * $A0_DIE_WIDTH}]
set EAST_SHARE 0.0

# Hold padding: flat timing across the levels reads the north lanes' m_axis_tready ends up to 15 ps
# worse than the engine's own sessions in this outline, so B0 pads to a wider margin.
set CORNER_HOLD_MARGIN 13
