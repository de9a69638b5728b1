# Detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 7_global
set reports $build_dir/reports
file mkdir $reports

# Give each buffer that placement repair left inside a fence the fence's group. Legalization would
# otherwise push it out of the fence, far from the cells that it serves.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Detailed placement: $joined placed cells joined the fence [$region getName]"
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_check.rpt
puts "Placement: check_placement found no fault"

save_stage place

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
