# Clock path stages

source scripts/flat_load.tcl
set partition_levels [expr {[info exists BLOCK_CELLS] ? $BLOCK_CELLS : {}}]

puts "Tracing the latest clock paths of $::env(FLAT_TOP) at the $corner corner"
if {!$clock_tree} {
  error "ideal clocks, so the inputs hold no clock tree to trace"
}
set report [report_path $level clock_stages_$corner]
set lines [list "run commit $::env(RUN_COMMIT), $corner corner, arrivals with the constraints' derates"]
foreach input [lsort -unique [concat $::env(FLAT_NETLISTS) [dict values [string map [list @corner@ $corner] $::env(FLAT_SPEFS)]]]] {
  set stamp [clock format [file mtime $input] -format "%Y-%m-%d %H:%M" -gmt 1]
  lappend lines "input $input of $stamp"
}

# Read each level's clock wires
set layers {}
set wires {}
foreach wire_level [concat $level [dict keys $partition_levels]] {
  set path [report_path $wire_level clock_wires]
  if {![file exists $path]} {
    error "no clock wire table $path of $wire_level"
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^run (.*)} $line -> run]} {
      lappend lines "wires of $wire_level from $run"
    } elseif {[regexp {^net (\S+) fanout ([0-9]+) vias ([0-9]+) at (\S+) (\S+) ?(.*)$} $line -> net fanout vias x y lengths]} {
      dict set wires $wire_level $net [list $fanout $vias $lengths "$x,$y"]
      foreach {layer length} $lengths {
        dict set layers $layer 1
      }
    }
  }
  close $file
  if {![dict exists $wires $wire_level]} {
    error "no clock net in $path"
  }
}
set layers [lsort [dict keys $layers]]

# Find the partition instance and level of a pin
proc scope_of {pin} {
  set parts [split [get_full_name $pin] /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : ""}]
}

proc level_of {scope} {
  if {$scope eq ""} {
    return $::level
  }
  set cell [get_property [get_cells $scope] ref_name]
  foreach {name partition} $::partition_levels {
    if {$partition eq $cell} {
      return $name
    }
  }
  error "$scope is an instance of $cell, which is no partition of $::level"
}

# Look up a net in its level's wire table
proc wire_of {scope net} {
  set name [get_full_name $net]
  if {$scope ne ""} {
    set name [string range $name [string length $scope/] end]
  }
  set name [string map {\\ ""} $name]
  set wire_level [level_of $scope]
  if {![dict exists $::wires $wire_level $name]} {
    error "clock net $name of $wire_level is not in its database's wire table"
  }
  return [dict get $::wires $wire_level $name]
}

# Give arrival and slew in ps
proc arrival {pin rf} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] $rf max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc slew {pin rf} {
  return [sta::time_sta_ui [$pin slew $rf max]]
}

# Follow a cell arc back to its input transition
proc input_transition {input output rf} {
  set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $output] {get_property $edge sense}]]
  if {$senses eq "positive_unate"} {
    return $rf
  } elseif {$senses eq "negative_unate"} {
    return [dict get {rise fall fall rise} $rf]
  }
  error "the clock passes [get_full_name $input] to [get_full_name $output] with sense $senses"
}

# Format a net's wire columns
proc wire_columns {wire} {
  lassign $wire fanout vias lengths place
  set columns [list $place $fanout $vias]
  set total 0.0
  foreach layer $::layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    lappend columns [format %.1f $length]
    set total [expr {$total + $length}]
  }
  lappend columns [format %.1f $total]
  return $columns
}

# Trace a register's latest rising clock path as one row for each stage
proc stages {sink} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] end] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $sink]"
  }
  set pins [lreverse [$path pins]]

  # A generated clock's path starts at its source cell's output, so the master clock's latest path
  # into that cell is put in front of it.
  if {![[lindex $pins 0] is_top_level_port]} {
    set source [lindex $pins 0]
    set master ""
    set latest -Inf
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      if {[llength [get_timing_edges -from $input -to $source]] == 0} {
        continue
      }
      set iterator [sta::Vertex_path_iterator [lindex [$input vertices] end] [input_transition $input $source rise] max]
      while {[$iterator has_next]} {
        set candidate [$iterator next]
        if {[[lindex [$candidate pins] end] is_top_level_port] && [$candidate arrival] > $latest} {
          set master $candidate
          set latest [$candidate arrival]
        }
      }
      $iterator finish
    }
    if {$master eq ""} {
      error "the clock path to [get_full_name $sink] starts at [get_full_name $source], which no port's clock reaches"
    }
    set pins [concat [lreverse [$master pins]] $pins]
  }

  # Find each pin's transition
  set transitions [list rise]
  for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    set next [lindex $pins [expr {$index + 1}]]
    set rf [lindex $transitions 0]
    if {[$pin is_driver] && ![$next is_driver]} {
      set transitions [linsert $transitions 0 $rf]
    } else {
      set transitions [linsert $transitions 0 [input_transition $pin $next $rf]]
    }
  }

  # Take the arrivals
  set arrivals {}
  foreach pin $pins rf $transitions {
    set at [arrival $pin $rf]
    if {[llength $arrivals] && $at < [lindex $arrivals end]} {
      error "the arrival falls from [lindex $arrivals end] to $at ps at [get_full_name $pin]"
    }
    lappend arrivals $at
  }

  set rows {}
  set last [expr {[llength $pins] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    set pin [lindex $pins $index]
    set at [lindex $arrivals $index]
    set input_slew [format %.1f [slew $pin [lindex $transitions $index]]]
    if {$index == 0} {
      set name [get_full_name $pin]
      set master port
      set cell_delay ""
      set output $pin
      set net [get_nets [get_full_name $pin]]
    } else {
      set instance [$pin instance]
      set name [get_full_name $instance]
      set master [get_property $instance ref_name]
      incr index
      set output [lindex $pins $index]
      set cell_delay [format %.1f [expr {[lindex $arrivals $index] - $at}]]
      set net [$output net]
    }
    set load [lindex $pins [expr {$index + 1}]]
    set wire_delay [format %.1f [expr {[lindex $arrivals [expr {$index + 1}]] - [lindex $arrivals $index]}]]
    set scope [scope_of $output]
    lappend rows [list $name $master [format %.1f $at] $input_slew $cell_delay $wire_delay \
      {*}[wire_columns [wire_of $scope $net]]]

    # Add the partition's part of the net
    set inside [scope_of $load]
    if {$inside ne $scope} {
      set port $inside/[lindex [split [get_full_name [$load net]] /] end]
      if {[llength [get_pins -quiet $port]] == 0} {
        error "no partition pin $port on the clock path to [get_full_name $sink]"
      }
      lappend rows [list $port [get_property [get_cells $inside] ref_name] "" "" "" "" \
        {*}[wire_columns [wire_of $inside [$load net]]]]
    }
  }
  set sink_cell [$sink instance]
  lappend rows [list [get_full_name $sink] [get_property $sink_cell ref_name] [format %.1f [lindex $arrivals end]] \
    [format %.1f [slew $sink rise]] {*}[lrepeat [expr {[llength $::layers] + 6}] ""]]
  return $rows
}

# Sum a path's stages by level
proc level_sums {rows} {
  set sums {}
  foreach row [lrange $rows 0 end-1] {
    lassign $row name master arrival slew cell_delay wire_delay
    set parts [split $name /]
    set key [expr {$master ne "port" && [llength $parts] > 1 ? [lindex $parts 0] : $::level}]
    if {![dict exists $sums $key]} {
      dict set sums $key [list 0 0 0.0 0.0 [lrepeat [llength $::layers] 0.0]]
    }
    lassign [dict get $sums $key] buffers gates cell_sum wire_sum lengths
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
    }
    if {$cell_delay ne ""} {
      set cell_sum [expr {$cell_sum + $cell_delay}]
    }
    if {$wire_delay ne ""} {
      set wire_sum [expr {$wire_sum + $wire_delay}]
    }
    set row_lengths [lrange $row 9 end-1]
    if {[lindex $row_lengths 0] ne ""} {
      set lengths [lmap sum $lengths length $row_lengths {expr {$sum + $length}}]
    }
    dict set sums $key [list $buffers $gates $cell_sum $wire_sum $lengths]
  }
  return $sums
}

# Align a table
proc table {header rows} {
  set widths [lmap column $header {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths column $row {expr {max($width, [string length $column])}}]
  }
  set text {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    set position 0
    foreach column $row width $widths {
      lappend cells [format [expr {$position < 2 ? "%-*s" : "%*s"}] $width $column]
      incr position
    }
    lappend text [string trimright [join $cells "  "]]
  }
  return $text
}

# Find the latest register of each group
set divided {}
if {[llength [get_clocks -quiet axil_clk]]} {
  foreach pin [all_registers -clock axil_clk -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
}
set latest {}
foreach clock [expr {[dict size $divided] ? {clk axil_clk} : {clk}}] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ($clock eq "clk" && [dict exists $divided [get_full_name $pin]])} {
      continue
    }
    set scope [scope_of $pin]
    if {$clock eq "axil_clk"} {
      set group "divided clock register"
    } elseif {$scope ne ""} {
      set group "[level_of $scope] register"
    } elseif {[string match *_ASAP7_75t_* $master]} {
      set group "$level flop"
    } else {
      set group "$level memory"
    }
    set at [arrival $pin rise]
    foreach key [concat [list $group] [expr {$clock eq "clk" ? {{clk overall}} : {}}]] {
      if {![dict exists $latest $key] || $at > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $at $pin]
      }
    }
  }
}
if {[dict size $latest] == 0} {
  error "no register of clk"
}

# Trace each group's latest register once
set header [concat {stage cell "arrival ps" "slew ps" "cell ps" "wire ps" "at um" fanout vias} \
  [lmap layer $layers {string cat $layer " um"}] {"wire um"}]
set traced {}
set summary {}
set details {}
foreach key [lsort [dict keys $latest]] {
  lassign [dict get $latest $key] at pin
  set name [get_full_name $pin]
  lappend summary [list $key $name [format %.1f $at]]
  if {[dict exists $traced $name]} {
    continue
  }
  dict set traced $name 1
  set rows [stages $pin]
  lappend details "" [format "Latest %s: %s at %.1f ps" $key $name $at] {*}[table $header $rows]
  dict for {scope sums} [level_sums $rows] {
    lassign $sums buffers gates cell_sum wire_sum lengths
    set text [format "  %s: %d buffers, %d gates, %.1f ps in cells, %.1f ps in wires, wire" $scope $buffers $gates \
      $cell_sum $wire_sum]
    foreach layer $layers length $lengths {
      append text [format " %s %.1f" $layer $length]
    }
    lappend details "$text um"
  }
}
lappend lines "" {*}[table {group register "arrival ps"} $summary] {*}$details
foreach line $lines {
  puts $line
}
write_report $report $lines
exit 0
