# Row cutting and taps

source $::env(FLOW_DIR)/common.tcl
load_stage 2_macros

# Cut the rows around the macros and put a tap at both ends of every piece
lassign $MACRO_HALO halo_x halo_y
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

save_stage 3_taps
