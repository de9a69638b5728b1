# Netlist and parasitics of one level for flat timing

source scripts/measure.tcl
set database $::env(MEASURE_DB)
set folder $build_dir/flat
file mkdir $folder

# Open the database at the slow corner
puts "Writing the netlist and parasitics of $level from $database"
read_libraries
load_layout $database
read_constraints
if {$::env(FLAT_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Extract a routed database, and estimate from the placement before routing
write_verilog $folder/$stage.v
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The layout flow's extraction (flow/extract.tcl), which the sign-off timing's equals
  puts "Extracting the routed wires"
  write_def $folder/$stage.def
  extract_def $folder/$stage.def $folder/$stage.spef flat_$stage
  file delete $folder/$stage.def
} else {
  puts "Estimating the wires from the placement"
  estimate_parasitics -placement -spef_file $folder/$stage.spef
}

set file [open $folder/$stage.run w]
puts $file "run [run_label $database]"
close $file
puts "Flat inputs: $folder/$stage.v and $folder/$stage.spef"
exit 0
