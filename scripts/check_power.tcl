# Idle power check

source scripts/measure.tcl
set database $::env(MEASURE_DB)
set most_ratio 15.0
set least_annotated 95.0

# Read the typical corner's libraries, and the partitions' views, which draw no power of their own
puts "Power of $level in $database at the typical corner"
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

# Open the database with its clock tree, if any, and its wires
load_layout $database
set ::env(HJE_MODE) func
read_sdc $::env(SDC_FILE)
set clock_tree $::env(POWER_CLOCK_TREE)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics of $spef"
} elseif {$routed} {
  # The timer sees an extraction only once it is written out and read back, and power without it
  # leaves out every wire's capacitance.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set extracted [file join $::env(BUILD_DIR) power_extracted.spef]
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "estimated parasitics"
}

# Write the simulator's activity of the nets in a scope as the activity of their pins. The simulator
# names nets only, and read_saif gives a net's activity to none of its pins.
proc pin_saif {source scope target} {
  set file [open $source]
  set duration ""
  set timescale ""
  set path {}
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
    } elseif {[regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name counts] && [join [lrange $path 0 end-1] /] eq $scope} {
      dict set activity [string map {\\ ""} $name] $counts
    }
  }
  close $file
  if {$duration eq "" || [dict size $activity] == 0} {
    error "no activity of $scope in $source"
  }

  # Gather the pins of each instance on the nets that the simulation saw
  set ports {}
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $activity $name]} {
      continue
    }
    set counts [dict get $activity $name]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName] $counts
    }
    foreach iterm [$net getITerms] {
      dict lappend pins [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $counts
    }
  }

  set file [open $target w]
  puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
  puts $file "(TIMESCALE $timescale)\n(DURATION $duration)"
  foreach name [split $scope /] {
    puts $file "(INSTANCE [saif_name $name]"
  }
  puts $file "(NET"
  foreach {name counts} $ports {
    puts $file "([saif_name $name] $counts)"
  }
  puts $file ")"
  dict for {inst entries} $pins {
    puts $file "(INSTANCE [saif_name $inst]\n(NET"
    foreach {pin counts} $entries {
      puts $file "([saif_name $pin] $counts)"
    }
    puts $file ")\n)"
  }
  puts $file [string repeat ")\n" [expr {[llength [split $scope /]] + 1}]]
  close $file
}

# Escape a name as SAIF does
proc saif_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&} escaped
  return $escaped
}

# Give the standard-cell power in mW, macros and partitions aside
proc cell_power {} {
  set path $::build_dir/logs/power_$::stage.txt
  report_power -digits 6 > $path
  set file [open $path]
  set total 0.0
  set groups 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
      set total [expr {$total + $power}]
      incr groups
    }
  }
  close $file
  if {$groups != 3} {
    error "unparsed power report $path"
  }
  return [expr {$total * 1e3}]
}

# Give the share of pins whose activity the simulation gave
proc annotated_share {} {
  set path $::build_dir/logs/power_annotation_$::stage.txt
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

# Read each instance's activity at full load and at idle
set lines [list "run [run_label $database]" \
  "activity $::env(POWER_FULL_SAIF) (full load) and $::env(POWER_IDLE_SAIF) (idle)" \
  "typical corner, [expr {$clock_tree ? {propagated clocks} : {ideal clocks}}], $parasitics"]
set full_total 0.0
set idle_total 0.0
foreach scope $::env(POWER_SCOPES) {
  set power {}
  foreach {window saif} [list full $::env(POWER_FULL_SAIF) idle $::env(POWER_IDLE_SAIF)] {
    if {![file exists $saif]} {
      error "no activity $saif"
    }
    set pin_file $build_dir/logs/[string map {/ .} $scope].$window.saif
    pin_saif $saif $scope $pin_file
    read_saif -scope $scope $pin_file
    set annotated [annotated_share]
    judge annotation [expr {$annotated >= $least_annotated}] \
      "$annotated% of the pins annotated from $scope at $window, at least $least_annotated%"
    dict set power $window [cell_power]
  }
  set full [dict get $power full]
  set idle [dict get $power idle]
  set full_total [expr {$full_total + $full}]
  set idle_total [expr {$idle_total + $idle}]
  set text [format "%s idle %.3f mW, full load %.3f mW, %s%%" $scope $idle $full [percent $idle $full]]
  puts "  $text"
  lappend lines "instance $text"
}
set ratio [percent $idle_total $full_total]
judge idle_power [expr {$ratio <= $most_ratio}] \
  [format "%.3f mW idle against %.3f mW at full load, %s%%, target at most %.0f%%" $idle_total $full_total $ratio $most_ratio]
lappend lines [format "idle_power %s%%, %.3f mW idle, %.3f mW full load" $ratio $idle_total $full_total]
lappend lines [format "count idle_nw %d" [expr {round($idle_total * 1e6)}]] \
  [format "count full_nw %d" [expr {round($full_total * 1e6)}]]

# Add the partitions' own power for the whole engine
if {[llength $BLOCKS]} {
  set idle_all $idle_total
  set full_all $full_total
  foreach block $BLOCKS {
    set counts [read_counts [report_path $block idle_power]]
    set idle_all [expr {$idle_all + [dict get $counts idle_nw] / 1e6}]
    set full_all [expr {$full_all + [dict get $counts full_nw] / 1e6}]
  }
  set ratio [percent $idle_all $full_all]
  judge idle_power_all [expr {$ratio <= $most_ratio}] [format \
    "%.3f mW idle against %.3f mW at full load in the whole engine, %s%%, target at most %.0f%%" \
    $idle_all $full_all $ratio $most_ratio]
  lappend lines [format "idle_power_all %s%%, %.3f mW idle, %.3f mW full load" $ratio $idle_all $full_all]
}
write_report [report_path $level idle_power] $lines

if {$failures} {
  puts "Idle power check of $level: $failures failed"
  exit 1
}
puts "Idle power check of $level: all passed"
exit 0
