# Detailed route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage global_route {slow fast}
set reports $build_dir/reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

save_stage route

# Count the violations that the router left
set count 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
}
set file [open $reports/route_drc_count.rpt w]
puts $file "router violations: $count"
close $file
puts "Detailed route: $count violations"
