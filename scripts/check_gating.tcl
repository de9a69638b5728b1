# Gated flop check

source scripts/measure.tcl
set database $::env(MEASURE_DB)
set least_share 90.0

puts "Counting the gated flops of $level in $database"
load_layout $database
set block [ord::get_db_block]

# Tell whether every clock path into a net passes a clock gate
proc behind_gate {net} {
  if {[info exists ::seen($net)]} {
    return $::seen($net)
  }
  set ::seen($net) 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  set gated 0
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    } else {
      set gated 1
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          incr inputs
          if {![behind_gate [$iterm getNet]]} {
            set gated 0
          }
        }
      }
      set gated [expr {$gated && $inputs > 0}]
    }
  }
  set ::seen($net) $gated
  return $gated
}

# Count the level's own flops
set flops 0
set gated 0
set free_groups {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach {partition cell} [expr {[info exists BLOCK_CELLS] ? $BLOCK_CELLS : {}}] {
      if {[$master getName] eq $cell} {
        lappend partitions $inst $partition
      }
    }
    continue
  }
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  incr flops
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [behind_gate $clock]} {
    incr gated
  } else {
    regsub -all {\\\[[0-9]+\\\]|\$.*$} [$inst getName] "" register
    dict incr free_groups $register
  }
}
if {$flops == 0} {
  error "no flops in $database"
}

# List the largest free registers
foreach {register count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $free_groups] 0 19] {
  puts [format "  %6d free flops in %s" $count $register]
}

set share [percent $gated $flops]
set lines [list "run [run_label $database]" "count flops $flops" "count gated $gated"]
judge gated_flops [expr {$share >= $least_share}] "$share% of $flops flops behind a clock gate, target at least $least_share%"
lappend lines "gated_flops $share% of $flops flops"

# Add each partition's own flops, all gated where the engine gates the partition's clock
if {[llength $partitions]} {
  set all_flops $flops
  set all_gated $gated
  foreach {inst partition} $partitions {
    set counts [read_counts [report_path $partition gated_flops]]
    set clock [[$inst findITerm clk] getNet]
    incr all_flops [dict get $counts flops]
    if {$clock ne "NULL" && [behind_gate $clock]} {
      incr all_gated [dict get $counts flops]
    } else {
      incr all_gated [dict get $counts gated]
    }
  }
  set share [percent $all_gated $all_flops]
  set count [expr {[llength $partitions] / 2}]
  judge gated_flops_all [expr {$share >= $least_share}] \
    "$share% of $all_flops flops in the whole engine ($count partitions), target at least $least_share%"
  lappend lines "gated_flops_all $share% of $all_flops flops, $count partitions included"
}
write_report [report_path $level gated_flops] $lines

if {$failures} {
  puts "Gated flop check of $level: $failures failed"
  exit 1
}
puts "Gated flop check of $level: all passed"
exit 0
