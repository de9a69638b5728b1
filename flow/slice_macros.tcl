# Slice macro arrangement

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
lassign $MACRO_GRID grid_x grid_y

# Sort the macros by sub-bank
set dense {}
set bitmap {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $SUB_BANK_PATTERN $name -> sub_bank]} {
    continue
  }
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp $DENSE_PATTERN $name -> index
      dict set dense $sub_bank $index $name
    }
    fakeregfile_128x64 {
      regexp $BITMAP_PATTERN $name -> index
      dict set bitmap $sub_bank $index $name
    }
  }
}

# Work in grid steps so that abutting columns never overlap, and keep their M4 apart
set dense_width [expr {int(ceil((16.72 + $MACRO_SPACING) / $grid_x))}]
set bitmap_width [expr {int(ceil(8.36 / $grid_x))}]
set channel [expr {int(round($DENSE_CHANNEL / $grid_x))}]
set dense_pitch [expr {ceil(42.0 / $grid_y) * $grid_y}]
set top_y [expr {floor(($core_top - 42.0) / $grid_y) * $grid_y}]
set bitmap_y [expr {$core_bottom + round($PORT_DEPTH / $grid_y) * $grid_y}]

# Stack each sub-bank's dense macros in two columns at the north end.
# The west column is mirrored, so that both columns' pins face the channel.
foreach sub_bank [lsort -integer [dict keys $dense]] {
  set west [expr {$sub_bank * (2 * $dense_width + $channel)}]
  set east [expr {$west + $dense_width + $channel}]
  set west_x [expr {$core_left + $west * $grid_x}]
  set east_x [expr {$core_left + $east * $grid_x}]
  foreach index [lsort -integer [dict keys [dict get $dense $sub_bank]]] {
    set y [expr {$top_y - (3 - $index % 4) * $dense_pitch}]
    if {$index < 4} {
      place_macro -macro_name [dict get $dense $sub_bank $index] \
        -location [list $west_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name [dict get $dense $sub_bank $index] \
        -location [list $east_x $y] -orientation R0 -exact
    }
  }

  # Put the bitmap pair across the channel's port end, pins inward
  set even_x [expr {$core_left + ($west + $dense_width - $bitmap_width) * $grid_x}]
  set odd_x [expr {$core_left + $east * $grid_x}]
  place_macro -macro_name [dict get $bitmap $sub_bank even] \
    -location [list $even_x $bitmap_y] -orientation MY -exact
  place_macro -macro_name [dict get $bitmap $sub_bank odd] \
    -location [list $odd_x $bitmap_y] -orientation R0 -exact
}
