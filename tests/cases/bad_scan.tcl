# Bad scan settings

source $::env(FLOW_DIR)/slice.tcl

# Name synchronizer flops as the engine does, so that the bad case can put one on a chain
set RESET_SYNC_PATTERN {u_*_reset.stage_*}
