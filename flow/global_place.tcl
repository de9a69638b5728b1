# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 6_scan

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Repair slew and load
estimate_parasitics -placement
repair_design

save_stage 7_global
