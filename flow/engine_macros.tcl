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
# input stage in the east region and the register file in the south strip. The fences are exclusive,
# because global placement left the members of inclusive ones in the spine.
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set west_right [expr {$core_left + [dict get $plan west_width]}]
set upper_top [expr {$core_bottom + [lindex [dict get $plan u_slice_0] 1] + [dict get $plan slice_height]}]
set lower_bottom [expr {$core_bottom + [lindex [dict get $plan u_slice_2] 1]}]
set fences [list \
  north_strip $UNIT_FENCE_NORTH [list $core_left $upper_top $west_right $core_top] \
  east_region $UNIT_FENCE_EAST [list $west_right $core_bottom $core_right $core_top] \
  south_strip $UNIT_FENCE_SOUTH [list $core_left $core_bottom $west_right $lower_bottom]]

foreach {fence_name pattern box} $fences {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $fence_name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "Macro placement: fence $fence_name matches no instance of $pattern"
  }
  puts [format "Macro placement: fence %-12s %6d instances in %.2f %.2f %.2f %.2f" $fence_name $members \
    $x0 $y0 $x1 $y1]
}
