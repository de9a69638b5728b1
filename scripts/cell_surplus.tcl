# Cells that a level could do without

source scripts/measure.tcl
set kind $::env(SURPLUS_KIND)
set database $::env(MEASURE_DB)
set folder [file dirname $database]
if {![file exists $database]} {
  error "no database $database"
}
set lines [list "Surplus of $kind cells in $level" "run [run_label $database]"]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Time the database at the slow corner in func mode, on estimated or extracted wires
proc load_timing {wires} {
  read_libraries slow
  read_db $::database
  set ::clock_tree_built 1
  set ::env(HJE_MODE) func
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  if {$wires eq "extracted"} {
    set spef [file rootname $::database]_slow.spef
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Gather the pins that miss their slew or load limit
proc electrical_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

proc setup_summary {} {
  return [format "worst setup slack %.2f ps, total %.2f ps" [ps [sta::worst_slack_cmd max]] \
    [ps [sta::total_negative_slack_cmd max]]]
}

# Rows: a tap serves the cells of its own row piece, so a piece that holds no other cell gains
# nothing from its taps
if {$kind eq "taps"} {
  read_db $database
  set block [ord::get_db_block]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
  }
  set held {}
  set taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    lassign [$inst getLocation] x y
    if {![dict exists $pieces $y]} {
      error "[$inst getName] stands on no row"
    }
    set piece ""
    foreach candidate [dict get $pieces $y] {
      lassign $candidate low high row_name
      if {$x >= $low && $x < $high} {
        set piece $row_name
        break
      }
    }
    if {$piece eq ""} {
      error "[$inst getName] stands outside every row piece at its height"
    }
    if {$name eq $TAP_CELL_NAME} {
      dict lappend taps $piece [$inst getName]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
      dict incr held $piece
    }
  }
  set empty 0
  set idle_taps 0
  set idle_ends 0
  set short_pieces 0
  set extra_taps 0
  set widths {}
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set name [$row getName]
    set names [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]
    if {![dict exists $held $name]} {
      set width [expr {double([[$row getBBox] dx]) / $dbu}]
      set bucket [lindex {"under 5 um" "5 to 15 um" "15 to 50 um" "50 um or more"} \
        [expr {$width < 5 ? 0 : $width < 15 ? 1 : $width < 50 ? 2 : 3}]]
      dict incr widths $bucket
      incr empty
      incr idle_taps [llength $names]
      incr idle_ends [llength [lsearch -all $names PHY_EDGE_ROW*]]
    }
    if {[[$row getBBox] dx] < $TAP_DISTANCE * $dbu} {
      incr short_pieces
      incr extra_taps [expr {max(0, [llength $names] - 1)}]
    }
  }
  set total [tcl::mathop::+ {*}[lmap {piece names} $taps {llength $names}]]
  lappend lines [format "%d row pieces, %d of them shorter than the tap distance of %s um, with %d taps beyond one" \
    [llength [$block getRows]] $short_pieces $TAP_DISTANCE $extra_taps] \
    [format "%d taps and end caps, %d of them in the %d row pieces that hold no other cell but fill (%d end caps)" \
      $total $idle_taps $empty $idle_ends]
  if {$empty} {
    lappend lines "empty row pieces by width: [join [lmap {bucket count} $widths {string cat "$count $bucket"}] ", "]"
  }
  write_report [report_path $level cell_surplus_$kind] $lines
  puts "Cell surplus: $level, $idle_taps of $total taps in $empty empty row pieces"
  exit 0
}

# The scan_en tree: scan_en is a constant in every mode, so its tree is timed here as a signal, as
# the stitch stage times it for repair
if {$kind eq "scan_en"} {
  load_timing extracted
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set block [ord::get_db_block]
  set buffers 0
  set leaves {}
  set front [list [[$block findBTerm scan_en] getNet]]
  set level_count 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set pins 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr pins
        }
      }
      if {$pins} {
        lappend leaves [list [$net getName] $pins]
      }
    }
    if {[llength $next]} {
      incr level_count
    }
    set front $next
  }
  set slews {}
  set latest 0.0
  foreach pin [get_pins -hierarchical */SE] {
    lappend slews [get_property $pin slew_max]
    set latest [expr {max($latest, [get_property $pin arrival_max])}]
  }
  set enable_pins [llength $slews]
  set slews [lsort -real $slews]
  set slew [lindex $slews end]
  set median [lindex $slews [expr {$enable_pins / 2}]]
  set upper [lindex $slews [expr {$enable_pins * 9 / 10}]]
  set tree_slew 0.0
  set loads 0.0
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
      set output [get_pins [$inst getName]/Y]
      set tree_slew [expr {max($tree_slew, [get_property $output slew_max])}]
    }
  }
  set fanouts [lmap leaf $leaves {lindex $leaf 1}]
  lappend lines [format "%d buffers on %d levels, %d nets with enable pins, %.1f pins a net on average, %d at most" \
      $buffers $level_count [llength $leaves] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $leaves]}] \
      [tcl::mathfunc::max {*}$fanouts]] \
    [format "%d enable pins, worst slew %.1f ps at an enable pin and %.1f ps at a tree buffer, latest arrival %.0f ps" \
      $enable_pins $slew $tree_slew $latest] \
    [format "slew at the enable pins: median %.1f ps, 90th percentile %.1f ps, against the library's limit" $median \
      $upper] \
    "slow corner, extracted wires, func constraints with scan_en timed from the clock at 0"
  write_report [report_path $level cell_surplus_$kind] $lines
  puts [format "Cell surplus: %s, scan_en tree of %d buffers, worst enable slew %.1f ps, latest %.0f ps" $level \
    $buffers $slew $latest]
  exit 0
}

# Repair buffers: take every buffer of the kind out at once on a copy in memory, and judge each by the
# net that it joined again. Global placement's repair names its buffers as setup repair does, so the
# stage that first holds a buffer tells them apart.
set placed {}
set path $folder/7_global.odb
if {![file exists $path]} {
  error "no database $path"
}
read_db $path
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] 1
}
ord::clear

load_timing estimated
set block [ord::get_db_block]
set chosen {}
set inverters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch $kind {
    placement {set member [expr {[regexp {^rebuffer[0-9]+$} $name] && [dict exists $placed $name]}]}
    setup {set member [expr {[regexp {^rebuffer[0-9]+$} $name] && ![dict exists $placed $name]}]}
    slew {set member [regexp {^(load_slew|max_length|wire)[0-9]+$} $name]}
    default {error "no surplus check for the kind $kind"}
  }
  if {!$member} {
    continue
  }
  if {![string match BUF* $master] || [$inst isDoNotTouch]} {
    incr inverters
    continue
  }
  dict set chosen $name $inst
}
if {![dict size $chosen]} {
  error "no $kind buffer in $database"
}
puts "Cell surplus: $level, [dict size $chosen] $kind buffers, $inverters inverters or fixed cells of the kind kept"

# Trace each buffer back past the others of its kind to the pin that drives their joined net
proc upstream {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        error "nothing drives [$net getName]"
      }
      return [list port [[lindex $bterms 0] getName]]
    }
    set source [$driver getInst]
    if {![dict exists $::chosen [$source getName]]} {
      return [list pin [$source getName]/[[$driver getMTerm] getName]]
    }
    set inst $source
  }
}

proc driver_pin {reference} {
  lassign $reference type name
  return [expr {$type eq "port" ? [get_ports $name] : [get_pins $name]}]
}

set drivers {}
foreach {name inst} $chosen {
  dict set drivers $name [upstream $inst]
}
set before_slack {}
foreach reference [lsort -unique [dict values $drivers]] {
  dict set before_slack $reference [get_property [driver_pin $reference] slack_max]
}
set before_misses [electrical_misses]
set before [setup_summary]
puts "Cell surplus: before, $before, [dict size $before_misses] pins over their slew or load limit"

remove_buffers {*}[dict keys $chosen]
estimate_parasitics -placement
set after_misses [electrical_misses]
set after [setup_summary]
puts "Cell surplus: without them, $after, [dict size $after_misses] pins over their slew or load limit"

# Judge each joined net: a new slew or load miss on it, or setup slack at its driver below both zero
# and what it had, means that its buffers were needed
set verdicts [dict create spare 0 electrical 0 setup 0]
set judged {}
foreach reference [lsort -unique [dict values $drivers]] {
  set pin [driver_pin $reference]
  set net [get_nets -of_objects $pin]
  set missed 0
  foreach member [get_pins -of_objects $net] {
    set member_name [get_full_name $member]
    if {[dict exists $after_misses $member_name] && ![dict exists $before_misses $member_name]} {
      set missed 1
    }
  }
  if {[get_property $pin is_port] && [dict exists $after_misses [get_full_name $pin]]} {
    set missed 1
  }
  set slack [get_property $pin slack_max]
  if {$missed} {
    dict set judged $reference electrical
  } elseif {$slack < 0 && $slack < [dict get $before_slack $reference] - 1.0} {
    dict set judged $reference setup
  } else {
    dict set judged $reference spare
  }
}
dict for {name reference} $drivers {
  dict incr verdicts [dict get $judged $reference]
}
lappend lines "slow corner, func constraints, placement estimates of the wires before and after" \
  "[dict size $chosen] $kind buffers taken out, $inverters inverters or fixed cells of the kind kept" \
  "before: $before, [dict size $before_misses] pins over their slew or load limit" \
  "without them: $after, [dict size $after_misses] pins over their slew or load limit" \
  [format "%d buffers on %d joined nets that keep their limits and setup slack (spare)" [dict get $verdicts spare] \
    [llength [lmap {reference verdict} $judged {expr {$verdict eq "spare" ? 1 : [continue]}}]]] \
  [format "%d buffers on nets that then miss a slew or load limit" [dict get $verdicts electrical]] \
  [format "%d buffers on nets whose driver then misses setup" [dict get $verdicts setup]]
write_report [report_path $level cell_surplus_$kind] $lines
puts "Cell surplus: $level, [dict get $verdicts spare] of [dict size $chosen] $kind buffers spare"
