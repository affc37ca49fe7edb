# ----------------------------------------------------------------------
# macros_column.tcl
# Partial-sum buffers and weight stores of the column
# ----------------------------------------------------------------------

# Origins on a common multiple of the site, row and M4 track pitches
set grid_x 0.432
set grid_y 2.16

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set band        [expr {($core_top - $core_bottom) / 4.0}]

# ======================================================================
# Partial-sum buffers
# ======================================================================

# PE r sits in band r from the north. Its buffer stands against the east
# edge with the pins on its west side, toward the PE logic. Instance names
# carry the PE index, so a natural sort gives PE 0 to 3.
set buffers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 4} {
  error "expected 4 partial-sum buffers, found [llength $buffers]"
}

set row 0
foreach name $buffers {
  set master [[$block findInst $name] getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set center [expr {$core_top - ($row + 0.5) * $band}]
  set x [expr {floor(($core_right - $width) / $grid_x) * $grid_x}]
  set y [expr {round(($center - $height / 2.0) / $grid_y) * $grid_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts "PE $row partial-sum buffer $name at $x $y"
  incr row
}

# ======================================================================
# Weight stores
# ======================================================================

# Both stores stand against the west edge at mid-height, one above the
# other, mirrored so that their pins face east. Every PE is then within
# half a column of them.
set stores [macros_of fakeram_256x64]
if {[llength $stores] != 2} {
  error "expected 2 weight stores, found [llength $stores]"
}

set middle [expr {($core_top + $core_bottom) / 2.0}]
set x [expr {ceil($core_left / $grid_x) * $grid_x}]
set gap 2.16
foreach name $stores side {above below} {
  set master [[$block findInst $name] getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$side eq "above"} {
    set y [expr {ceil(($middle + $gap / 2.0) / $grid_y) * $grid_y}]
  } else {
    set y [expr {floor(($middle - $gap / 2.0 - $height) / $grid_y) * $grid_y}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  puts "Weight store $name at $x $y"
}
