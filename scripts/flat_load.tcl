# Flat timing session setup

source scripts/measure.tcl
set corner $::env(FLAT_CORNER)
set clock_tree $::env(FLAT_CLOCK_TREE)
set_thread_count $::env(THREADS)

# Read the corner's libraries, the macros' typical views among them
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group file} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$file
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Link the levels' netlists into one hierarchy
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read each level's parasitics, a partition's once for each of its instances. A file named with
# @corner@ has one file for each corner.
foreach {path spef} [string map [list @corner@ $corner] $::env(FLAT_SPEFS)] {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Constrain in func mode, with the tree's latency once there is a tree
set ::env(HJE_MODE) func
set ::clock_tree_built $clock_tree
read_sdc $::env(FLAT_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The partitions' macros take the 10% derate of their own constraints, which the engine's don't name.
set partition_macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $partition_macros]} {
  set_timing_derate -cell_delay -early 0.90 $partition_macros
  set_timing_derate -cell_delay -late 1.10 $partition_macros
}
