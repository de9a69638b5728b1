# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 7_global
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Give the center of a box
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Give the net of a port, made if it has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: the level has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Give the driving pin of a net, or nothing
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Count the chains. The level's own chains take the highest bits of the scan ports, and the bits
# below them belong to the partitions.
set chain_count [package_constant $SCAN_CHAIN_CONSTANT]
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
set first_bit [expr {$port_count - $chain_count}]
if {$first_bit < 0} {
  error "Scan: $chain_count chains declared, but only $port_count scan_in ports"
}
puts "Scan: $chain_count chains on scan_in\[$first_bit\] to scan_in\[[expr {$port_count - 1}]\]"

# Collect the scan flops with their centers. The synchronizers have no SI pin.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[info exists RESET_SYNC_PATTERN] && [string match $RESET_SYNC_PATTERN [$inst getName]]} {
    error "Scan: the synchronizer flop [$inst getName] is a scan flop"
  }
  lappend flops [list $inst {*}[center [$inst getBBox]]]
}
set flop_count [llength $flops]

# Hold every chain to the specification's limit
set chain_limit 1500
if {$flop_count > $chain_count * $chain_limit} {
  error "Scan: $flop_count flops do not fit $chain_count chains of $chain_limit"
}

# Pair the regions, west to east, with the chains in the order of their scan_in pins
set die [$block getDieArea]
set port_y 0.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  lassign [center [[lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]] x y
  lappend chains [list $bit $x]
  set port_y [expr {$port_y + $y / $chain_count}]
}
set chains [lsort -real -index 1 $chains]
set from_south [expr {$port_y < ([$die yMin] + [$die yMax]) / 2.0}]

# Split the flops by x into regions of equal count
set flops [lsort -real -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set start 0
set orders {}
for {set region 0} {$region < $chain_count} {incr region} {
  set size [expr {$base + ($region < $extra)}]
  set members [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  # Walk the west half away from the ports and the east half back, each in a serpentine of bands.
  # A band is sqrt(3 H w / n) high, which balances the crossing of each band against the steps
  # between flops inside it.
  set half [expr {$size / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] \
      outward [list $from_south [expr {!$from_south}]] {
    if {![llength $part]} {
      continue
    }
    set xs [lmap flop $part {lindex $flop 1}]
    set ys [lmap flop $part {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, $row_height)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, $row_height)}]
    set band [expr {max($row_height, sqrt(3.0 * $height * $width / [llength $part]))}]
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set index [expr {int(($y - $y0) / $band)}]
      if {!$outward} {
        set index [expr {-$index}]
      }
      set along [expr {$index % 2 ? -($x - $x0) : $x - $x0}]
      lappend keyed [list $inst $index $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  lappend orders $order
}

# Find the pin that a chain must drive: back from its scan_out port through buffers and the scan
# output gate to the pin that is still tied
proc chain_end {name} {
  set sink [$::block findBTerm $name]
  set net [port_net $name]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "Scan: nothing drives $name"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $sink $inst]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set sink [$inst findITerm A]
    } elseif {[info exists ::SCAN_OUT_GATE_PATTERN] && [string match $::SCAN_OUT_GATE_PATTERN [$inst getName]]} {
      set sink [$inst findITerm A]
    } else {
      error "Scan: $name is driven by [$inst getName] ($master), not by a tied chain end"
    }
    set net [$sink getNet]
  }
}

# Stitch each chain from its scan_in port through its flops to its scan_out port
set rows {}
set longest 0
foreach chain $chains order $orders {
  set bit [lindex $chain 0]
  set previous [port_net "scan_in\[$bit\]"]
  if {[llength [$previous getITerms]]} {
    error "Scan: scan_in\[$bit\] already has loads"
  }
  set point [center [[lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]]
  set wire 0.0
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    lassign $point x0 y0
    set point [center [$flop getBBox]]
    set wire [expr {$wire + abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      $output connect $previous
    }
  }
  lassign $point x0 y0
  lassign [center [[lindex [[$block findBTerm "scan_out\[$bit\]"] getBPins] 0] getBBox]] x1 y1
  set wire [expr {($wire + abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
  lassign [chain_end "scan_out\[$bit\]"] sink tie
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  # Every flop inverts, so an odd chain gives its input back inverted
  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  dict set rows $bit [list $length [expr {$length % 2 ? "yes" : "no"}] [format %.0f $wire] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "Scan: $flop_count flops on $chain_count chains, longest $longest, limit $chain_limit"

# Take the partitions' chains from their own reports, by the pin that each scan_in bit reaches
proc partition_chain {bit} {
  set net [port_net "scan_in\[$bit\]"]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "Scan: scan_in\[$bit\] reaches [llength $loads] pins, not one partition pin"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      break
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "Scan: scan_in\[$bit\] reaches [$inst getName] ($master), not a partition"
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {![regexp {^scan_in\[([0-9]+)\]$} [[[lindex $loads 0] getMTerm] getName] -> inner]} {
    error "Scan: scan_in\[$bit\] reaches [[[lindex $loads 0] getMTerm] getName] of [$inst getName]"
  }
  set level [lindex [dict keys [dict filter $::BLOCK_CELLS value $master]] 0]
  set file [open $::env(BUILD_ROOT)/$level/reports/scan_chains.rpt]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain length inverting wire first last] \
        && $chain == $inner} {
      return [list $length $inverting $wire [$inst getName]/$first [$inst getName]/$last]
    }
  }
  error "Scan: the $level report has no chain $inner"
}
for {set bit 0} {$bit < $first_bit} {incr bit} {
  dict set rows $bit [partition_chain $bit]
}

# Trace the scan_en tree through buffers and inverters down to its enable pins
proc trace_tree {} {
  set cells {}
  set leaves {}
  set levels 0
  set widest 0
  set front [list [list [port_net scan_en] 0 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth inverted
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
            [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE" || [$inst isBlock]} {
          lappend leaves [list $iterm $inverted]
        } else {
          error "Scan: scan_en reaches [[$iterm getMTerm] getName] of [$inst getName] ($master)"
        }
      }
      set widest [expr {max($widest, $loads)}]
      set levels [expr {max($levels, $depth)}]
    }
    set front $next
  }
  foreach leaf $leaves {
    if {[lindex $leaf 1]} {
      error "Scan: [[[lindex $leaf 0] getInst] getName] sees scan_en inverted"
    }
  }
  return [dict create cells $cells leaves [lmap leaf $leaves {lindex $leaf 0}] levels $levels widest $widest]
}

# Split loads by halves of the longer side into clusters of at most the given size
proc clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clusters [lrange $sorted $half end] $size]]
}

# Take down the scan_en buffers of global placement, whose repairs grow them as long chains of
# repeaters
set tree [trace_tree]
set root [port_net scan_en]
foreach inst [dict get $tree cells] {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Build the tree anew from clusters of nearby enable pins, a buffer at the center of each
set tree_fanout 16
set tree_master [[ord::get_db] findMaster $SCAN_TREE_BUFFER]
set loads [lmap iterm [dict get $tree leaves] {list $iterm {*}[center [$iterm getBBox]]}]
set level 0
while {[llength $loads] > $tree_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [clusters $loads $tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $tree_master scan_en_buffer_${level}_$index]
    $buffer setLocation [expr {round($x - [$tree_master getWidth] / 2.0)}] \
      [expr {round($y - [$tree_master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $next
}
foreach load $loads {
  [lindex $load 0] disconnect
  [lindex $load 0] connect $root
}
global_connect

# Time scan_en as a signal, so that repair sees the slew of its tree, and buffer the long wires of
# the tree and of the chains
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Sum up the tree, with its delay from the port to the latest enable pin
set_input_delay 0 -clock clk [get_ports scan_en]
set latest 0.0
foreach pin [get_pins -hierarchical */SE] {
  set latest [expr {max($latest, [get_property $pin arrival_max])}]
}
set tree [trace_tree]
set tree [format "scan_en tree: %d buffers on %d levels (%d of them clusters), at most %d loads a net, %d enable pins, %.0f ps to the latest" \
  [llength [dict get $tree cells]] [dict get $tree levels] $level [dict get $tree widest] \
  [llength [dict get $tree leaves]] $latest]
puts "Scan: $tree"

# Write the chain report
set file [open $reports/scan_chains.rpt w]
puts $file "Scan chains of $DESIGN_NAME, stitched by location after global placement"
puts $file ""
puts $file [format "%-6s %-7s %-10s %-8s %-50s %s" chain length inverting wire_um first last]
foreach bit [lsort -integer [dict keys $rows]] {
  puts $file [format "%-6s %-7s %-10s %-8s %-50s %s" $bit {*}[dict get $rows $bit]]
}
puts $file ""
puts $file "$flop_count flops on $chain_count chains of the level, longest $longest, limit $chain_limit"
puts $file $tree
close $file

save_stage 8_stitch
