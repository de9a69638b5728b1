# Layout session setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$level.tcl
if {![info exists DESIGN_LEVEL]} {
  set DESIGN_LEVEL $level
}
set_thread_count $::env(THREADS)

# Options that the place-and-route program adds to OpenROAD's commands, from the tool settings
set TOOL_ARGS {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc tool_args {command} {
  if {[dict exists $::TOOL_ARGS $command]} {
    return [dict get $::TOOL_ARGS $command]
  }
  return {}
}

# The kit's clock gates pass CLK to GCLK under a condition, ENA or SE, which the timer reads as no arc
# at all once SE is held at 1, as scan_en holds it in shift mode, so the gated registers lose their
# clock there. A session that sets ::GATES_TIMED reads a copy of the sequential library, made under
# the build folder, whose clock gates pass CLK to GCLK without that condition.
proc gates_timed_copy {file} {
  set copy $::env(BUILD_ROOT)/liberty/[file tail $file]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} \
    text]
  if {!$count} {
    error "no clock gate condition on GCLK in $file"
  }
  set partial $copy.[pid]
  set out [open $partial w]
  puts -nonewline $out $text
  close $out
  file rename -force $partial $copy
  puts "Libraries: $count clock gate conditions left out of [file tail $file]"
  return $copy
}

# Read one corner's libraries; the macros have a typical view only. With scene set, the libraries
# belong to that corner of a session that holds several.
proc read_libraries {{corner slow} {scene ""}} {
  set lib_dir $::platform_dir/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $::VT_LIST {
    foreach {group file} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                          AO 211120.lib.gz OA 211120.lib.gz} {
      set path $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$file
      if {$group eq "SEQ" && [info exists ::GATES_TIMED] && $::GATES_TIMED} {
        set path [gates_timed_copy $path]
      }
      read_liberty {*}$scope $path
    }
  }
  foreach macro $::MACRO_CELLS {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
  foreach block $::BLOCKS {
    read_liberty {*}$scope $::env(BUILD_ROOT)/$block/views/[dict get $::BLOCK_CELLS $block]_$corner.lib
  }
}

# Read the technology, cell and macro LEFs
proc read_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::VT_LIST {
    set tag [string map {VT ""} $vt]
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::MACRO_CELLS {
    read_lef $::platform_dir/lef/$macro.lef
  }
  foreach block $::BLOCKS {
    read_lef $::env(BUILD_ROOT)/$block/views/[dict get $::BLOCK_CELLS $block].lef
  }
}

# Constrain and set wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_dont_use $::DONT_USE_CELLS
  source $::platform_dir/setRC.tcl
}

# Extract a routed DEF into a SPEF file, in a session of the extractor (flow/extract.tcl), with its log
# beside the level's others
proc extract_def {def spef tag} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log $::build_dir/logs/extract_$tag.log
  if {[catch {exec $::env(EXTRACTOR) -exit -no_splash $::env(FLOW_DIR)/extract.tcl >& $log} error]} {
    error "extraction of $def failed ($error); see $log"
  }
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef; see $log"
  }
}

# Keep signals and clocks to the level's layers
proc set_layers {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Read the slow and the fast corner into one session
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_libraries $corner $corner
  }
}

# Open the database of an earlier stage, at the slow corner or at both. A routed stage gives its
# extracted SPEF, which is read before the constraints, as the sign-off timing reads it: they choose
# each port's reference register by the clock arrivals that the session holds when they are read.
proc load_stage {stage {corners slow} {spef ""}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corners
  }
  read_db $::build_dir/$stage.odb
  if {$spef ne ""} {
    if {$corners eq "slow"} {
      read_spef $spef
    } else {
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
    }
  }
  read_constraints
  set_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
  }
}

# Save a stage as a database and as DEF
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Give the scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Evaluate an integer constant of the RTL package
proc package_constant {name} {
  set file [open [file join [file dirname $::env(FLOW_DIR)] rtl hje_pkg.sv]]
  set text [read $file]
  close $file
  set values {}
  foreach {- key expression} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $text] {
    set expression [regsub -all {\m[A-Z][A-Z0-9_]*\M} $expression {[dict get $values &]}]
    if {![catch {expr [subst $expression]} value]} {
      dict set values $key $value
    }
  }
  if {![dict exists $values $name]} {
    error "the RTL package gives no value for $name"
  }
  return [dict get $values $name]
}

# Report WNS and TNS of setup and hold at each corner, in ps
proc report_timing_summary {stage} {
  set lines {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend lines [format "%s: %s %s worst slack %.2f ps, WNS %.2f ps, TNS %.2f ps" \
        $stage $corner $check $worst [expr {min(0.0, $worst)}] $tns]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format summary \
      > $::build_dir/reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format summary \
      > $::build_dir/reports/${stage}_${corner}_hold.rpt
  }
  set file [open $::build_dir/reports/${stage}_slack.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Report clock latency and skew at each corner
proc report_clock_summary {stage} {
  set file $::build_dir/reports/${stage}_clock.rpt
  file delete $file
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_latency -scenes $corner >> $file
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
  }
}

# Cells that fill the rows after routing. filler_placement needs fill of every threshold voltage
# that the rows hold.
set FILL_CELLS {}
foreach vt $VT_LIST {
  set tag [string map {VT ""} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$tag
  }
}
