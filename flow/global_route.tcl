# Global route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}
set reports $build_dir/reports

# A level may route its clock trunk, the tree's nets that drive no register, at twice the width and
# spacing on every clock layer, which halves the resistance of those long wires and their slew
if {[info exists CLOCK_TRUNK_NDR] && $CLOCK_TRUNK_NDR} {
  set block [ord::get_db_block]
  create_ndr -name clock_trunk -spacing [list $MIN_CLK_ROUTING_LAYER:$MAX_ROUTING_LAYER *2] \
    -width [list $MIN_CLK_ROUTING_LAYER:$MAX_ROUTING_LAYER *2]
  set trunk 0
  set trunk_length 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$master getName]
      } elseif {![regexp {^(BUF|CKINV|INV|ICG)} [$master getName]] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers || ![regexp {^BUF} $driver]} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
    set box [$net getTermBBox]
    set trunk_length [expr {$trunk_length + ([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) /
      double([$block getDbUnitsPerMicron])}]
  }
  puts [format "Global route: %d clock trunk nets at double width and spacing, %.1f um of pin span" $trunk \
    $trunk_length]
}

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
