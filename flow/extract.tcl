# Parasitic extraction of a routed level, in a session of its own
#
# The layout sessions time routed wires with these parasitics. They come from OpenROAD's extractor, as
# the sign-off timing's do: the place-and-route program's own extraction, with the same rules, read
# the engine's clock latency at the fast corner 20 to 28 ps shorter on the long trunk nets, and with
# it a hold miss at the north lanes 10.6 ps smaller (flow guide, section Extraction).

source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, which its RC settings give in kilohms, on the technology's cut layers
set file [open $platform_dir/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {![llength $vias]} {
  error "the platform's RC settings give no via resistance"
}
foreach {- layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# The platform's rules hold one model, so every corner takes the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
