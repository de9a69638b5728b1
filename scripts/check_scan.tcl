# Scan chain check

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
set platform_dir $::env(PLATFORM_DIR)
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) flow
}
set failures 0

# Print one figure and whether it meets its target
proc judge {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Read the settings and the layout
puts "Checking the $level scan chains in $def_file"
source $::env(CHECK_SETTINGS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $BLOCKS {
  read_lef $::env(BUILD_ROOT)/$block/views/[dict get $BLOCK_CELLS $block].lef
}
read_def $def_file
set block [ord::get_db_block]

# Take the declared chain count from the RTL package
set chain_limit 1500
set file [open rtl/hje_pkg.sv]
set package [read $file]
close $file
set constants {}
foreach {- name expression} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $package] {
  catch {
    dict set constants $name [expr [subst [regsub -all {\m[A-Z][A-Z0-9_]*\M} $expression {[dict get $constants &]}]]]
  }
}
set declared [dict get $constants $SCAN_CHAIN_CONSTANT]
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
set first_bit [expr {$port_count - $declared}]
puts "Declared: $declared chains of the level ($SCAN_CHAIN_CONSTANT), $port_count scan_in ports"

# Follow a net forward through buffers, inverters and the scan output gates to the scan pins it
# reaches: SI pins, partition pins and scan_out ports, each with its inversion
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    } elseif {$pin eq "A" && [info exists ::SCAN_OUT_GATE_PATTERN] && \
        [string match $::SCAN_OUT_GATE_PATTERN [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output $inverted]
      }
    }
  }
  return $found
}

# Collect the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# Trace every chain from its scan_in port
set chains {}
set complete 0
set wrong_end 0
set longest 0
set passes {}
set wrong_partition 0
for {set bit 0} {$bit < $port_count} {incr bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set first ""
  set last ""
  set end "nothing"
  set partition ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan pins"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set inner [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set partition "[$inst getName] [[$object getMTerm] getName]"
      set net [[$inst findITerm $inner] getNet]
      continue
    }
    set name [$object getName]
    if {$length == 0} {
      set first $name
    }
    set last $name
    incr length
    dict incr scan_flops $name
    if {[dict get $scan_flops $name] > 1} {
      set end "a loop at $name"
      break
    }
    set inverted [expr {!$inverted}]
    set net [[$object findITerm QN] getNet]
  }
  if {$bit < $first_bit} {
    if {$partition eq "" || $length || $end ne "scan_out\[$bit\]"} {
      incr wrong_partition
      puts "  scan_in\[$bit\] passes '$partition' with $length own flops and ends at $end"
    }
    dict lappend passes [lindex $partition 0] [lindex $partition 1]
    continue
  }
  if {$end eq "scan_out\[$bit\]" && $length} {
    incr complete
  } else {
    incr wrong_end
    puts "  scan_in\[$bit\] reaches $length flops and ends at $end"
  }
  set longest [expr {max($longest, $length)}]
  dict set chains $bit [list $length [expr {$inverted ? "yes" : "no"}] $first $last]
}

# Judge the count, the ends and the lengths
judge chain_count [expr {$complete == $declared && $first_bit >= 0}] \
  "$complete chains from scan_in to scan_out, $declared declared"
judge chain_ports [expr {$wrong_end == 0}] "$wrong_end chains that do not end at the scan_out of their number"
judge chain_length [expr {$longest <= $chain_limit}] "longest chain $longest flops, limit $chain_limit"

# Judge that each scan_in pin of each partition is passed once
if {$first_bit > 0} {
  set pins 0
  dict for {name used} $passes {
    set pins [expr {$pins + [llength [lsort -unique $used]]}]
    if {[llength [lsort -unique $used]] != [llength $used]} {
      incr wrong_partition
    }
  }
  judge partitions [expr {$wrong_partition == 0 && $pins == $first_bit}] \
    "$first_bit scan_in bits pass $pins partition pins, $wrong_partition faults"
}

# Judge every scan flop on exactly one chain
set none 0
set several 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr none
    if {$none <= 5} {
      puts "  $name is on no chain"
    }
  } elseif {$count > 1} {
    incr several
  }
}
judge one_chain [expr {$none == 0 && $several == 0}] \
  "[dict size $scan_flops] scan flops, $none on no chain, $several passed more than once"

# Judge that no synchronizer flop is on a chain
set synchronizers 0
set on_chain 0
if {[info exists RESET_SYNC_PATTERN]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $RESET_SYNC_PATTERN $name] && [$inst findITerm CLK] ne "NULL"} {
      incr synchronizers
      if {[dict exists $scan_flops $name] && [dict get $scan_flops $name]} {
        incr on_chain
        puts "  the synchronizer flop $name is on a chain"
      }
    }
  }
}
judge synchronizers [expr {$on_chain == 0}] "$on_chain of $synchronizers synchronizer flops on a chain"

# Judge that scan_en reaches every scan flop's SE, through buffers and an even count of inverters
set enabled {}
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
        dict set enabled [$inst getName] 1
      }
    }
  }
  set front $next
}
set unreached 0
dict for {name count} $scan_flops {
  if {![dict exists $enabled $name]} {
    incr unreached
    if {$unreached <= 5} {
      puts "  $name does not see scan_en on SE"
    }
  }
}
judge scan_enable [expr {$unreached == 0}] "$unreached scan flops whose SE is not scan_en"

# Judge the chain report against the layout
set rows {}
if {[file exists $report_file]} {
  set file [open $report_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> bit length inverting wire first last]} {
      dict set rows $bit [list $length $inverting $first $last]
    }
  }
  close $file
}
set differing 0
dict for {bit chain} $chains {
  if {![dict exists $rows $bit] || [dict get $rows $bit] ne $chain} {
    incr differing
    puts "  chain $bit: layout '$chain', report '[expr {[dict exists $rows $bit] ? [dict get $rows $bit] : {no row}}]'"
  }
}
judge report [expr {[dict size $rows] == $port_count && $differing == 0}] \
  "[dict size $rows] rows in $report_file for $port_count chains, $differing of the level's differ from the layout"

if {$failures} {
  puts "Scan check of $level: $failures failed"
  exit 1
}
puts "Scan check of $level: all passed"
exit 0
