# Macro placement

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the level's macros
if {[info exists MACRO_PLACEMENT_TCL]} {
  source $MACRO_PLACEMENT_TCL
}

# Fix them and list them
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "Macro placement: [$inst getName] is not placed"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro placement: %-60s %-20s %-4s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr macro_count
}
puts "Macro placement: $macro_count macros"

save_stage 2_macros
