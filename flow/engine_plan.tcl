# Engine arrangement

# Round onto the grid, leaving exact multiples where they are
proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc grid_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Give the width of a placement site
proc placement_site_width {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::PLACE_SITE]
    if {$site ne "NULL"} {
      return [expr {double([$site getWidth]) / $dbu}]
    }
  }
  error "Floorplan: no site $::PLACE_SITE"
}

# Give the outline and the place of every block
proc engine_plan {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {key cell} {slice hje_slice dispatch hje_dispatch overflow fakeram_256x128} {
    set master [$db findMaster $cell]
    dict set size $key [list [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}]]
  }
  lassign [dict get $size slice] slice_width slice_height
  lassign [dict get $size dispatch] dispatch_width dispatch_height
  lassign $::MACRO_GRID grid_x grid_y
  set channel $::ENGINE_CHANNEL

  # Lay out the west part's columns
  set west_x $::WEST_MARGIN
  set east_x [grid_up [expr {$west_x + $slice_width + $channel}] $grid_x]
  set blocks_end [expr {$east_x + $slice_width}]
  set dispatch_x [grid_down [expr {$blocks_end - $dispatch_width}] $grid_x]
  set west_width [expr {$blocks_end + $channel}]
  set core_width [expr {$west_width / (1.0 - $::EAST_SHARE)}]

  # Cut the core to whole sites within a die width limit, leaving the strip east of the blocks
  if {[info exists ::DIE_WIDTH_LIMIT]} {
    lassign $::CORE_MARGIN - - left right
    set core_width [grid_down [expr {$::DIE_WIDTH_LIMIT - $left - $right}] [placement_site_width]]
    if {$core_width <= $blocks_end + [lindex $::MACRO_HALO 0]} {
      error [format "Floorplan: a core of %.3f um leaves no rows east of the blocks, which end at %.3f um" \
        $core_width $blocks_end]
    }
    set west_width $core_width
  }

  # Stack the rows of blocks
  set lower_y [grid_up $::SOUTH_STRIP $grid_y]
  set spine_y [grid_up [expr {$lower_y + $slice_height + $channel}] $grid_y]
  set upper_y [grid_up [expr {$spine_y + $dispatch_height + $channel}] $grid_y]
  set core_height [expr {$upper_y + $slice_height + $::NORTH_STRIP}]

  # Put the overflow table in the spine, pins east
  lassign [dict get $size overflow] overflow_width overflow_height
  set overflow_x [grid_up [expr {$west_x + $channel}] $grid_x]
  set overflow_y [grid_down [expr {$spine_y + ($dispatch_height - $overflow_height) / 2.0}] $grid_y]

  return [dict create core_width $core_width core_height $core_height west_width $west_width \
    blocks_end $blocks_end slice_height $slice_height \
    u_slice_0 [list $west_x $upper_y R0] u_slice_1 [list $east_x $upper_y R0] \
    u_slice_2 [list $west_x $lower_y MX] u_slice_3 [list $east_x $lower_y MX] \
    u_dispatch [list $dispatch_x $spine_y R0] \
    overflow [list $overflow_x $overflow_y MY]]
}

# Size the core for the floorplan
if {[info exists placed_area]} {
  set plan [engine_plan]
  set core_width [dict get $plan core_width]
  set core_height [dict get $plan core_height]
}
