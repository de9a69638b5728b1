# Measurement session setup

if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) flow
}
source $::env(FLOW_DIR)/common.tcl
set failures 0

# Name the run by the commit of the scripts and the database read
proc run_label {database} {
  if {![info exists ::env(RUN_COMMIT)] || $::env(RUN_COMMIT) eq ""} {
    error "RUN_COMMIT is not set, so the run can't be named"
  }
  set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]
  return "commit $::env(RUN_COMMIT), $database of $stamp"
}

# Open a database, or a DEF with the level's LEFs
proc load_layout {database} {
  if {![file exists $database]} {
    error "no database $database"
  }
  if {[file extension $database] eq ".def"} {
    read_lefs
    read_def $database
  } else {
    read_db $database
  }
}

# Read the keys of the pending list
set pending_keys {}
set pending_file [expr {[info exists ::env(MEASURE_PENDING)] ? $::env(MEASURE_PENDING) : "signoff/pending"}]
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $file

# Print one figure and whether it meets its target. A miss passes only where the pending list has
# a row for it, named by level and figure.
proc judge {name passed text} {
  set key ${::level}_$name
  if {$passed} {
    puts "PASS $name: $text"
    if {$key in $::pending_keys} {
      puts "NOTE $name: $key is pending, but nothing fails under it: remove the row"
    }
  } elseif {$key in $::pending_keys} {
    puts "OPEN $name: $text, pending as $key"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Write the figures of a run where the README's table takes them, one report for each stage
set stage $::env(MEASURE_STAGE)
proc report_path {level name} {
  return $::env(REPORT_ROOT)/$level/reports/${name}_$::stage.rpt
}

proc write_report {path lines} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts "Report: $path"
}

# Read the named counts of a partition's report
proc read_counts {path} {
  if {![file exists $path]} {
    error "no report $path"
  }
  set file [open $path]
  set counts {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^count (\S+) ([0-9]+)$} $line -> name value]} {
      dict set counts $name $value
    }
  }
  close $file
  if {[dict size $counts] == 0} {
    error "no counts in $path"
  }
  return $counts
}

# Give a share in percent
proc percent {part whole} {
  if {$whole == 0} {
    error "a share of nothing"
  }
  return [format %.1f [expr {100.0 * $part / $whole}]]
}
