# Mode constraints for hand-off

source $::env(FLOW_DIR)/common.tcl
set corner $::env(HANDOFF_CORNER)
set summary $::env(HANDOFF_SUMMARY)

# Read the routed netlist and its parasitics
read_libraries $corner
read_verilog $build_dir/final.v
link_design $DESIGN_NAME
read_spef $build_dir/final_$corner.spef

# Read the level's own constraints with the tree built, or a written file alone
if {[info exists ::env(HANDOFF_PROJECT_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_PROJECT_SDC)
  set_propagated_clock [all_clocks]
  set origin "$::env(HANDOFF_PROJECT_SDC) in $::env(HJE_MODE) mode"
} else {
  unset -nocomplain ::env(HJE_MODE)
  read_sdc $::env(HANDOFF_SDC)
  set origin $::env(HANDOFF_SDC)
}

# Record the figures that both sessions must share
set file [open $summary w]
puts $file "# $DESIGN_NAME at the $corner corner from $origin"
foreach {check side} {setup max hold min} {
  puts $file [format "%s worst slack: %.4f ps" $check [worst_slack -$side]]
  puts $file [format "%s total negative slack: %.4f ps" $check [total_negative_slack -$side]]
}
close $file
report_check_types -max_delay -min_delay -recovery -removal -digits 4 >> $summary
report_checks -path_delay max -group_path_count 20 -format end -digits 4 >> $summary
report_checks -path_delay min -group_path_count 20 -format end -digits 4 >> $summary
check_setup -verbose >> $summary
puts [format "Hand-off: %s, %s corner, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  $origin $corner [worst_slack -max] [worst_slack -min]]

# Write the constraints as plain commands, headed by the units that they are given in
if {[info exists ::env(HANDOFF_OUT)]} {
  set out $::env(HANDOFF_OUT)
  write_sdc -digits 4 $out.body
  set body [open $out.body]
  set file [open $out w]
  puts $file "# $DESIGN_NAME constraints in $::env(HJE_MODE) mode, written from the routed netlist"
  puts $file "set_units -time ps -capacitance fF"
  fcopy $body $file
  close $body
  close $file
  file delete $out.body
  puts "Hand-off: wrote $out"
}
