#!/usr/bin/env tclsh
# Routed layout check
# Usage: check_route.tcl PENDING LEVEL:FOLDER ...
# FOLDER holds the flow's final_slack.rpt and route_drc_count.rpt. Negative setup or hold slack at a
# corner passes only under the pending key LEVEL_routed_CHECK_CORNER, and router violations only under
# LEVEL_router_violations.

set pending_file [lindex $argv 0]
set failures 0

# Read the pending keys
set keys {}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend keys [lindex [split $line] 0]
  }
}
close $file

# Judge one figure against the pending list
proc judge {level key bad text} {
  global keys failures
  if {!$bad} {
    puts "PASS $level: $text"
    if {$key in $keys} {
      puts "NOTE $level: $key is pending, but nothing fails under it: remove the row"
    }
  } elseif {$key in $keys} {
    puts "PASS $level: $text, pending as $key"
  } else {
    puts "FAIL $level: $text, not pending"
    incr failures
  }
}

# Read the report files of a level, or fail
proc read_report {level path} {
  global failures
  if {![file exists $path]} {
    puts "FAIL $level: no report $path"
    incr failures
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach pair [lrange $argv 1 end] {
  lassign [split $pair :] level folder

  # Slack of each check at each corner
  set text [read_report $level $folder/final_slack.rpt]
  set found 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^final: (\w+) (setup|hold) worst slack (-?[0-9.]+) ps} $line -> corner check slack]} {
      puts "FAIL $level: unread line in final_slack.rpt: $line"
      incr failures
      continue
    }
    incr found
    judge $level ${level}_routed_${check}_$corner [expr {$slack < 0}] "routed $check slack at $corner $slack ps"
  }
  if {$text ne "" && $found != 4} {
    puts "FAIL $level: $found of 4 slack lines in final_slack.rpt"
    incr failures
  }

  # Violations that the router left
  set text [read_report $level $folder/route_drc_count.rpt]
  if {$text ne ""} {
    if {[regexp {router violations: ([0-9]+)} $text -> count]} {
      judge $level ${level}_router_violations [expr {$count > 0}] "$count router violations"
    } else {
      puts "FAIL $level: no count in route_drc_count.rpt"
      incr failures
    }
  }
}

if {$failures} {
  puts "Routed check: $failures failures"
  exit 1
}
puts "Routed check: all passed"
