# Clock network power at full load and at idle

source scripts/measure.tcl
set database $::env(MEASURE_DB)
set least_annotated 95.0

# Read the typical corner's libraries, and the partitions' views, which draw no power of their own
puts "Clock network power of $level in $database at the typical corner"
set lib_dir $platform_dir/lib/NLDM
foreach vt $VT_LIST {
  foreach {group file} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$file
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $lib_dir/$macro.lib
}
foreach block $BLOCKS {
  read_liberty $::env(BUILD_ROOT)/$block/views/[dict get $BLOCK_CELLS $block]_slow.lib
}

# Open the database with its clock tree and wires
load_layout $database
set ::env(HJE_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics of $spef"
} else {
  # Read the extraction back from a file, because the timer sees none of its wires until then
  set spef $build_dir/logs/clock_power_$stage.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted parasitics"
}
set scene [lindex [sta::scenes] 0]

# Sort the clock net drivers. A driver's switching power is split between its net's wire and its
# loads' pins by their capacitance.
set drivers {}
set wire_share {}
set upstream {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      set sta_net [sta::db_net_to_sta $net]
      set wire [$sta_net wire_capacitance $scene max]
      set pins [$sta_net pin_capacitance $scene max]
      dict set wire_share $name [expr {$wire + $pins > 0 ? $wire / ($wire + $pins) : 0.0}]
      dict set drivers $name [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "tree"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend upstream [[$iterm getInst] getName] $net
    }
  }
}
if {[dict size $drivers] == 0} {
  error "no clock tree in $database"
}

# Mark the trunk to the partitions
set trunk {}
set partitions {}
foreach partition $BLOCKS {
  lappend partitions {*}[get_cells -filter "ref_name == [dict get $BLOCK_CELLS $partition]" *]
}
foreach instance $partitions {
  set nets [dict get $upstream [get_full_name $instance]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && ![dict exists $trunk $name]} {
        dict set trunk $name 1
        lappend nets {*}[expr {[dict exists $upstream $name] ? [dict get $upstream $name] : {}}]
      }
    }
  }
}

# Gather the registers and their data pins
set flops {}
set macros {}
set quiet {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {[string match ICG* $master]} {
    continue
  } elseif {$master in $MACRO_CELLS} {
    lappend macros $instance
  } elseif {[string match *_ASAP7_75t_* $master]} {
    lappend flops $instance
  } else {
    continue
  }
  foreach other [get_pins -of_objects $instance] {
    if {![sta::is_clock $other]} {
      lappend quiet $other
    }
  }
}
if {[llength $flops] == 0} {
  error "no register on a clock in $database"
}
puts "  [dict size $drivers] clock net drivers ([dict size $trunk] on the way to partitions), [llength $flops] flops,\
  [llength $macros] memories"

# Write a scope's activity by pin. The simulator names nets only, and read_saif gives a net's
# activity to none of its pins.
proc pin_saif {source scope target} {
  set file [open $source]
  set path {}
  set duration ""
  set timescale ""
  set activity {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration] || [regexp {^\(TIMESCALE ([^)]+)\)} $line -> timescale]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path [string map {\\ ""} $name]
    } elseif {$line eq "(NET"} {
      lappend path ""
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {[join [lrange $path 0 end-1] /] eq $scope && [regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name counts]} {
      dict set activity [string map {\\ ""} $name] $counts
    }
  }
  close $file
  if {$duration eq "" || [dict size $activity] == 0} {
    error "no activity of $scope in $source"
  }

  set file [open $target w]
  puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
  puts $file "(TIMESCALE $timescale)\n(DURATION $duration)"
  foreach name [split $scope /] {
    puts $file "(INSTANCE [saif_name $name]"
  }
  puts $file "(NET"
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $activity $name]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      puts $file "([saif_name [$bterm getName]] [dict get $activity $name])"
    }
    foreach iterm [$net getITerms] {
      dict lappend pins [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [dict get $activity $name]
    }
  }
  puts $file ")"
  dict for {instance entries} $pins {
    puts $file "(INSTANCE [saif_name $instance]\n(NET"
    foreach {pin counts} $entries {
      puts $file "([saif_name $pin] $counts)"
    }
    puts $file ")\n)"
  }
  puts $file [string repeat ")\n" [expr {[llength [split $scope /]] + 1}]]
  close $file
}

proc saif_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&} escaped
  return $escaped
}

# Give the annotated share of pins
proc annotated_share {} {
  set path $::build_dir/logs/clock_power_annotation_$::stage.txt
  report_activity_annotation > $path
  set file [open $path]
  set counts {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  close $file
  if {![dict exists $counts saif]} {
    error "no pin took its activity from the simulation, see $path"
  }
  return [percent [dict get $counts saif] [tcl::mathop::+ {*}[dict values $counts]]]
}

# Split the clock network's power in mW. Cells take their internal and leakage power and the
# switching of their loads' pins, wires the rest of the switching, and registers the internal power
# of their clock pins.
proc clock_power {} {
  set parts [dict create tree 0.0 trunk 0.0 gates 0.0 wire 0.0 trunk_wire 0.0 flops 0.0 macros 0.0]
  set ::switching_cells 0
  dict for {name kind} $::drivers {
    lassign [sta::instance_power [get_cells $name] $::scene] internal switching leakage
    # Count a tree cell as switching above 1 nW
    if {$kind eq "tree" && $internal + $switching > 1e-9} {
      incr ::switching_cells
    }
    set share [dict get $::wire_share $name]
    set on_trunk [dict exists $::trunk $name]
    set cell_part [expr {$kind eq "tree" && $on_trunk ? "trunk" : $kind}]
    set wire_part [expr {$on_trunk ? "trunk_wire" : "wire"}]
    dict set parts $cell_part [expr {[dict get $parts $cell_part] + $internal + $leakage + $switching * (1 - $share)}]
    dict set parts $wire_part [expr {[dict get $parts $wire_part] + $switching * $share}]
  }

  # Quiet the registers' data pins and keep what internal power is left. The duty of one half weighs
  # the clock pins' state-dependent tables evenly.
  set_power_activity -pins $::quiet -activity 0 -duty 0.5
  foreach {part cells} [list flops $::flops macros $::macros] {
    foreach instance $cells {
      dict set parts $part [expr {[dict get $parts $part] + [lindex [sta::instance_power $instance $::scene] 0]}]
    }
  }
  unset_power_activity -pins $::quiet
  return [dict map {part power} $parts {expr {$power * 1e3}}]
}

# Measure each scope at full load and at idle
set columns {tree trunk gates wire trunk_wire flops macros}
set names {tree "tree cells" trunk "trunk cells to partitions" gates "clock gates" wire "wire" \
  trunk_wire "trunk wire to partitions" flops "flop clock pins" macros "memory clock pins"}
set lines [list "run [run_label $database]" \
  "activity $::env(POWER_FULL_SAIF) (full load) and $::env(POWER_IDLE_SAIF) (idle)" \
  "typical corner, propagated clocks, $parasitics"]
set sums {}
foreach scope $::env(POWER_SCOPES) {
  foreach {window saif} [list full $::env(POWER_FULL_SAIF) idle $::env(POWER_IDLE_SAIF)] {
    if {![file exists $saif]} {
      error "no activity $saif"
    }
    set pin_file $build_dir/logs/clock_power_[string map {/ .} $scope].$window.saif
    pin_saif $saif $scope $pin_file
    read_saif -scope $scope $pin_file
    set annotated [annotated_share]
    if {$annotated < $least_annotated} {
      error "only $annotated% of the pins of $scope took their activity from $saif"
    }
    dict for {part power} [clock_power] {
      dict set power_of $scope $window $part $power
      dict set switching_of $scope $window $switching_cells
      dict set sums $window $part [expr {([dict exists $sums $window $part] ? [dict get $sums $window $part] : 0.0) + $power}]
    }
  }
}

# Tabulate the parts and totals
proc stopped {full idle} {
  return [expr {$full > 0 ? [format %.1f%% [expr {100.0 * ($full - $idle) / $full}]] : "-"}]
}

proc rows {label full idle} {
  set cells 0.0
  set cells_idle 0.0
  set rows {}
  foreach part $::columns {
    set power [dict get $full $part]
    set power_idle [dict get $idle $part]
    if {$part ne "macros"} {
      set cells [expr {$cells + $power}]
      set cells_idle [expr {$cells_idle + $power_idle}]
    }
    if {$power > 0 || $power_idle > 0} {
      lappend rows [format "%-12s %-26s %9.3f %9.3f %7s" $label [dict get $::names $part] $power $power_idle \
        [stopped $power $power_idle]]
    }
  }
  lappend rows [format "%-12s %-26s %9.3f %9.3f %7s" $label "total, memories aside" $cells $cells_idle \
    [stopped $cells $cells_idle]]
  return [list $rows]
}

set table [list [format "%-12s %-26s %9s %9s %7s" scope part "full mW" "idle mW" stopped]]
set tree_cells [llength [lsearch -all -exact [dict values $drivers] tree]]
foreach scope $::env(POWER_SCOPES) {
  set label [lindex [split $scope /] end]
  lassign [rows $label [dict get $power_of $scope full] [dict get $power_of $scope idle]] rows
  lappend table {*}$rows
  set text "$label: [dict get $switching_of $scope idle] of $tree_cells tree cells switch at idle,\
    [dict get $switching_of $scope full] at full load"
  puts "  $text"
  lappend lines $text
}
if {[llength $::env(POWER_SCOPES)] > 1} {
  lappend table {*}[lindex [rows $level [dict get $sums full] [dict get $sums idle]] 0]
}
foreach part $columns {
  lappend lines [format "count %s_full_nw %d" $part [expr {round([dict get $sums full $part] * 1e6)}]] \
    [format "count %s_idle_nw %d" $part [expr {round([dict get $sums idle $part] * 1e6)}]]
}

# Add the partitions' clock networks for the whole engine
if {[llength $BLOCKS]} {
  set whole [dict create full [dict get $sums full] idle [dict get $sums idle]]
  foreach partition $BLOCKS {
    set counts [read_counts [report_path $partition clock_power]]
    foreach window {full idle} {
      foreach part $columns {
        dict set whole $window $part [expr {[dict get $whole $window $part] + [dict get $counts ${part}_${window}_nw] / 1e6}]
      }
    }
  }
  lappend table {*}[lindex [rows "whole" [dict get $whole full] [dict get $whole idle]] 0]
}
foreach line $table {
  puts "  $line"
}
lappend lines {*}$table
write_report [report_path $level clock_power] $lines
exit 0
