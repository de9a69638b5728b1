# Partition views for the engine

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/final.odb

# Time the routed partition with its tree and its extracted parasitics
set ::clock_tree_built 1
read_sdc $build_dir/views/view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

write_timing_model -cell_name $DESIGN_NAME -library_name ${DESIGN_NAME}_$corner \
  $build_dir/views/${DESIGN_NAME}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$DESIGN_NAME.lef
}
