# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
load_stage 5_power

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Replace each plain flop by its scan twin under the same name, in the same placement group.
# Until the chains are stitched, each SI is held on its own QN, so that no input floats.
set swapped {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped $twin
}
global_connect
dict for {master count} $swapped {
  puts "Scan swap: $count flops to $master"
}

# List the flops that stay plain
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr plain $master
  }
}
dict for {master count} $plain {
  puts "Scan swap: $count flops stay $master"
}

save_stage 6_scan
