# ----------------------------------------------------------------------
# macros_drain.tcl
# Staging banks and scale store of the drain
# ----------------------------------------------------------------------

set grid_x 0.432
set grid_y 2.16

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set middle      [expr {($core_top + $core_bottom) / 2.0}]

# ======================================================================
# Staging banks
# ======================================================================

# Both banks stand against the west edge, one above the other, mirrored so
# that their pins face east toward the packer and the streamer. The east
# edge stays free for the output pins.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 2} {
  error "expected 2 staging banks, found [llength $banks]"
}

set x [expr {ceil($core_left / $grid_x) * $grid_x}]
set gap 2.16
foreach name $banks side {above below} {
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  if {$side eq "above"} {
    set y [expr {ceil(($middle + $gap / 2.0) / $grid_y) * $grid_y}]
  } else {
    set y [expr {floor(($middle - $gap / 2.0 - $height) / $grid_y) * $grid_y}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  puts "Staging bank $name at $x $y"
}

# ======================================================================
# Scale store
# ======================================================================

# The store is written from the north edge and read by the scale registers
# beside the requantizer, so it stands at the north end of the east edge
# with its pins facing west.
set stores [macros_of fakeram_256x64]
if {[llength $stores] != 1} {
  error "expected 1 scale store, found [llength $stores]"
}

set name   [lindex $stores 0]
set master [[$block findInst $name] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x [expr {floor(($core_right - $width) / $grid_x) * $grid_x}]
set y [expr {floor(($core_top - $height) / $grid_y) * $grid_y}]
place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
puts "Scale store $name at $x $y"
