# Hold ends of a routed level at one corner and in one mode, timed as the sign-off timing times them
#
# The layout sessions hold the slow and the fast corner together. There the port delays count from
# one reference register for both corners, chosen nearest the mean arrival over the two, where a
# session with one corner counts from the register nearest that corner's own mean. At the engine the
# two differ by up to 10 ps of hold at the north lanes' registers, so this session loads one corner
# and one mode, and lists each end whose hold slack is under the level's margin for the next stage.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set corner $::env(HOLD_CORNER)
set mode $::env(HJE_MODE)
set stage $::env(HOLD_STAGE)

read_libraries $corner
read_db $build_dir/$stage.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]
# The stage's own SPEF, or the finishing stage's file of this corner
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  read_spef $build_dir/final_$corner.spef
}

set ends [find_timing_paths -path_delay min -slack_max $CORNER_HOLD_MARGIN -group_path_count 100000 \
  -endpoint_path_count 1]
file mkdir $build_dir/hold
set file [open $build_dir/hold/${stage}_${corner}_$mode.tsv w]
puts $file "# Hold ends under $CORNER_HOLD_MARGIN ps at the $corner corner in $mode mode, $stage stage"
foreach path $ends {
  puts $file [format "%s\t%s\t%.3f" [get_full_name [get_property $path endpoint]] $corner \
    [get_property $path slack]]
}
close $file
puts [format "Hold ends: %d under %.1f ps at the %s corner in %s mode, worst %.2f ps" [llength $ends] \
  $CORNER_HOLD_MARGIN $corner $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
