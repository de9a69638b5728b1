# Detailed route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage global_route {slow fast}
set reports $build_dir/reports

# Count the violations in the router's report
proc router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Route once more from the wires that stand where violations are left, since a later call starts
# from them and can untie what the first one left knotted
set count [router_violations $reports/route_drc.rpt]
if {$count > 0} {
  puts "Detailed route: $count violations after the first call, routing again"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set count [router_violations $reports/route_drc.rpt]
}

save_stage route

set file [open $reports/route_drc_count.rpt w]
puts $file "router violations: $count"
close $file
puts "Detailed route: $count violations"
