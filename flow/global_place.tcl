# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 6_scan

set block [ord::get_db_block]

# Hold the reset synchronizers beside their reset pins
# The reset budget leaves about 30 ps from the pin to the synchronizer, so its flops stand in a
# bottom row at the pin, one row for each pin, and are freed again for legalization.
set anchored {}
if {[info exists RESET_ANCHORS]} {
  set rows [$block getRows]
  set row_index 0
  foreach {port patterns} $RESET_ANCHORS {
    set row [lindex $rows $row_index]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {$row_x + (([$pin_box xMin] - $row_x) / $site_width) * $site_width}]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] < 0} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      lappend anchored $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "Global placement: synchronizers of %s held at %.2f um" $port \
      [expr {double([$pin_box xMin]) / [$block getDbUnitsPerMicron]}]]
    incr row_index
  }
}

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Release the fences
# Global placement has put their members where the floorplan wants them. Repair buffers join no fence
# and would be pushed out of a fenced area, far from the cells that they serve, so from here on every
# cell may stand anywhere.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair slew and load
estimate_parasitics -placement
repair_design

save_stage 7_global
