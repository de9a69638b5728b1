# SLVT share check

source scripts/measure.tcl
set database $::env(MEASURE_DB)
set most_share 28.0

puts "Counting the cells of $level by threshold voltage in $database"
load_layout $database
set block [ord::get_db_block]

# Count the logic cells by flavour, taps, fill and decap aside
set flavours {R 0 L 0 SL 0}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach {partition cell} [expr {[info exists BLOCK_CELLS] ? $BLOCK_CELLS : {}}] {
      if {[$master getName] eq $cell} {
        lappend partitions $partition
      }
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName] is a [$master getName], of no known flavour"
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  error "no cells in $database"
}

set lines [list "run [run_label $database]" "count cells $cells"]
dict for {flavour count} $flavours {
  lappend lines "count $flavour $count"
  puts [format "  %-2s %7d cells, %s%%" $flavour $count [percent $count $cells]]
}
set share [percent [dict get $flavours SL] $cells]
judge slvt_share [expr {$share <= $most_share}] "$share% of $cells cells SLVT, target at most $most_share%"
lappend lines "slvt_share $share% of $cells cells"

# Add each partition's cells
if {[llength $partitions]} {
  set all_cells $cells
  set all_slvt [dict get $flavours SL]
  foreach partition $partitions {
    set counts [read_counts [report_path $partition slvt_share]]
    incr all_cells [dict get $counts cells]
    incr all_slvt [dict get $counts SL]
  }
  set share [percent $all_slvt $all_cells]
  judge slvt_share_all [expr {$share <= $most_share}] \
    "$share% of $all_cells cells in the whole engine ([llength $partitions] partitions) SLVT, target at most $most_share%"
  lappend lines "slvt_share_all $share% of $all_cells cells, [llength $partitions] partitions included"
}
write_report [report_path $level slvt_share] $lines

if {$failures} {
  puts "SLVT share check of $level: $failures failed"
  exit 1
}
puts "SLVT share check of $level: all passed"
exit 0
