# Hold buffers by launch and capture

source scripts/measure.tcl
set corner $::env(HOLD_CORNER)
set database $::env(MEASURE_DB)
set folder [file dirname $database]
set data_root $::env(REPORT_ROOT)/$level/reports
set path_count 10
set partitions [expr {[info exists BLOCK_CELLS] ? [dict values $BLOCK_CELLS] : {}}]
if {![file exists $database]} {
  error "no database $database"
}
set spef [file rootname $database]_$corner.spef
if {![file exists $spef]} {
  error "no parasitics $spef for the $corner corner"
}

# Note the stage that added each hold buffer
set repair_stages {place cts global_route}
if {[info exists ROUTED_HOLD_MARGIN]} {
  lappend repair_stages eco
}
set stage_of {}
foreach repair_stage $repair_stages {
  set path $folder/$repair_stage.odb
  if {![file exists $path]} {
    error "no database $path"
  }
  read_db $path
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(test_)?hold[0-9]+$} $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $repair_stage
    }
  }
  ord::clear
}

# Time the database at one corner in one mode
proc load_timing {mode} {
  read_libraries $::corner
  read_db $::database
  set ::clock_tree_built 1
  set ::env(HJE_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

# Gather the hold buffers of the database, each with the stage that added it
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(test_)?hold[0-9]+$} $name]} {
      if {![dict exists $::stage_of $name]} {
        error "hold buffer $name stands in no database of the repair stages $::repair_stages"
      }
      dict set found $name [dict get $::stage_of $name]
    }
  }
  if {![dict size $found]} {
    error "the database holds no hold buffer"
  }
  return $found
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Name the kind of a start or end pin
proc pin_kind {pin side} {
  if {[get_property $pin is_port]} {
    return [expr {$side eq "start" ? "input port" : "output port"}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::partitions} {
    return [expr {$side eq "start" ? "partition output" : "partition input"}]
  }
  if {$master in $::MACRO_CELLS} {
    return macro
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  return "other ($master)"
}

# Give a pin's name within its cell, without a bus index
proc pin_name {pin} {
  if {[get_property $pin is_port]} {
    return -
  }
  return [regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] ""]
}

# Take a path apart: its slack, the hold buffers on it and their delay by stage, and the clock
# arrivals at both ends
proc path_facts {path_end buffers} {
  set points [get_property $path_end points]
  set on_path {}
  set delays [dict create]
  foreach repair $::repair_stages {
    dict set delays $repair 0.0
  }
  set before ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(.+)/Y$} $name -> inst] && [dict exists $buffers $inst] && $before ne ""} {
      lappend on_path $inst
      dict set delays [dict get $buffers $inst] [expr {[dict get $delays [dict get $buffers $inst]] + $arrival - $before}]
    }
    set before [expr {[string match */A $name] ? $arrival : ""}]
  }
  set delay [tcl::mathop::+ {*}[dict values $delays]]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  if {[get_property $start is_port]} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set index [lsearch -exact $pins $start_name]
    if {$index < 0 || $index + 1 >= [llength $pins]} {
      error "no launching clock pin behind $start_name"
    }
    set launch [get_property [get_pins [lindex $pins [expr {$index + 1}]]] arrival_min_rise]
  }
  set slack [get_property $path_end slack]

  # Slack once the buffers of a stage and of every later stage are gone
  set from {}
  set later 0.0
  foreach repair [lreverse $::repair_stages] {
    set later [expr {$later + [dict get $delays $repair]}]
    dict set from $repair [expr {$slack - $later}]
  }
  return [dict create slack $slack without [expr {$slack - $delay}] from $from buffers $on_path delay $delay \
    start $start launch $launch capture [ps [$path_end target_clk_delay]] crpr [ps [$path_end check_crpr]] \
    hold_time [ps [$path_end margin]] data [expr {[ps [$path_end data_arrival_time]] - $launch - $delay}]]
}

set columns {mode endpoint end_kind end_pin start start_kind crossing slack_with slack_without without_from \
  launch capture crpr hold_time data buffers buffer_delay names}

if {$corner eq "fast"} {
  set mode $::env(HOLD_MODE)
  puts "Hold groups: $level, $mode mode, $corner corner, [file tail $database] and [file tail $spef]"
  load_timing $mode
  set buffers [hold_buffers]
  set outputs [get_pins [lmap name [dict keys $buffers] {string cat $name /Y}]]
  puts "Hold groups: [dict size $buffers] hold buffers"

  # Find every end behind a hold buffer, and every end that misses
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end endpoint]
  }
  set missed 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end endpoint]
    incr missed
  }
  puts "Hold groups: [dict size $ends] ends behind hold buffers or missing, $missed missing with the buffers"

  # Time each end with and without its buffers. The worst end without them is taken over its worst
  # paths, since a path that the buffers made slow can be the one that misses once they are gone.
  set rows {}
  set seen {}
  foreach name [lsort [dict keys $ends]] {
    set end [dict get $ends $name]
    set worst ""
    set names {}
    set slack_with Inf
    set from {}
    foreach path_end [find_timing_paths -path_delay min -to $end -group_path_count $path_count \
        -endpoint_path_count $path_count] {
      set facts [path_facts $path_end $buffers]
      set slack_with [expr {min($slack_with, [dict get $facts slack])}]
      foreach buffer [dict get $facts buffers] {
        dict set names $buffer 1
        dict set seen $buffer 1
      }
      dict for {repair slack} [dict get $facts from] {
        if {![dict exists $from $repair] || $slack < [dict get $from $repair]} {
          dict set from $repair $slack
        }
      }
      if {$worst eq "" || [dict get $facts without] < [dict get $worst without]} {
        set worst $facts
      }
    }
    if {$worst eq ""} {
      error "no hold path ends at $name"
    }
    set start [dict get $worst start]
    set start_kind [pin_kind $start start]
    set end_kind [pin_kind $end end]
    set crossing [expr {[string match partition* $start_kind] || [string match partition* $end_kind] ? "yes" : "no"}]
    lappend rows [list $mode $name $end_kind [pin_name $end] [get_full_name $start] $start_kind $crossing \
      [format %.2f $slack_with] [format %.2f [dict get $worst without]] \
      [join [lmap repair $repair_stages {format %s:%.2f $repair [dict get $from $repair]}] ,] \
      [format %.2f [dict get $worst launch]] [format %.2f [dict get $worst capture]] \
      [format %.2f [dict get $worst crpr]] [format %.2f [dict get $worst hold_time]] \
      [format %.2f [dict get $worst data]] [llength [dict get $worst buffers]] [format %.2f [dict get $worst delay]] \
      [expr {[dict size $names] ? [join [dict keys $names] ,] : "-"}]]
  }
  puts "Hold groups: [expr {[dict size $buffers] - [dict size $seen]}] hold buffers on no worst path of an end in\
    $mode mode"

  # Write the ends for the setup pass
  set path $data_root/hold_ends_$mode.tsv
  file mkdir $data_root
  set file [open $path w]
  puts $file [join $columns \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts "Report: $path"
  exit 0
}

# Setup pass: the slow corner in func mode, where the padded paths give up setup
set modes $::env(HOLD_MODES)
puts "Hold groups: $level, setup of the padded paths, $corner corner, func mode, [file tail $database]"
load_timing func
set buffers [hold_buffers]
# Judge the need at the level's margin unless another is named
set margin [expr {[info exists ::env(HOLD_AT)] && $::env(HOLD_AT) ne "" ? $::env(HOLD_AT) : $HOLD_MARGIN}]

# Read the ends of each mode
set rows {}
foreach mode $modes {
  set path $data_root/hold_ends_$mode.tsv
  if {![file exists $path]} {
    error "no list of ends $path, from the fast pass of $mode mode"
  }
  if {[file mtime $path] < [file mtime $database]} {
    error "$path is older than $database"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne [join $columns \t]} {
    error "$path has other columns than this script writes"
  }
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    dict set row from [string map {: " " , " "} [dict get $row without_from]]
    lappend rows $row
  }
  puts "Hold groups: [expr {[llength $lines] - 1}] ends of $mode mode"
}

# Give each padded end its func setup slack through its buffers, with them and without
set delays 0.0
set counted 0
set timed {}
foreach row $rows {
  incr counted [dict get $row buffers]
  set delays [expr {$delays + [dict get $row buffer_delay]}]
  if {[dict get $row names] eq "-"} {
    continue
  }
  set key [dict get $row endpoint]|[dict get $row names]
  if {[dict exists $timed $key]} {
    continue
  }
  set end [get_pins -quiet [dict get $row endpoint]]
  if {$end eq ""} {
    set end [get_ports -quiet [dict get $row endpoint]]
  }
  if {$end eq ""} {
    error "no pin or port [dict get $row endpoint] in the database"
  }
  set through [get_pins [lmap name [split [dict get $row names] ,] {string cat $name /Y}]]
  set path_end [lindex [find_timing_paths -path_delay max -through $through -to $end -group_path_count 1] 0]
  if {$path_end eq ""} {
    dict set timed $key {- -}
    continue
  }
  set facts [path_facts $path_end $buffers]
  dict set timed $key [list [format %.2f [dict get $facts slack]] \
    [format %.2f [expr {[dict get $facts slack] + [dict get $facts delay]}]]]
}
if {$counted == 0} {
  error "no hold buffer on any worst path"
}
set buffer_delay [expr {$delays / $counted}]
puts [format "Hold groups: %.2f ps a hold buffer at the fast corner, on average over %d" $buffer_delay $counted]

# Count the buffers that an end needs for a slack to reach a margin
proc needed {slack margin} {
  if {$slack >= $margin} {
    return 0
  }
  return [expr {int(ceil(($margin - $slack) / $::buffer_delay))}]
}

# Find the buffers that no end needs at the margin: an end that keeps the margin without the buffers
# of a stage and of every later stage needs none of them
set needed_buffers {}
foreach row $rows {
  set spare {}
  foreach repair $repair_stages {
    if {[dict get $row from $repair] >= $margin} {
      set spare [lrange $repair_stages [lsearch $repair_stages $repair] end]
      break
    }
  }
  if {[dict get $row names] ne "-"} {
    foreach name [split [dict get $row names] ,] {
      if {[dict get $buffers $name] ni $spare} {
        dict set needed_buffers [dict get $row mode] $name 1
      }
    }
  }
}

# Group the ends by mode, kinds at both ends, data pin and crossing
set groups {}
foreach row $rows {
  set key [list [dict get $row mode] [dict get $row start_kind] [dict get $row end_kind] [dict get $row end_pin] \
    [dict get $row crossing]]
  dict lappend groups $key $row
}

set lines [list "Hold groups of $DESIGN_NAME at the fast corner, every end behind a hold buffer or missing hold" \
  "run [run_label $database]" "parasitics [file rootname $database]_fast.spef for hold and $spef for setup" \
  [format "hold margin %s ps (the level's own %s ps), a hold buffer %.2f ps at the fast corner on average" $margin \
    $HOLD_MARGIN $buffer_delay] ""]
set short_names {place place cts cts global_route grt eco eco}
set format "%-8s %-16s %-16s %-6s %-4s %5s %5s"
set heading [list mode start end pin part ends short]
set above [list "" "" "" "" "" "" ""]
foreach group {added spare} {
  foreach repair $repair_stages {
    append format " %6s"
    lappend heading [dict get $short_names $repair]
    lappend above [expr {$repair eq [lindex $repair_stages 0] ? $group : ""}]
  }
}
append format " %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s %6s"
lappend heading "with" without launch capture skew "hold" data "with" without "margin" "0" "margin" "0"
lappend above "hold" "" "" "" "" "" "" setup "" "need at" "" "no skew" ""
lappend lines "Groups: the hold buffers that each stage added, those that no end needs at the margin (spare)," \
  "the worst hold slack with and without them, the clock arrivals and data delay of the worst end," \
  "the worst func setup slack through the buffers, and the buffers needed at the margin and at 0," \
  "as the clocks stand and with no clock skew" "" [format $format {*}$above] [format $format {*}$heading]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set mode [lindex $key 0]
  set worst [lindex [lsort -real -index 1 [lmap row $members {list $row [dict get $row slack_without]}]] 0 0]
  set names {}
  set setup_with Inf
  set setup_without Inf
  set counts [dict create margin 0 zero 0 skew 0 both 0]
  set short 0
  foreach row $members {
    if {[dict get $row names] ne "-"} {
      foreach name [split [dict get $row names] ,] {
        dict set names $name 1
      }
      lassign [dict get $timed [dict get $row endpoint]|[dict get $row names]] with without
      if {$with ne "-"} {
        set setup_with [expr {min($setup_with, $with)}]
        set setup_without [expr {min($setup_without, $without)}]
      }
    }
    set slack [dict get $row slack_without]
    if {$slack < $margin} {
      incr short
    }
    set skew [expr {[dict get $row capture] + [dict get $row crpr] - [dict get $row launch]}]
    dict incr counts margin [needed $slack $margin]
    dict incr counts zero [needed $slack 0]
    dict incr counts skew [needed [expr {$slack + max(0.0, $skew)}] $margin]
    dict incr counts both [needed [expr {$slack + max(0.0, $skew)}] 0]
  }
  set by_stage {}
  set spare {}
  foreach repair $repair_stages {
    dict set by_stage $repair 0
    dict set spare $repair 0
  }
  foreach name [dict keys $names] {
    dict incr by_stage [dict get $buffers $name]
    if {![dict exists $needed_buffers $mode $name]} {
      dict incr spare [dict get $buffers $name]
    }
  }
  set skew [expr {[dict get $worst capture] + [dict get $worst crpr] - [dict get $worst launch]}]
  lappend lines [format $format {*}$key [llength $members] $short {*}[dict values $by_stage] {*}[dict values $spare] \
    [format %.2f [tcl::mathfunc::min {*}[lmap row $members {dict get $row slack_with}]]] [dict get $worst slack_without] \
    [dict get $worst launch] [dict get $worst capture] [format %.2f $skew] [dict get $worst hold_time] \
    [dict get $worst data] [expr {$setup_with eq "Inf" ? "-" : $setup_with}] \
    [expr {$setup_without eq "Inf" ? "-" : $setup_without}] {*}[dict values $counts]]
}

# Sum the buffers over every mode, and name those that no listed path passes
set listed {}
foreach row $rows {
  if {[dict get $row names] ne "-"} {
    foreach name [split [dict get $row names] ,] {
      dict set listed $name 1
    }
  }
}
set by_stage {}
dict for {name repair} $buffers {
  dict incr by_stage $repair
}
set spare_everywhere {}
dict for {name repair} $buffers {
  set wanted 0
  foreach mode $modes {
    if {[dict exists $needed_buffers $mode $name]} {
      set wanted 1
    }
  }
  if {!$wanted && [dict exists $listed $name]} {
    dict incr spare_everywhere $repair
  }
}
set unlisted [lsort [lmap name [dict keys $buffers] {expr {[dict exists $listed $name] ? [continue] : $name}}]]
lappend lines "" [format "%d hold buffers (%s), %d of them on the listed paths of the modes %s" \
  [dict size $buffers] [join [lmap {repair count} $by_stage {string cat "$count from $repair"}] ", "] \
  [dict size $listed] $modes] \
  "needed by no end in any mode at the margin: [join [lmap {repair count} $spare_everywhere {string cat "$count from $repair"}] ", "]"
if {[llength $unlisted]} {
  lappend lines "on no listed path: [join $unlisted " "]"
}
puts "Hold groups: [dict size $listed] of [dict size $buffers] hold buffers on the listed paths, needed by no end:\
  [join [lmap {repair count} $spare_everywhere {string cat "$count from $repair"}] ", "]"

# List every end
lappend lines "" "Ends, each with its worst path once its hold buffers are taken out" \
  [join [concat $columns setup_with setup_without] \t]
foreach row $rows {
  if {[dict get $row names] eq "-"} {
    set setup {- -}
  } else {
    set setup [dict get $timed [dict get $row endpoint]|[dict get $row names]]
  }
  lappend lines [join [concat [lmap column $columns {dict get $row $column}] $setup] \t]
}

set others [lsearch -all -inline -glob [lmap row $rows {string cat [dict get $row start_kind] | [dict get $row end_kind]}] *other*]
write_report [report_path $level $::env(HOLD_REPORT)] $lines
if {[llength $others]} {
  puts "Hold groups: [llength $others] ends of no known kind at a side, listed in the report"
  exit 1
}
