# Engine block placement

source $::env(FLOW_DIR)/engine_plan.tcl
set plan [engine_plan]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Place the partitions and the overflow table
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_dispatch overflow} {
  lassign [dict get $plan $name] x y orient
  if {$name eq "overflow"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set name [$inst getName]
      }
    }
  }
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]]
}

# Fence the units that belong beside a pin edge: the north output stage in the north strip, the east
# input stage in the east region, the register file, clocking and reset synchronizers in the south
# strip, and the packer, overflow table and sequencer in the spine west of the dispatch. The registers
# that relay signals between the spine and the north strip stand at the spine's top edge, so that
# neither of their wires crosses more than a slice. The fences bind global placement only, which
# releases them once their members stand in place.
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set west_right [expr {$core_left + [dict get $plan west_width]}]
set upper_top [expr {$core_bottom + [lindex [dict get $plan u_slice_0] 1] + [dict get $plan slice_height]}]
set lower_bottom [expr {$core_bottom + [lindex [dict get $plan u_slice_2] 1]}]
# The result lanes' stretches are shares of A0's width where a revision sets it
set lane_width [expr {[info exists A0_DIE_WIDTH] ? $A0_DIE_WIDTH : double([[$block getDieArea] dx]) / $dbu}]
set spine_bottom [expr {$core_bottom + [lindex [dict get $plan u_slice_2] 1] + [dict get $plan slice_height]}]
set spine_top [expr {$core_bottom + [lindex [dict get $plan u_slice_0] 1]}]
set spine_right [expr {$core_left + [lindex [dict get $plan u_dispatch] 0]}]

# Each result lane gets its own part of the north strip under its pins, and the rest of the north
# stage takes the gaps between them
set fences {}
set lane 0
set lane_spans {}
foreach {patterns from to} $NORTH_LANE_FENCES {
  set x0 [expr {$from * $lane_width}]
  set x1 [expr {$to * $lane_width}]
  lappend fences north_lane_$lane $patterns [list [list $x0 $upper_top $x1 $core_top]]
  lappend lane_spans [list $x0 $x1]
  incr lane
}
set gaps {}
set x $core_left
foreach span [lsort -real -index 0 $lane_spans] {
  lassign $span x0 x1
  if {$x0 > $x} {
    lappend gaps [list $x $upper_top $x0 $core_top]
  }
  set x [expr {max($x, $x1)}]
}
if {$x < $west_right} {
  lappend gaps [list $x $upper_top $west_right $core_top]
}
# Without an east region the east input stage takes the east half of the strip east of the blocks,
# between the south and north strips. The half beside the blocks stays free, as the channel there
# does in A0, for the cells between the fences and the blocks' pins or the ports, which global
# placement otherwise pushes out into the channel between the slices, 100 um away.
if {$EAST_SHARE > 0} {
  set east_fence [list east_region $UNIT_FENCE_EAST [list [list $west_right $core_bottom $core_right $core_top]]]
} else {
  set east_left [expr {($core_left + [dict get $plan blocks_end] + $core_right) / 2.0}]
  set east_fence [list east_strip $UNIT_FENCE_EAST [list [list $east_left $lower_bottom $core_right $upper_top]]]
}
lappend fences \
  north_strip $UNIT_FENCE_NORTH $gaps \
  {*}$east_fence \
  south_strip $UNIT_FENCE_SOUTH [list [list $core_left $core_bottom $west_right $lower_bottom]] \
  spine_top $UNIT_FENCE_SPINE_TOP [list [list $core_left [expr {$spine_top - $SPINE_TOP_HEIGHT}] $spine_right $spine_top]] \
  spine $UNIT_FENCE_SPINE [list [list $core_left $spine_bottom $spine_right [expr {$spine_top - $SPINE_TOP_HEIGHT}]]]

foreach {fence_name patterns boxes} $fences {
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $fence_name]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getGroup] eq "NULL" && [lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "Macro placement: fence $fence_name matches no instance of $patterns"
  }
  puts [format "Macro placement: fence %-12s %6d instances in %s" $fence_name $members $boxes]
}

# Add to each fence the logic that serves only its members
# Synthesis names only the registers after their units, so the fences above hold registers alone.
# Walk back from the members' inputs and take each driver whose every load is in the same fence.
set pending {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    lappend pending $inst
  }
}
set added 0
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set group [$inst getGroup]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock]
          || [[$driver getMaster] isSequential]} {
        continue
      }
      set only 1
      foreach output [$driver getITerms] {
        set output_net [$output getNet]
        if {![$output isOutputSignal] || $output_net eq "NULL"} {
          continue
        }
        if {[llength [$output_net getBTerms]]} {
          set only 0
        }
        foreach load [$output_net getITerms] {
          if {$load ne $output && [[$load getInst] getGroup] ne $group} {
            set only 0
          }
        }
      }
      if {$only} {
        $group addInst $driver
        lappend pending $driver
        incr added
      }
    }
  }
}
puts "Macro placement: $added logic cells joined the fences of their registers"
