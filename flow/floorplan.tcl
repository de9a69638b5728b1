# Floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist, which a revision takes from the level it lays out
read_lefs
read_libraries
read_verilog $::env(BUILD_ROOT)/$DESIGN_LEVEL/synth.v
link_design $DESIGN_NAME
read_constraints

# Sum the cell area as it will stand after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set placed_area [expr {$cell_area * (1.0 + $TAP_ALLOWANCE) * $PLACEMENT_GROWTH}]
puts [format "Floorplan: %d cells, %.1f um2 of cells after the scan swap, %.1f um2 of macros" \
  $cell_count $cell_area $macro_area]

# Size the core, in whole sites and in steps of 2.16 um upward
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    break
  }
}
if {[info exists OUTLINE_TCL]} {
  source $OUTLINE_TCL
} elseif {[info exists CORE_HEIGHT]} {
  set core_width $CORE_WIDTH
  set core_height $CORE_HEIGHT
} else {
  set core_area [expr {$placed_area / ($CORE_UTILIZATION / 100.0) + $macro_area}]
  set core_width $CORE_WIDTH
  set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / 2.16 - 1e-6) * 2.16}]

# Lay out die, core and rows
lassign $CORE_MARGIN bottom top left right
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% planned after placement" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height - $macro_area)}]]

# Lay the routing tracks
source $platform_dir/openRoad/make_tracks.tcl
set_layers

save_stage 1_floorplan
