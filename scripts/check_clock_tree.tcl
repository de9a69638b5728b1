# Clock tree check

source scripts/flat_load.tcl
set most_insertion 645.0
set most_divided 765.0
set most_top 300.0
set most_inside 300.0
set most_partition_skew 60.0
set most_skew 120.0
set partition_cells [expr {[info exists BLOCK_CELLS] ? [dict values $BLOCK_CELLS] : {}}]

puts "Measuring the clock tree of $::env(FLAT_TOP) at the $corner corner"
set report [report_path $level clock_tree_$corner]
set lines [list "run commit $::env(RUN_COMMIT), $corner corner"]
foreach input [lsort -unique [concat $::env(FLAT_NETLISTS) [dict values [string map [list @corner@ $corner] $::env(FLAT_SPEFS)]]]] {
  set stamp [clock format [file mtime $input] -format "%Y-%m-%d %H:%M" -gmt 1]
  lappend lines "input $input of $stamp"
}

# Stop where the clocks are ideal, with no tree to measure
if {!$clock_tree} {
  judge clock_tree 0 "ideal clocks, so the inputs hold no clock tree to measure"
  lappend lines "clock_tree not measured, ideal clocks"
  write_report $report $lines
  exit [expr {$failures > 0}]
}

# Give the latest arrival of a rising clock edge at a pin, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Gather the arrivals at the registers of each clock, gates aside, by instance of the top level,
# leaving out the clock pins named in skip
proc gather {clock {skip {}}} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $skip $name]} {
      continue
    }
    set path [split [get_full_name $cell] /]
    set owner [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    dict lappend found $owner [list [arrival $pin] $name]
  }
  if {[dict size $found] == 0} {
    error "no register of $clock"
  }
  return $found
}

# Summarize a list of arrivals as its earliest and latest
proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Leave the registers behind the divider out of clk's figures, because the timer also traces clk
# through the divider's clock gate to them, and they have a limit of their own
set divided {}
if {[llength [get_clocks -quiet axil_clk]]} {
  foreach pin [all_registers -clock axil_clk -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
}

# Judge a partition on its own by its tree and its skew
set core [gather clk $divided]
lassign [spread [concat {*}[dict values $core]]] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
if {$DESIGN_LEVEL ne "engine"} {
  judge partition_tree [expr {[lindex $latest 0] <= $most_inside}] \
    [format "%.1f ps at %s, limit %.0f ps" {*}$latest $most_inside]
  judge partition_skew [expr {$skew <= $most_partition_skew}] \
    [format "%.1f ps, from %s, limit %.0f ps" $skew [lindex $earliest 1] $most_partition_skew]
  lappend lines [format "partition_tree %.1f ps" [lindex $latest 0]] [format "partition_skew %.1f ps" $skew]
}

# Judge the engine's insertion delay and skew over every register of clk
if {$DESIGN_LEVEL eq "engine"} {
  judge insertion [expr {[lindex $latest 0] <= $most_insertion}] \
    [format "%.1f ps at %s, limit %.0f ps" {*}$latest $most_insertion]
  judge skew [expr {$skew <= $most_skew}] \
    [format "%.1f ps across all registers of clk, from %s, limit %.0f ps" $skew [lindex $earliest 1] $most_skew]
  lappend lines [format "insertion %.1f ps" [lindex $latest 0]] [format "skew %.1f ps across levels" $skew]
}

# Judge each partition instance by the engine's tree to its clock pin, its own tree and its skew
dict for {owner arrivals} $core {
  lassign [spread $arrivals] first last
  set inside_skew [expr {[lindex $last 0] - [lindex $first 0]}]
  if {$owner eq "top" || [get_property [get_cells $owner] ref_name] ni $partition_cells} {
    puts [format "  %s: %d registers, %.1f to %.1f ps" $owner [llength $arrivals] [lindex $first 0] [lindex $last 0]]
    continue
  }
  set entry [lmap pin [get_pins -quiet -of_objects [get_nets $owner/clk] -filter "direction == input"] {arrival $pin}]
  if {[llength $entry] == 0} {
    error "nothing loads the clock pin of $owner"
  }
  set entry [tcl::mathfunc::min {*}$entry]
  set inside [expr {[lindex $last 0] - $entry}]
  judge partition_skew [expr {$inside_skew <= $most_partition_skew}] \
    [format "%.1f ps in %s (%d registers), limit %.0f ps" $inside_skew $owner [llength $arrivals] $most_partition_skew]
  judge top_tree [expr {$entry <= $most_top}] [format "%.1f ps to the clock pin of %s, limit %.0f ps" $entry $owner $most_top]
  judge partition_tree [expr {$inside <= $most_inside}] [format "%.1f ps inside %s, limit %.0f ps" $inside $owner $most_inside]
  lappend lines [format "partition_skew %.1f ps in %s, top_tree %.1f ps to its clock pin, partition_tree %.1f ps inside" \
    $inside_skew $owner $entry $inside]
}

# Judge the insertion delay through the divider
if {[llength [get_clocks -quiet axil_clk]]} {
  lassign [spread [concat {*}[dict values [gather axil_clk]]]] first last
  judge divided_insertion [expr {[lindex $last 0] <= $most_divided}] \
    [format "%.1f ps at %s, limit %.0f ps" [lindex $last 0] [lindex $last 1] $most_divided]
  lappend lines [format "divided_insertion %.1f ps" [lindex $last 0]]
}
write_report $report $lines

if {$failures} {
  puts "Clock tree check at the $corner corner: $failures failed"
  exit 1
}
puts "Clock tree check at the $corner corner: all passed"
exit 0
