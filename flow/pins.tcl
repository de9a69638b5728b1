# Pin placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Expand NAME[LOW:HIGH] to its bits, or match a glob pattern
proc match_ports {pattern} {
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> name low high]} {
    set ports {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
    return $ports
  }
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    lappend ports [get_full_name $port]
  }
  return $ports
}

# Give each port the first side that names it
set taken {}
foreach {edge from to patterns} $PIN_SIDES {
  set names {}
  foreach pattern $patterns {
    foreach port [match_ports $pattern] {
      if {![dict exists $taken $port]} {
        dict set taken $port $edge
        lappend names $port
      }
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  if {$edge eq "top" || $edge eq "bottom"} {
    set length $die_width
  } else {
    set length $die_height
  }
  set begin [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "Pin placement: [llength $names] pins on $edge from $begin to $end um"
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 2

save_stage 4_pins
