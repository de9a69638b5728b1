# Layout picture

set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $BLOCKS {
  read_lef $::env(BUILD_ROOT)/$block/views/[dict get $BLOCK_CELLS $block].lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die; offscreen there is no window to take the area from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# Show the signal wires of a routed level only, without the grid that would hide them
if {[info exists ::env(PICTURE_NETS)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "Picture: $::env(PICTURE_PNG)"
exit
