# Hold repair on the routed database

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage route {slow fast}
set reports $build_dir/reports
set block [ord::get_db_block]

# Time the routed wires as the finishing stage will extract them
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/eco.spef
  }
}
extract_routed
set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
puts [format "Routed hold repair: worst hold slack %.2f ps before" [expr {$hold_slack * 1e12}]]

if {$hold_slack < $ROUTED_HOLD_MARGIN * 1e-12} {
  # Note where every cell stands, so that the wires of moved and new cells can be taken up
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN -setup_margin 0
  detailed_placement

  # Take up the wires of every net on a moved or new cell, for the router to lay again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routed hold repair: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

  extract_routed
  set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
  puts [format "Routed hold repair: worst hold slack %.2f ps after" [expr {$hold_slack * 1e12}]]
}

save_stage eco
file delete $build_dir/eco.spef
