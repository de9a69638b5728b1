# Layout session setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# Read one corner's libraries; the macros have a typical view only
proc read_libraries {{corner slow}} {
  set lib_dir $::platform_dir/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $::VT_LIST {
    foreach {group file} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                          AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$file
    }
  }
  foreach macro $::MACRO_CELLS {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $::BLOCKS {
    read_liberty $::env(BUILD_ROOT)/$block/views/[dict get $::BLOCK_CELLS $block]_$corner.lib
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

# Keep signals and clocks to the level's layers
proc set_layers {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Open the database of an earlier stage
proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
  set_layers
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
