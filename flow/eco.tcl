# Setup and hold repair on the routed database

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
# Time the routed wires as the finishing stage will extract them, from the routed stage's DEF before
# the constraints are read
extract_def $build_dir/route.def $build_dir/eco.spef eco
load_stage route {slow fast} $build_dir/eco.spef
set reports $build_dir/reports
set block [ord::get_db_block]

# Extract the changed database again
proc extract_routed {} {
  write_def $::build_dir/eco_extract.def
  extract_def $::build_dir/eco_extract.def $::build_dir/eco.spef eco
  file delete $::build_dir/eco_extract.def
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/eco.spef
  }
}
proc worst_slacks {} {
  set slacks {}
  foreach check {max min} {
    lappend slacks [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene $check}]]
  }
  return $slacks
}
lassign [worst_slacks] setup_slack hold_slack
puts [format "Routed repair: worst setup slack %.2f ps, worst hold slack %.2f ps before" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

if {$setup_slack < $ROUTED_SETUP_MARGIN * 1e-12 || $hold_slack < $ROUTED_HOLD_MARGIN * 1e-12} {
  # Note where every cell stands and what it is, so that the wires of moved, resized and new cells
  # can be taken up
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets {}

  global_route -start_incremental
  if {$setup_slack < $ROUTED_SETUP_MARGIN * 1e-12} {
    # Hold buffers that the repair after the clock tree put on a path that now misses setup, where
    # the routed tree left hold slack beyond the margin and a buffer's delay at the fast corner, come
    # out; the repair of hold below pads again wherever that was too much. Repair does not take out
    # hold buffers itself.
    set released {}
    set paths [find_timing_paths -path_delay max -slack_max $ROUTED_SETUP_MARGIN -group_path_count 1000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set best ""
      set best_slack [expr {$ROUTED_HOLD_MARGIN + $HOLD_BUFFER_DELAY}]
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq "" || ![string match hold* [get_full_name $inst]]} {
          continue
        }
        if {[dict exists $released [get_full_name $inst]]} {
          set best ""
          break
        }
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set hold_through [get_property $output slack_min]
        if {$hold_through >= $best_slack} {
          set best [get_full_name $inst]
          set best_slack $hold_through
        }
      }
      if {$best ne ""} {
        dict set released $best $best_slack
      }
    }
    dict for {name hold_through} $released {
      puts [format "Routed repair: hold buffer %s out, %.2f ps of hold through it" $name $hold_through]
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] 1
        }
      }
    }
    if {[dict size $released] > 0} {
      remove_buffers {*}[dict keys $released]
    }
    # A clock gate whose enable still misses setup takes its SLVT twin, whose setup time at the slow
    # corner is about 20 ps shorter; the repair leaves clock gates alone
    set gates {}
    foreach path [find_timing_paths -path_delay max -slack_max $ROUTED_SETUP_MARGIN -group_path_count 1000 \
        -endpoint_path_count 1] {
      set inst [get_cells -of_objects [get_property $path endpoint]]
      set master [get_property $inst ref_name]
      if {[regsub {^(ICG.*)_(R|L)$} $master {\1_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
        dict set gates [get_full_name $inst] $twin
      }
    }
    dict for {name twin} $gates {
      puts [format "Routed repair: clock gate %s to %s, %.2f ps of setup at its enable" $name $twin \
        [get_property [get_pins $name/ENA] slack_max]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }

    # Larger cells on what still misses, with no cell moves
    repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN -hold_margin $ROUTED_HOLD_MARGIN \
      -sequence {size swap}
  }
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN -setup_margin 0
  detailed_placement

  # Take up the wires of every net on a moved, resized or new cell, and of the nets that a removed
  # buffer joined, for the router to lay again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set nets [lmap name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set net
  }]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routed repair: [llength $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

  extract_routed
  lassign [worst_slacks] setup_slack hold_slack
  puts [format "Routed repair: worst setup slack %.2f ps, worst hold slack %.2f ps after" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
}

save_stage eco
