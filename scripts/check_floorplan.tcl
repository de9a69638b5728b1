# Floorplan check

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform_dir $::env(PLATFORM_DIR)
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) flow
}
set failures 0

# Print one figure and whether it meets its target
proc judge {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Read the settings, in which a revision names the level that it lays out
puts "Checking the $level floorplan in $def_file"
source $::env(CHECK_SETTINGS)
set design [expr {[info exists DESIGN_LEVEL] ? $DESIGN_LEVEL : $level}]

# Targets
set utilization_target [dict get {slice 62.0 dispatch 60.0 engine {}} $design]
set utilization_tolerance 2.0
set least_halo 1.0
set top_layer [dict get {slice M5 dispatch M5 engine M7} $design]
set west_share 0.9
set channel_limit 12.0

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $BLOCKS {
  read_lef $::env(BUILD_ROOT)/$block/views/[dict get $BLOCK_CELLS $block].lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
# Turn database units into microns
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Print the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set frozen_width [expr {[info exists A0_DIE_WIDTH] ? $A0_DIE_WIDTH : $die_width}]
set die_height [um [$die dy]]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [um [$core dx]] [um [$core dy]]]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced of [expr {$cell_count + [llength $macros]}] instances unplaced"

# Judge the utilization
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "%.1f%% (%d cells, %.1f um2 over %.1f um2)" $utilization $cell_count $cell_area $free_area]
if {$utilization_target eq ""} {
  puts "INFO utilization: $text"
} else {
  judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "$text, target $utilization_target% within $utilization_tolerance"
}

# Write the utilization where the README's table takes it
if {[info exists ::env(CHECK_REPORT)]} {
  set stamp [clock format [file mtime $def_file] -format "%Y-%m-%d %H:%M" -gmt 1]
  set file [open $::env(CHECK_REPORT) w]
  puts $file "run commit $::env(RUN_COMMIT), $def_file of $stamp"
  puts $file "utilization $text"
  close $file
}

# Find rows and macros in a keep-out
lassign $MACRO_HALO halo_x halo_y
judge halo_setting [expr {$halo_x >= $least_halo && $halo_y >= $least_halo}] \
  "halo $halo_x x $halo_y um, at least $least_halo"
set intruders 0
set reach_x [expr {round($halo_x * $dbu)}]
set reach_y [expr {round($halo_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y1 [expr {[$box yMax] + $reach_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      incr intruders
    }
  }
}
judge keep_outs [expr {$intruders == 0}] "$intruders rows or macros within the halo of [llength $macros] macros"

# Give the side on which a port belongs
proc expected_side {level name} {
  if {![regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit]} {
    set base $name
  }
  switch $level {
    slice {
      return bottom
    }
    dispatch {
      if {[string match in_* $base]} {
        return right
      }
      set widths {out_valid 1 out_credit 1 out_key 32 out_row 32 out_slot 13}
      if {[dict exists $widths $base]} {
        if {$bit eq ""} {
          set bit 0
        }
        return [expr {$bit / [dict get $widths $base] < 4 ? "top" : "bottom"}]
      }
      return bottom
    }
    engine {
      if {[string match s_axis_* $base]} {
        return right
      }
      if {[string match m_axis_* $base]} {
        return top
      }
      return bottom
    }
  }
}

# Judge the pin sides
set misplaced 0
set beyond_west 0
set high_pins 0
set sides {left 0 right 0 top 0 bottom 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {!$supply && [$tech findLayer $layer] ne "NULL" && \
          [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        incr high_pins
      }
      if {$supply} {
        continue
      }
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0 - [um [$die xMin]]}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0 - [um [$die yMin]]}]
      set distances [list left $x right [expr {$die_width - $x}] bottom $y top [expr {$die_height - $y}]]
      set side left
      foreach {edge distance} $distances {
        if {$distance < [dict get $distances $side]} {
          set side $edge
        }
      }
      dict incr sides $side
      if {$side ne [expected_side $design $name]} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "  $name is on the $side edge"
        }
      }
      if {$design eq "engine" && $side in {top bottom} && $x > $west_share * $frozen_width} {
        incr beyond_west
      }
    }
  }
}
judge pin_sides [expr {$misplaced == 0 && [dict get $sides left] == 0}] \
  "$misplaced pins off their side; west [dict get $sides left], east [dict get $sides right], north [dict get $sides top], south [dict get $sides bottom]"
if {$design eq "engine"} {
  judge west_pins [expr {$beyond_west == 0}] [format "%d north or south pins beyond %.0f%% of the A0 width, %.3f um" \
    $beyond_west [expr {100 * $west_share}] [expr {$west_share * $frozen_width}]]
}

# Judge the routing layers
judge routing_layers [expr {$MAX_ROUTING_LAYER eq $top_layer && $high_pins == 0}] \
  "signals $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, $high_pins signal pins above $top_layer, target M1 to $top_layer"

# Judge the macro columns
if {$design eq "slice"} {
  set columns {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![regexp $SUB_BANK_PATTERN [$macro getName] -> sub_bank]} {
      judge macro_names 0 "[$macro getName] names no sub-bank"
      continue
    }
    dict lappend columns "$master $sub_bank [um [[$macro getBBox] xMin]]" $macro
  }
  set wrong 0
  set pairs 0
  foreach master {fakeram_256x64 fakeregfile_128x64} {
    foreach sub_bank [lsort -unique [lmap key [dict keys $columns] {lindex $key 1}]] {
      set keys [lsort -real -index 2 [lmap key [dict keys $columns] {
        if {[lindex $key 0] ne $master || [lindex $key 1] ne $sub_bank} continue
        set key
      }]]
      if {[llength $keys] != 2} {
        incr wrong
        puts "  sub-bank $sub_bank has [llength $keys] columns of $master"
        continue
      }
      incr pairs
      lassign $keys west east
      foreach macro [dict get $columns $west] {
        if {[$macro getOrient] ne "MY"} {
          incr wrong
          puts "  [$macro getName] is [$macro getOrient] in a west column"
        }
      }
      foreach macro [dict get $columns $east] {
        if {[$macro getOrient] ne "R0"} {
          incr wrong
          puts "  [$macro getName] is [$macro getOrient] in an east column"
        }
      }
      set west_edge [um [[[lindex [dict get $columns $west] 0] getBBox] xMax]]
      set east_edge [lindex $east 2]
      if {$east_edge <= $west_edge} {
        incr wrong
        puts "  sub-bank $sub_bank has no $master channel"
      } else {
        puts [format "  sub-bank %s %s channel %.3f um" $sub_bank $master [expr {$east_edge - $west_edge}]]
      }
    }
  }
  judge macro_orientation [expr {$wrong == 0 && $pairs > 0}] "$pairs column pairs, $wrong faults"
}

# Judge the slices and channels
if {$design eq "engine"} {
  set dispatch [$block findInst u_dispatch]
  set spine [expr {([um [[$dispatch getBBox] yMin]] + [um [[$dispatch getBBox] yMax]]) / 2.0}]
  set wrong 0
  foreach {name orient} {u_slice_0 R0 u_slice_1 R0 u_slice_2 MX u_slice_3 MX} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set facing [expr {$orient eq "R0" ? [um [$box yMin]] >= $spine : [um [$box yMax]] <= $spine}]
    if {[$inst getOrient] ne $orient || !$facing} {
      incr wrong
    }
    puts [format "  %s %s at %.3f %.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
  judge slice_orientation [expr {$wrong == 0}] "$wrong slices off R0 above or MX below the spine"
  set widest 0.0
  foreach {west east} {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set gap [expr {[um [[[$block findInst $east] getBBox] xMin]] - [um [[[$block findInst $west] getBBox] xMax]]}]
    set widest [expr {max($widest, $gap)}]
  }
  foreach {lower upper} [list [$block findInst u_slice_2] $dispatch $dispatch [$block findInst u_slice_0]] {
    set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    set widest [expr {max($widest, $gap)}]
  }
  judge channels [expr {$widest >= 0.0 && $widest <= $channel_limit}] \
    [format "%.3f um at most between the slices and the dispatch, limit %.1f" $widest $channel_limit]
}

# Count the flops by kind
set scan 0
set plain 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFFASRHQN* $master]} {
    incr asynchronous
    if {![info exists RESET_SYNC_PATTERN] || ![string match $RESET_SYNC_PATTERN [$inst getName]]} {
      incr plain
      puts "  [$inst getName] has an asynchronous reset outside a reset synchronizer"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
judge scan_flops [expr {$plain == 0}] "$scan scan flops, $asynchronous in reset synchronizers, $plain plain"

if {$failures} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
exit 0
