# Clock net wires by layer

source scripts/measure.tcl
set database $::env(MEASURE_DB)

# Open the database with the level's constraints
puts "Clock nets of $level in $database"
read_libraries
load_layout $database
set ::env(HJE_MODE) func
read_sdc $::env(SDC_FILE)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Sum a routed net's length on each layer and count its vias
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set vias 0
  set last {}
  set layer ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last [lrange $point 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      incr vias
    }
  }
  # Check the sum against the database's length, which also counts the router's patches
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set length [$wire getLength]
  if {$total > $length || $length - $total > 0.05 * $length + $::dbu} {
    error "clock net [$net getName]: the decoded wire is $total dbu long, the database gives $length"
  }
  return [list $lengths $vias]
}

# Find the driving pin's place in um
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [format "%.1f %.1f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Measure every clock net
set report [report_path $level clock_wires]
set lines [list "run [run_label $database]"]
set nets [sta::find_all_clk_nets]
if {[llength $nets] == 0} {
  error "no clock net in $database"
}
set totals {}
set total_vias 0
foreach net $nets {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  lassign [layer_lengths $net] lengths vias
  set place [driver_place $net]
  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {double([dict get $lengths $layer]) / $dbu}]
    lappend fields $layer [format %.2f $length]
    dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $length}]
  }
  incr total_vias $vias
  lappend lines "net [string map {\\ ""} [$net getName]] fanout $loads vias $vias at $place $fields"
}

# Sum each layer over the level
set fields {}
foreach layer [lsort [dict keys $totals]] {
  lappend fields $layer [format %.1f [dict get $totals $layer]]
}
puts "  [llength $nets] clock nets, $total_vias vias, um by layer: $fields"
lappend lines "total nets [llength $nets] vias $total_vias $fields"
write_report $report $lines
exit 0
