# Global route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}
set reports $build_dir/reports

# Route on the level's layers, with the capacity that the congestion map asked for
foreach {layers adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -guide_file $build_dir/global_route.guide \
  -allow_congestion -verbose

# Repair on global-route parasitics where slack needs it
estimate_parasitics -global_routing
report_timing_summary global_route_before
set scenes [sta::scenes]
set setup_slack [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack_scene $scene max}]]
set hold_slack [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack_scene $scene min}]]
# Keep a margin of setup slack for what the detailed route takes
if {$setup_slack < $SETUP_MARGIN * 1e-12 || $hold_slack < 0} {
  puts "Global route: repairing, worst setup [expr {$setup_slack * 1e12}] ps, hold [expr {$hold_slack * 1e12}] ps"
  global_route -start_incremental
  repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN \
    {*}[tool_args global_route:repair_timing]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

save_stage global_route

# Report congestion and slack
report_timing_summary global_route
report_clock_summary global_route
