# Bad slice settings

source $::env(FLOW_DIR)/slice.tcl

# Route one layer too high and keep too little room around the macros
set MAX_ROUTING_LAYER M6
set MACRO_HALO {0.54 0.54}
