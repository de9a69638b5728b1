# Hold padding at the ends that the sessions of one corner found short (flow/hold_ends.tcl), then at
# those that this session still reads short
#
# Each listed end gets buffers on its shortest path, in front of the input pin of that path with most
# setup slack that a buffer fits, until its hold slack in this session has risen by the largest shortfall that any corner
# and mode gave it. A buffer that would leave that pin's setup slack under the routed setup margin
# comes out again. Where no buffer fits, the cells of the path take their twins of a higher threshold
# voltage, one at a time, under the same margin, and an end that neither closes is reported as still
# short.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage eco {slow fast} $build_dir/eco.spef
set block [ord::get_db_block]
set reports $build_dir/reports

# Setup slack that a pad or a swap must leave: the routed margin
set pad_setup_margin $ROUTED_SETUP_MARGIN

# Largest shortfall of each end over the listed corners and modes
set short {}
set files [glob -nocomplain $build_dir/hold/eco_*.tsv]
set corners $::env(HOLD_CORNERS)
if {[llength $files] != [llength $corners] * 3} {
  error "expected the hold ends of [llength $corners] corners in three modes, found [llength $files] lists"
}
foreach path $files {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] pin corner slack
    set need [expr {$CORNER_HOLD_MARGIN - $slack}]
    if {![dict exists $short $pin] || [dict get $short $pin] < $need} {
      dict set short $pin $need
    }
  }
  close $file
}
puts "Hold padding: [dict size $short] ends short at some corner"

# Note every cell's place and kind, so that the wires of moved, resized and new cells can be taken up
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set added 0
set open_ends {}

# Time a trial buffer of one kind in front of a pin, and take it out again: the setup slack left at
# the pin and the hold slack gained at the end
proc trial_pad {at end master} {
  set before [get_property $end slack_min]
  set cell [insert_buffer -buffer_cell $master -load_pins [list $at] -buffer_name hold_trial \
    -net_name hold_trial_net]
  set name [get_full_name $cell]
  set result [list [get_property $at slack_max] [expr {[get_property $end slack_min] - $before}]]
  if {[get_cells -quiet $name] eq ""} {
    error "the trial buffer $name is not in the design"
  }
  remove_buffers $name
  return $result
}

# The input pins along the end's shortest path, the end first, with the setup slack of each; a buffer
# in front of one of them delays every path through it, so the one with most setup slack costs least
proc path_inputs {end} {
  set paths [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
  set inputs {}
  foreach point [lreverse [get_property [lindex $paths 0] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend inputs [list $pin [get_property $pin slack_max]]
  }
  return $inputs
}

# The driving cells along the end's shortest path, the end's driver first
proc path_cells {end} {
  set paths [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  foreach point [lreverse [get_property [lindex $paths 0] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [list [get_cells -of_objects $pin] $pin]
  }
  return $cells
}

# The same cell in the next higher threshold voltage, if the libraries hold it
proc higher_vt {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $master]} {
      set twin [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$twin] ne ""} {
        return $twin
      }
    }
  }
  return ""
}

# Pad one end until its hold slack in this session has risen by the shortfall given
proc pad_end {name need} {
  global added swapped open_ends pad_setup_margin HOLD_PAD_MAX HOLD_PAD_BUFFERS
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  set hold_before [get_property $end slack_min]
  set gain 0.0
  set count 0
  # Each round pads in front of an input pin of the shortest path, trying the pins from most setup
  # slack down, with the buffer of least delay that closes the end, else the one of most delay that
  # keeps setup above the margin
  while {$gain < $need && $count < $HOLD_PAD_MAX} {
    set best ""
    foreach input [lsort -real -decreasing -index 1 [path_inputs $end]] {
      set at [lindex $input 0]
      foreach master $HOLD_PAD_BUFFERS {
        lassign [trial_pad $at $end $master] setup step
        if {$setup < $pad_setup_margin} {
          break
        }
        set best [list $at $master]
        if {$gain + $step >= $need} {
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best at master
    insert_buffer -buffer_cell $master -load_pins [list $at] -buffer_name hold_pad -net_name hold_pad_net
    incr count
    incr added
    set gain [expr {[get_property $end slack_min] - $hold_before}]
  }
  # Where no buffer closes the end, each cell of its shortest path, from the end back, takes its twin
  # of the next higher threshold voltage while the setup slack through the cell stays above the
  # margin. A swap costs setup about twice the hold that it gains, as a buffer does, but in steps of
  # a few picoseconds, where the least buffer takes 12 ps or more at the fast corner.
  set swaps 0
  set tried {}
  while {$gain < $need} {
    set done 0
    foreach entry [path_cells $end] {
      lassign $entry cell pin
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set twin [higher_vt $master]
      if {$twin eq "" || [dict exists $tried $cell_name,$twin]} {
        continue
      }
      dict set tried $cell_name,$twin 1
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      if {[get_property $pin slack_max] < $pad_setup_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swaps
      incr swapped
      set done 1
      break
    }
    if {!$done} {
      break
    }
    set gain [expr {[get_property $end slack_min] - $hold_before}]
  }
  if {$gain < $need} {
    lappend open_ends $name
  }
  puts [format "Hold padding: %s short by %.2f ps, %d buffers, %d swaps, %.2f ps gained, setup %.2f ps" $name \
    $need $count $swaps $gain [get_property $end slack_max]]
}

set swapped 0
dict for {name need} $short {
  pad_end $name $need
}

# Pad the ends that this session, which holds both corners, still reads under the margin. It counts
# the port delays from another reference register than the sessions of one corner, and read the
# north lanes' m_axis_tready ends 3 ps worse than they did after the last padding.
set session_ends [find_timing_paths -path_delay min -slack_max $CORNER_HOLD_MARGIN -group_path_count 1000 \
  -endpoint_path_count 1]
puts "Hold padding: [llength $session_ends] ends under $CORNER_HOLD_MARGIN ps in this session"
foreach path $session_ends {
  set end [get_property $path endpoint]
  pad_end [get_full_name $end] [expr {$CORNER_HOLD_MARGIN - [get_property $path slack]}]
}
puts "Hold padding: $added buffers, $swapped cells swapped to a higher threshold voltage, [llength $open_ends] ends still short"
detailed_placement

# Take up the wires of every net on a moved, resized or new cell for the router to lay again
set nets {}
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
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Hold padding: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_hold_drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

save_stage eco_hold
extract_def $build_dir/eco_hold.def $build_dir/eco_hold.spef eco_hold
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_hold.spef
}
puts [format "Hold padding: worst setup slack %.2f ps, worst hold slack %.2f ps after" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
