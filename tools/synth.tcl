# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
read_liberty $::env(SYNTH_LIBS)

# Bar cells that the scan swap can't replace
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
set files [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $files

# Keep every register of the RTL under its own name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer clock gates on register enables
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# Link and constrain
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {$::env(SYNTH_HOOK) ne ""} {
  source $::env(SYNTH_HOOK)
}

# Keep the instantiated clock gates and scan output gates
set wrapped [get_cells -quiet {*u_icg *u_and}]
if {[llength $wrapped]} {
  set_dont_touch $wrapped
}

# Synthesize
file mkdir $out/stages
synthesize -stages $out/stages
write_hints $out/hints

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_checks -path_count 20 > $out/synth.timing.rpt
