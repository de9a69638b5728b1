# Clock tree and timing repair

source $::env(FLOW_DIR)/common.tcl
load_stage place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Price clock wires as routed on M5
set_wire_rc -clock -layer M5

# Place the root gate at the clock pin
if {[info exists CTS_ROOT_GATE]} {
  set gate [lindex [get_cells $CTS_ROOT_GATE] 0]
  set pin [[$block findBTerm $CTS_ROOT_PORT] getBBox]
  set core [$block getCoreArea]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMin]) / $dbu}]
  # A level may give the root gate a larger cell, to drive the partition's trunk itself
  if {[info exists CTS_ROOT_GATE_CELL]} {
    replace_cell $gate [lindex [get_lib_cells */$CTS_ROOT_GATE_CELL] 0]
  }
  place_inst -name [get_full_name $gate] -location [list $x $y]
  puts [format "Clock tree: root gate %s (%s) at %.3f %.3f" [get_full_name $gate] [get_property $gate ref_name] $x $y]
  detailed_placement
  # A level may hold the gate there through the tree and the repairs, which otherwise move it towards
  # its loads and put the pin's wire ahead of it
  if {[info exists CTS_ROOT_GATE_HOLD] && $CTS_ROOT_GATE_HOLD} {
    [sta::sta_to_db_inst $gate] setPlacementStatus FIRM
  }
}

# Take the macros' clock pins off the tree builder
set macro_clocks {}
foreach macro $MACRO_CELLS {
  foreach cell [get_cells -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set iterm [sta::sta_to_db_pin $pin]
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins held off the tree"
set macro_leaves {}

# Build the tree
if {[info exists CTS_MAX_SLEW]} {
  set_max_transition -clock_path $CTS_MAX_SLEW [all_clocks]
}
set_cts_config -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -apply_ndr none
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE {*}[tool_args clock_tree_synthesis]

# Hang each macro clock pin on the nearest leaf of its own branch of the tree. The branch is walked
# from the pin's old net through tree buffers only, so a macro never moves behind another gate.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance Inf
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A level that gives its macros a leaf buffer of their own drives each macro pin from a new buffer
  # beside it, in parallel with the leaf buffer it was nearest, so that the macro shares neither the
  # leaf's load nor its wire
  set driver [net_driver $best]
  if {[info exists CTS_MACRO_OWN_LEAF] && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set leaf_input [[[$driver getInst] findITerm A] getNet]
    set name clock_macro_[llength [dict keys $macro_leaves]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CTS_MACRO_OWN_LEAF] $name]
    set own_net [odb::dbNet_create $block ${name}_net]
    $own_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $own_net
    $iterm connect $own_net
    $buffer setLocation [expr {round($x - 2.0 * $dbu)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaves $own_net 1
    puts [format "Clock tree: %s drives %s/%s from the input of leaf %s" $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$driver getInst] getName]]
    continue
  }
  $iterm connect $best
  dict set macro_leaves $best 1
}
global_connect
puts "Clock tree: macro clock pins hung on the register tree"

# Drive each leaf that took macro clock pins with a larger buffer. A register file's two clock pins
# add 50 fF to a leaf of 24 registers, which left its far pins at 62 ps of slew at the typical corner.
if {[info exists CTS_MACRO_LEAF_BUFFER]} {
  set larger [[ord::get_db] findMaster $CTS_MACRO_LEAF_BUFFER]
  set swapped 0
  foreach leaf [dict keys $macro_leaves] {
    set driver [net_driver $leaf]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $larger
      incr swapped
    }
  }
  puts "Clock tree: $swapped leaves with macro clock pins driven by $CTS_MACRO_LEAF_BUFFER"
}

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer every port. Sign-off wants a buffer between each port and its logic, and placement
# leaves some ports without one.
set port_buffer BUFx3_ASAP7_75t_SL
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the ports that buffer_ports leaves out because func mode holds them constant, such as the
# gated scan outputs, since they switch in the test modes
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [regexp {^BUF} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cell [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer \
      -net_name port_net]
  } else {
    set cell [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer \
      -net_name port_net]
  }
  set_dont_touch $cell
  incr added
}
puts "Clock tree: $added constant ports buffered"

# Repair slew and load on the wires that now run from the gates to those buffers at the pins
if {$added} {
  repair_design
}

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $HOLD_MARGIN {*}[tool_args repair_timing]

# Repair hold in the test modes on the paths from the reset ports alone. There test_mode passes the
# raw resets around their synchronizers to registers that the tree clocks late, such as the divider's
# phase register, and these paths exist in no other mode. A full hold repair in these modes would
# also pad the paths that this session's two corners misjudge on the divided clock, at the cost of
# func setup, so each failing end gets a buffer in front of it, a round at a time.
if {[info exists TEST_HOLD_PORTS]} {
  foreach mode {shift capture} {
    set ::env(HJE_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set added 0
    for {set round 0} {$round < 10} {incr round} {
      set ends [find_timing_paths -path_delay min -from [get_ports $TEST_HOLD_PORTS] -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $TEST_HOLD_MARGIN]
      if {![llength $ends]} {
        break
      }
      foreach end $ends {
        insert_buffer -buffer_cell $TEST_HOLD_BUFFER -load_pins [list [get_property $end endpoint]] \
          -buffer_name test_hold -net_name test_hold_net
        incr added
      }
      estimate_parasitics -placement
    }
    puts "Clock tree: $added hold buffers on the reset paths of $mode mode, [llength $ends] ends still under\
      $TEST_HOLD_MARGIN ps"
  }
  set ::env(HJE_MODE) func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.rpt

save_stage cts

# Report the tree and slack at both corners
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_summary cts
report_timing_summary cts
