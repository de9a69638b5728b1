# Detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 8_stitch
set reports $build_dir/reports
file mkdir $reports

detailed_placement
optimize_mirroring

# Size and buffer the paths that placement left short of the clock
# Long wires dominate what is left once the logic is pipelined, and they need buffers and drive
# strength rather than registers. Thresholds stay as synthesis chose them, to hold the SLVT share.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_vt_swap
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.rpt
puts "Placement: check_placement found no fault"

save_stage place
write_verilog $build_dir/place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_wns
report_tns
report_wns > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format summary > $reports/place_worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/place_paths.rpt
report_design_area

# Report the utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set summary [format "Placement: %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $utilization]
puts $summary
set file [open $reports/place_summary.rpt w]
puts $file $summary
close $file
