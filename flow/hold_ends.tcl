# Hold ends of a routed level at one corner and in one mode, timed as the sign-off timing times them
#
# The layout sessions hold the slow and the fast corner together. There the port delays count from
# one reference register for both corners, chosen nearest the mean arrival over the two, where a
# session with one corner counts from the register nearest that corner's own mean. At the engine the
# two differ by up to 10 ps of hold at the north lanes' registers, so this session loads one corner
# and one mode, and lists each end whose hold slack is under the level's margin for the next stage.
# It runs in OpenROAD's own timer, from the stage's DEF, because the constraints' helper ranks the
# registers there as in the sign-off timing, and leaves the memories out, where its branch for the
# place-and-route program chose a memory's clock pin (flow guide, section Hold at one corner).

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set corner $::env(HOLD_CORNER)
set mode $::env(HJE_MODE)
set stage $::env(HOLD_STAGE)

# Clock gates pass the clock in every mode, as in the sign-off timing
set GATES_TIMED 1
read_libraries $corner
read_lefs
read_def $build_dir/$stage.def
# The stage's own SPEF, or the finishing stage's file of this corner, read before the constraints as
# the sign-off timing reads it, since the constraints choose each port's reference register by the
# clock arrivals that the session has then
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  read_spef $build_dir/final_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]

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
