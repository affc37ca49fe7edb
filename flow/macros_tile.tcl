# ----------------------------------------------------------------------
# macros_tile.tcl
# Partitions and west region macros of the tile
# ----------------------------------------------------------------------

set grid_x 0.432
set grid_y 2.16

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set west_right  $::env(TILE_WEST_WIDTH)

# ======================================================================
# Partitions
# ======================================================================

# Columns 0 to 3 run west to east in the order of their instance names,
# and the drain follows at the east end. All stand upright between the
# north and south channels.
set columns [macros_of pea_column]
if {[llength $columns] != 4} {
  error "expected 4 columns, found [llength $columns]"
}

set y $::env(TILE_PARTITION_Y)
set index 0
foreach name $columns {
  set x [expr {$::env(TILE_COLUMN_X) + $index * $::env(TILE_COLUMN_PITCH)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts "Column $index $name at $x $y"
  incr index
}

set drain [macros_of pea_drain]
if {[llength $drain] != 1} {
  error "expected 1 drain, found [llength $drain]"
}
place_macro -macro_name $drain -location [list $::env(TILE_DRAIN_X) $y] -orientation R0 -exact
puts "Drain $drain at $::env(TILE_DRAIN_X) $y"

# ======================================================================
# Activation banks
# ======================================================================

# The banks stand against the west edge from the north end down, mirrored
# so that their pins face east. The south end of the edge stays free for
# the west input pins.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 2} {
  error "expected 2 activation banks, found [llength $banks]"
}

set x [expr {ceil($core_left / $grid_x) * $grid_x}]
set top_edge $core_top
set gap 2.16
set north_bank_y {}
foreach name $banks {
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  set y [expr {floor(($top_edge - $height) / $grid_y) * $grid_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  puts "Activation bank $name at $x $y"
  if {$north_bank_y eq ""} {
    set north_bank_y $y
  }
  set top_edge [expr {$y - $gap}]
}

# ======================================================================
# Instruction store and bitmap banks
# ======================================================================

# These stand against the east side of the west region with their pins
# facing west, the bitmap banks first and the instruction store nearest
# the south channel. The stack starts below the north bank, so that the
# corner under the load pins stays open: with the store there, the only
# way from the corridor into the north channel was M5 and M6 over it,
# and 32 nets from the broadcaster to column 0's registers detoured 500
# to 600 um through the south channel in global route (run 16).
set stacked [concat [macros_of fakeram7_256x32] [macros_of fakeram_256x64]]
if {[llength $stacked] != 3} {
  error "expected 2 bitmap banks and 1 instruction store, found [llength $stacked]"
}

set top_edge [expr {$north_bank_y - $gap}]
foreach name $stacked {
  set master [[$block findInst $name] getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {floor(($west_right - $width) / $grid_x) * $grid_x}]
  set y [expr {floor(($top_edge - $height) / $grid_y) * $grid_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts "West region macro $name at $x $y"
  set top_edge [expr {$y - $gap}]
}
