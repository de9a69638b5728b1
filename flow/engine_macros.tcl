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
