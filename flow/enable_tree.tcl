# ----------------------------------------------------------------------
# enable_tree.tcl
# Buffer tree for the scan enable
# ----------------------------------------------------------------------

# scan_en reaches every flop and clock gate. Repair buffers it along its
# Steiner tree, one buffer after the other, which took 70 stages in the
# column. Here each square of the placement gets one buffer for its loads,
# at their centre, and a second level does the same for those buffers, so
# the enable settles in a few stages.
proc buffer_loads {net_name size cell level} {
  set bins [dict create]
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set key "[expr {int($x / $size)}] [expr {int($y / $size)}]"
    dict lappend bins $key [list $pin $x $y]
  }

  set index 0
  dict for {key loads} $bins {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [ord::dbu_to_microns [expr {round($sum_x / [llength $loads])}]]
    set center_y [ord::dbu_to_microns [expr {round($sum_y / [llength $loads])}]]
    set name ${net_name}_tree${level}_$index
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $center_x $center_y] \
      -buffer_name $name -net_name $name
    incr index
  }
  puts "$net_name level $level: $index buffers"
}

set square [expr {[ord::microns_to_dbu 1.0] * 8}]
buffer_loads scan_en $square BUFx6f_ASAP7_75t_L 1
buffer_loads scan_en [expr {$square * 5}] BUFx12f_ASAP7_75t_L 2
