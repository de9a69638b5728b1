# Cell origins by stage

set root $::env(BUILD_ROOT)
set report_root $::env(REPORT_ROOT)
set levels $::env(CELL_LEVELS)
if {![info exists ::env(RUN_COMMIT)] || $::env(RUN_COMMIT) eq ""} {
  error "RUN_COMMIT is not set, so the run can't be named"
}
set stages {1_floorplan 3_taps 6_scan 7_global 8_stitch place cts global_route route eco final}
set headings {synth taps scan global stitch place cts grt route eco final}

# Kinds in the order of the reports
set kinds {
  synthesized "synthesized logic"
  taps "taps and end caps"
  tie "tie cells"
  port "port buffers"
  placement "global placement repair buffers"
  slew "slew, load and length buffers"
  setup "setup buffers"
  remap "logic rebuilt by setup repair"
  hold "hold buffers"
  test_hold "test-mode reset hold buffers"
  clock "clock tree buffers"
  scan_en "scan_en tree buffers"
  other "other"
  fill "fill"
  decap "decap"
  block "macros and partitions"
}
set placed_kinds [lrange [dict keys $kinds] 0 end-3]

# Read a level's settings in an interpreter of their own
proc level_settings {level} {
  set settings [interp create]
  $settings eval [list set ::env(FLOW_DIR) $::env(FLOW_DIR)]
  $settings eval [list source $::env(FLOW_DIR)/$level.tcl]
  return $settings
}

# Name a cell's kind from its name, master, the stage that first holds it, and the level's settings
proc classify {name master first settings} {
  if {$first eq "1_floorplan"} {
    return synthesized
  }
  set tap [$settings eval {set TAP_CELL_NAME}]
  switch -regexp -- $name {
    {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} {
      return [expr {$master eq $tap ? "taps" : "other"}]
    }
    {^(input|output|port_buffer)[0-9]+$} {
      return [expr {[string match BUF* $master] ? "port" : "other"}]
    }
    {^rebuffer[0-9]+$} {
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        return other
      }
      if {$first eq "7_global"} {
        return placement
      }
      return [expr {$first in {place cts global_route eco} ? "setup" : "other"}]
    }
    {^(load_slew|max_length|wire)[0-9]+$} {
      return [expr {[regexp {^(BUF|INV|CKINV)} $master] ? "slew" : "other"}]
    }
    {^remap[0-9]+$} {
      return [expr {$first in {place cts global_route eco} ? "remap" : "other"}]
    }
    {^hold[0-9]+$} {
      return [expr {[string match BUF* $master] ? "hold" : "other"}]
    }
    {^test_hold[0-9]+$} {
      return [expr {[string match BUF* $master] ? "test_hold" : "other"}]
    }
    {^clkbuf_} {
      return [expr {[regexp {^(BUF|INV|CKINV)} $master] ? "clock" : "other"}]
    }
    {^scan_en_buffer_[0-9]+_[0-9]+$} {
      return [expr {[regexp {^(BUF|INV)} $master] ? "scan_en" : "other"}]
    }
    {^FILLER_} {
      if {[string match DECAP* $master]} {
        return decap
      }
      return [expr {[string match FILLER* $master] ? "fill" : "other"}]
    }
  }
  # Tie cells that placement adds are named after a load of theirs
  if {[regexp {^TIE(HI|LO)} $master]} {
    return tie
  }
  return other
}

# Give the scan twin of a plain flop, as the swap makes it
proc twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return $master
}

# Count one level at every stage
proc count_level {level} {
  set settings [level_settings $level]
  set routed [$settings eval {info exists ROUTED_HOLD_MARGIN}]
  set result [dict create inputs {} stages {} counts {} added {} removed {} others {} resized {} swapped {} \
    gone {}]
  set previous {}
  set first_seen {}
  set synth {}
  foreach stage $::stages {
    set path $::root/$level/$stage.odb
    if {$stage eq "eco" && !$routed} {
      continue
    }
    if {![file exists $path]} {
      error "no database $path"
    }
    ord::clear
    read_db $path
    set block [ord::get_db_block]
    dict set result top [$block getName]
    dict lappend result inputs "$path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]"
    dict lappend result stages $stage

    # Classify every instance by where it first stood
    set current {}
    set current_kind {}
    set counts [dict create]
    set added [dict create]
    set resized 0
    set swapped 0
    foreach kind [dict keys $::kinds] {
      dict set counts $kind 0
      dict set added $kind 0
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $previous $name]} {
        dict set first_seen $name $stage
      }
      dict set current $name $master
      if {[[$inst getMaster] isBlock]} {
        set kind block
      } else {
        set kind [classify $name $master [dict get $first_seen $name] $settings]
      }
      dict incr counts $kind
      dict set current_kind $name $kind
      if {$stage ne "1_floorplan" && ![dict exists $previous $name]} {
        dict incr added $kind
      }
      if {$kind eq "other"} {
        dict set result others $name "$master, first at [dict get $first_seen $name]"
      }
      if {$stage eq "1_floorplan"} {
        dict set synth $name $master
      } elseif {$kind eq "synthesized" && $master ne [dict get $synth $name]} {
        if {$master eq [twin [dict get $synth $name]] } {
          incr swapped
        } else {
          incr resized
        }
      }
    }

    # Count what the stage took out, by the kind it had
    set removed [dict create]
    foreach kind [dict keys $::kinds] {
      dict set removed $kind 0
    }
    dict for {name master} $previous {
      if {![dict exists $current $name]} {
        dict incr removed [dict get $previous_kind $name]
      }
    }
    set previous_kind $current_kind
    dict set result counts $stage $counts
    dict set result added $stage $added
    dict set result removed $stage $removed
    dict set result resized $stage $resized
    dict set result swapped $stage $swapped
    dict set result gone $stage [expr {[dict size $synth] - [dict get $counts synthesized] - [dict get $counts block]}]
    set previous $current
    puts [format "Cell origins: %s %s, %d instances, %d of them new" $level $stage [dict size $current] \
      [tcl::mathop::+ {*}[dict values $added]]]
  }
  interp delete $settings
  return $result
}

# Sum the cells that a placement count holds, fill and blocks aside
proc placed {counts} {
  set total 0
  foreach kind $::placed_kinds {
    incr total [dict get $counts $kind]
  }
  return $total
}

proc row {label values} {
  set line [format "%-34s" $label]
  foreach value $values {
    append line [format " %8s" $value]
  }
  return $line
}

# Write a level's tables
proc level_report {level result} {
  set stages [dict get $result stages]
  set columns [lmap stage $stages {lindex $::headings [lsearch $::stages $stage]}]
  set lines [list "Cell origins of [dict get $result top], by the stage that first holds each cell" \
    "run commit $::env(RUN_COMMIT)"]
  foreach input [dict get $result inputs] {
    lappend lines "input $input"
  }
  lappend lines "" "Cells at each stage" [row kind $columns]
  dict for {kind label} $::kinds {
    lappend lines [row $label [lmap stage $stages {dict get $result counts $stage $kind}]]
  }
  lappend lines [row "placed cells (fill and blocks aside)" [lmap stage $stages {placed [dict get $result counts $stage]}]]
  lappend lines [row "synthesized cells taken out" [lmap stage $stages {dict get $result gone $stage}]]
  lappend lines [row "synthesized cells resized" [lmap stage $stages {dict get $result resized $stage}]]
  lappend lines [row "synthesized flops swapped to scan" [lmap stage $stages {dict get $result swapped $stage}]]
  lappend lines "" "Cells added and taken out by each stage" [row kind [lrange $columns 1 end]]
  dict for {kind label} $::kinds {
    set values {}
    foreach stage [lrange $stages 1 end] {
      set in [dict get $result added $stage $kind]
      set out [dict get $result removed $stage $kind]
      lappend values [expr {$in || $out ? "+$in/-$out" : "0"}]
    }
    lappend lines [row $label $values]
  }
  if {[dict size [dict get $result others]]} {
    lappend lines "" "Cells of no known kind"
    dict for {name text} [dict get $result others] {
      lappend lines "  $name ($text)"
    }
  }
  return $lines
}

# Count every level
set results {}
foreach level $levels {
  dict set results $level [count_level $level]
}

set others 0
foreach level $levels {
  set lines [level_report $level [dict get $results $level]]
  set path $report_root/$level/reports/cell_origins.rpt
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts "Report: $path"
  incr others [dict size [dict get $results $level others]]
}

# Sum the whole engine, each partition once for each of its instances
if {"engine" in $levels} {
  ord::clear
  read_db $root/engine/final.odb
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr copies [[$inst getMaster] getName]
  }
  set parts {}
  foreach level $levels {
    set top [dict get $results $level top]
    set count [expr {$level eq "engine" ? 1 : ([dict exists $copies $top] ? [dict get $copies $top] : 0)}]
    if {$count == 0} {
      error "the engine holds no instance of $top"
    }
    lappend parts $level $count
  }
  set lines [list "Cells of the whole engine by kind, each partition counted once for each instance" \
    "run commit $::env(RUN_COMMIT), inputs as in each level's report"]
  foreach stage {1_floorplan place final} heading {synthesis placement final} {
    set columns {}
    foreach {level count} $parts {
      lappend columns "$level x$count"
    }
    lappend lines "" "At $heading" [row kind [concat $columns total]]
    foreach kind [concat $placed_kinds fill decap] {
      set values {}
      set total 0
      foreach {level count} $parts {
        set value [dict get $results $level counts $stage $kind]
        lappend values [expr {$value * $count}]
        incr total [expr {$value * $count}]
      }
      lappend lines [row [dict get $kinds $kind] [concat $values $total]]
    }
    set values {}
    set total 0
    foreach {level count} $parts {
      set value [placed [dict get $results $level counts $stage]]
      lappend values [expr {$value * $count}]
      incr total [expr {$value * $count}]
    }
    lappend lines [row "placed cells (fill and blocks aside)" [concat $values $total]]
    puts "Cell origins: the whole engine holds $total cells at $heading"

    # Net growth over the synthesized netlist
    set values {}
    set grown 0
    foreach {level count} $parts {
      set value [expr {([placed [dict get $results $level counts $stage]] - \
        [placed [dict get $results $level counts 1_floorplan]]) * $count}]
      lappend values $value
      incr grown $value
    }
    lappend lines [row "cells added since synthesis, net" [concat $values $grown]]
    set values {}
    set gone 0
    foreach {level count} $parts {
      set value [expr {[dict get $results $level gone $stage] * $count}]
      lappend values $value
      incr gone $value
    }
    lappend lines [row "synthesized cells taken out" [concat $values $gone]]
  }
  set path $report_root/engine/reports/cell_origins_whole.rpt
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts "Report: $path"
}

if {$others} {
  puts "Cell origins: $others cells of no known kind, listed by name in the reports"
  exit 1
}
