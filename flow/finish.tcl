# Fill, final database and parasitics

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
# A level with a routed repair finishes from its database, or from the one of the hold padding after it
if {[info exists ::env(FINISH_FROM)]} {
  set from $::env(FINISH_FROM)
} elseif {[info exists ROUTED_HOLD_MARGIN]} {
  set from eco
} else {
  set from route
}
# A routed repair's database comes with its extracted SPEF
load_stage $from {slow fast} [expr {[file exists $build_dir/$from.spef] ? "$build_dir/$from.spef" : ""}]
set reports $build_dir/reports

# Fill the rows and join every new supply pin
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $reports/final_check.rpt

# Save the database before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Extract once, from the final DEF; the platform's rules hold one model, so every corner takes the
# same parasitics
extract_def $build_dir/final.def $build_dir/final_slow.spef final
foreach corner {typical fast} {
  file copy -force $build_dir/final_slow.spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Report slack, the tree and the area on extracted parasitics
report_timing_summary final
report_clock_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
