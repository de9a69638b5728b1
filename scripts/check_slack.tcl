#!/usr/bin/env tclsh
# Placed slack check

# Usage: check_slack.tcl PENDING LEVEL:REPORT ...
# Each report holds the line "wns max X" (ps). Negative slack passes only where the pending list has
# a row for the level's placed slack.
set pending_file [lindex $argv 0]
set failures 0

# Read the pending keys
set keys {}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend keys [lindex [split $line] 0]
}
close $file

# Judge each level
foreach pair [lrange $argv 1 end] {
  lassign [split $pair :] level report
  if {![file exists $report]} {
    puts "FAIL $level: no report $report"
    incr failures
    continue
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {wns max (-?[0-9.]+)} $text -> wns]} {
    puts "FAIL $level: no slack in $report"
    incr failures
    continue
  }
  set key ${level}_placed_slack
  if {$wns >= 0} {
    puts "PASS $level: worst placed slack $wns ps"
    if {$key in $keys} {
      puts "NOTE $level: $key is pending, but nothing fails under it: remove the row"
    }
  } elseif {$key in $keys} {
    puts "PASS $level: worst placed slack $wns ps, pending as $key"
  } else {
    puts "FAIL $level: worst placed slack $wns ps, not pending"
    incr failures
  }
}

if {$failures} {
  puts "Placed slack: $failures failures"
  exit 1
}
puts "Placed slack: all passed"
