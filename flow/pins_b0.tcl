# Pin placement from the engine's pins

source $::env(FLOW_DIR)/common.tcl
load_stage 3_taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Read the outline and signal pins of the engine's pin stage
set source_def $::env(PIN_DEF)
set file [open $source_def]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> source_dbu]} {
  error "Pin placement: no units in $source_def"
}
if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $text -> x0 y0 x1 y1]} {
  error "Pin placement: no die area in $source_def"
}
set source_width [expr {double($x1 - $x0) / $source_dbu}]
set source_height [expr {double($y1 - $y0) / $source_dbu}]
if {![regexp {\nPINS ([0-9]+) ;(.*?)\nEND PINS} $text -> declared section]} {
  error "Pin placement: no pins in $source_def"
}
puts [format "Pin placement: %s pins of a die %.3f x %.3f um in %s" $declared $source_width $source_height $source_def]
if {abs($source_height - $die_height) > 0.0005} {
  error [format "Pin placement: the die is %.3f um high, the pins' die %.3f um" $die_height $source_height]
}

# Place each pin on the same edge, at the same distance from the west and south edges, but those of
# the east edge, which keep their height and their distance from the east edge
set shift [expr {$source_width - $die_width}]
set counts {top 0 bottom 0 right 0}
set placed {}
set statements [lrange [split [string map {"\n" " "} $section] ";"] 0 end-1]
foreach statement $statements {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name]} {
    error "Pin placement: unread pin in $source_def: [string trim $statement]"
  }
  if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} {
    continue
  }
  set shapes [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement]
  if {[llength $shapes] != 6 || ![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+N\M} $statement -> - x y]} {
    error "Pin placement: $name is not one shape placed north in $source_def"
  }
  lassign $shapes - layer left bottom right top
  set center_x [expr {double($x + ($left + $right) / 2.0 - $x0) / $source_dbu}]
  set center_y [expr {double($y + ($bottom + $top) / 2.0 - $y0) / $source_dbu}]
  set size [list [expr {double($right - $left) / $source_dbu}] [expr {double($top - $bottom) / $source_dbu}]]

  # Find the nearest edge of the source die
  set distances [list left $center_x right [expr {$source_width - $center_x}] \
    bottom $center_y top [expr {$source_height - $center_y}]]
  set edge left
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  if {$edge eq "left"} {
    error "Pin placement: $name is on the west edge of $source_def, and the revision has no west pins"
  }
  if {$edge eq "right"} {
    set center_x [expr {$center_x - $shift}]
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "Pin placement: the design has no port $name of $source_def"
  }
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
  dict incr counts $edge
  dict set placed $name 1
}

# Stop on a port that the source left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "Pin placement: $source_def has no pin for port [$bterm getName]"
  }
}
dict for {edge count} $counts {
  puts "Pin placement: $count pins on $edge"
}
puts [format "Pin placement: east pins moved %.3f um west onto the east edge at %.3f um" $shift $die_width]

save_stage 4_pins
