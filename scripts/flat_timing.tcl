# Flat timing across the hierarchy

source scripts/flat_load.tcl
puts "Timing $::env(FLAT_TOP) flat at the $corner corner"

# Find timed nets without parasitics, leaving out constants, ideal clocks and nets with no load
set listing $build_dir/logs/flat_unannotated_$corner.txt
report_parasitic_annotation -report_unannotated > $listing
set missing {}
set file [open $listing]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin eq "" && [set port [lindex [get_ports -quiet $name] 0]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    error "unparsed line in $listing: $line"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  if {!$clock_tree && [sta::is_clock $pin]} {
    continue
  }
  lappend missing $name
}
close $file
foreach name [lrange $missing 0 9] {
  puts "  no parasitics on the net of $name"
}
judge flat_parasitics [expr {[llength $missing] == 0}] "[llength $missing] timed nets without parasitics"

# Worst slack by side
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set clocks [expr {$clock_tree ? "propagated clocks" : "ideal clocks"}]
judge flat_setup_$corner [expr {$setup >= 0}] [format "worst setup slack %.2f ps, total %.2f ps, %s corner, %s" \
  $setup $setup_total $corner $clocks]
judge flat_hold_$corner [expr {$hold >= 0}] [format "worst hold slack %.2f ps, total %.2f ps, %s corner, %s" \
  $hold $hold_total $corner $clocks]

# Write the worst paths for the runs record
set report [report_path $level flat_timing_$corner]
set lines [list "run commit $::env(RUN_COMMIT), $corner corner, $clocks"]
foreach input [lsort -unique [concat $::env(FLAT_NETLISTS) [dict values [string map [list @corner@ $corner] $::env(FLAT_SPEFS)]]]] {
  set stamp [clock format [file mtime $input] -format "%Y-%m-%d %H:%M" -gmt 1]
  lappend lines "input $input of $stamp"
}
lappend lines [format "flat_setup %.2f ps, total %.2f ps" $setup $setup_total]
lappend lines [format "flat_hold %.2f ps, total %.2f ps" $hold $hold_total]
lappend lines "flat_parasitics [llength $missing] timed nets without parasitics"
write_report $report $lines
sta::redirect_file_append_begin $report
puts "\nWorst setup endpoints"
report_checks -path_delay max -group_path_count 20 -format end
puts "\nWorst hold endpoints"
report_checks -path_delay min -group_path_count 20 -format end
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 2
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 2
sta::redirect_file_end

if {$failures} {
  puts "Flat timing at the $corner corner: $failures failed"
  exit 1
}
puts "Flat timing at the $corner corner: all passed"
exit 0
