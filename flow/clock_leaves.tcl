# ----------------------------------------------------------------------
# clock_leaves.tcl
# Cutting long clock leaves, after the tree is built
# ----------------------------------------------------------------------

# A leaf net whose loads span more than limit um (width plus height of
# their box) is cut into groups of loads no more than reach um apart along
# its longer side, and each group gets a buffer of the given cell at its
# centre. The router keeps M2 and M3 free for a net that ends on register
# clock pins, so a long leaf runs low and its clock slew grows with its
# length. The tile (flow/cts_tile.tcl) and the partitions (flow/cts.tcl,
# by level) use it.
proc split_long_leaves {limit reach cell} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set reach [ord::microns_to_dbu $reach]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        set registers 1
      }
    }
    if {!$registers || [llength $xs] < 3} {
      continue
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $limit} {
      lappend nets [list $net [expr {$width >= $height ? 1 : 2}]]
    }
  }
  set made 0
  foreach entry $nets {
    lassign $entry net axis
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
    set groups {}
    set group {}
    set start 0
    foreach load [lsort -integer -index $axis $loads] {
      if {[llength $group] && [lindex $load $axis] - $start > $reach} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $load $axis]
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]]
      set y [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]
      insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
        -load_pins [get_pins $pins] -buffer_name clk_split_$made -net_name clk_split_net_$made
      incr made
    }
    puts [format "Leaf %s: %d loads in %d groups" [$net getName] [llength $loads] [llength $groups]]
  }
  foreach net [$block getNets] {
    if {[string match clk_split_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "Long leaves cut: [llength $nets], with $made buffers"
}
