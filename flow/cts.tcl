# ----------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair at SS and FF
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
set stage_input stitched.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_order.tcl

set block [ord::get_db_block]
file mkdir $level_dir/reports

# ======================================================================
# Macro clock pins
# ======================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree and
# hung on a register leaf after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# ======================================================================
# Tree
# ======================================================================

# The kit's clock wire estimate (51 ohm/um) is far above M5, where the
# trunks run.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The wire repair of the tree picks its own buffers, so SLVT is barred
# while the tree is built.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -repair_clock_nets
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFF*_SL SDF*_SL ICG*_SL}

# ======================================================================
# Leaf buffers far from their registers
# ======================================================================

# In the column's fourth route the tree left the leaf buffers of eight
# gated slot clocks 36 to 47 um outside the box of their nine registers,
# and those leaves broke the clock slew limit at TT (65.1 ps against 60).
# The drain's farthest leaf buffer stood 27.4 um outside and passed. In
# the column's eighth build, five gated slot clock leaves of PE row 1 had
# their buffers at one corner of a box of 14 x 60 um, 74 um from the
# farthest register, and reached 82.2 ps at TT. A leaf buffer more than
# LEAF_PULL um outside the box of its loads, or more than LEAF_REACH um
# from its farthest load, goes to the middle of that box, and
# legalization follows below. With LEAF_PULL empty no buffer moves.
proc pull_in_leaf_buffers {limit reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set reach [ord::microns_to_dbu $reach]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set xs {}
    set ys {}
    set registers 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }

      # Dummy loads of the tree, with no net on their output, stay beside
      # the buffer and move with it.
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers < 2 || $registers != [llength $xs]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set outside [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    set farthest [expr {max($x - $x0, $x1 - $x) + max($y - $y0, $y1 - $y)}]
    if {$outside <= $limit && $farthest <= $reach} {
      continue
    }
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    foreach dummy $dummies {
      $dummy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
    puts [format "Leaf buffer %s moved into its %d registers, %.1f um outside, %.1f um from the farthest" \
      [$inst getName] $registers [ord::dbu_to_microns $outside] [ord::dbu_to_microns $farthest]]
    incr moved
  }
  puts "Leaf buffers moved: $moved"
}
if {$::env(LEAF_PULL) ne ""} {
  pull_in_leaf_buffers $::env(LEAF_PULL) $::env(LEAF_REACH)
}

# ======================================================================
# Macro clock pins back on the tree
# ======================================================================

# Each SRAM clock pin loads as much as 50 flops, so it gets a buffer of
# its own, driven from the net above the nearest register leaf. Its
# arrival then matches the flops of that leaf. The leaf nets under a
# clock net are those that reach flops through tree buffers alone. A pin
# whose net got no tree goes back on it.
proc leaf_nets {root} {
  set queue [list $root]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$load getInst] getMaster]
      set output [[$load getInst] findITerm Y]
      if {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set flops 1
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set leaves [leaf_nets $root]
  if {![llength $leaves]} {
    $iterm connect $root
    continue
  }

  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach net $leaves {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$index]
  set output [odb::dbNet_create $block macro_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$best getName]"
  incr index
}

# ======================================================================
# Long leaves
# ======================================================================

# In the column's fifth build the leaf of one gated slot clock spread its
# eight registers over 63 um, and its farthest clock pin read 54.9 ps of
# slew at TT on global route parasitics (15.0 ps at the buffer), against
# the limit of 60; the fourth route's leaves read up to 65.1 ps at
# sign-off. Where the level sets LEAF_SPLIT (um), each leaf whose loads
# span more than that is cut as in the tile, into groups no more than
# 40 um apart, each behind a BUFx8 (flow/clock_leaves.tcl).
if {$::env(LEAF_SPLIT) ne ""} {
  source $::env(FLOW_DIR)/clock_leaves.tcl
  split_long_leaves $::env(LEAF_SPLIT) 40.0 BUFx8_ASAP7_75t_L
}

# ======================================================================
# Chain order by clock leaf
# ======================================================================

# A shift path from QN to SI has no logic, so any clock skew between two
# neighbours on a chain needs hold buffers. Each chain keeps its flops but
# now runs leaf by leaf, the leaves in loops of 5.4 um bands and the flops
# of one leaf nearest first, so that skew remains only where the chain
# passes from one leaf to the next.
set chains [dict create]
for {set chain 0} {[file exists $level_dir/scan_chain_$chain.txt]} {incr chain} {
  set flops {}
  foreach name [split [string trim [read [open $level_dir/scan_chain_$chain.txt]]] "\n"] {
    lappend flops [$block findInst $name]
  }
  # The head is the one SI net that no flop of the chain drives.
  set outputs {}
  foreach inst $flops {
    dict set outputs [[$inst findITerm QN] getNet] 1
  }
  foreach inst $flops {
    set head [[$inst findITerm SI] getNet]
    if {![dict exists $outputs $head]} {
      break
    }
  }
  set before [chain_length $flops]

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [flop_member $inst]
  }
  set leaves {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend leaves [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  set order {}
  lassign [flop_member [lindex $flops 0]] first x y
  foreach leaf [loop_order $leaves [pin_x "scan_in\[$chain\]"] [ord::microns_to_dbu 5.4]] {
    foreach member [nearest_order [lindex $leaf 0] $x $y] {
      lappend order [lindex $member 0]
      lassign $member inst x y
    }
  }
  connect_chain $head $order [$block findInst scan_out${chain}_buffer]
  dict set chains $chain $order
  puts "Chain $chain: [dict size $groups] leaves, [format %.0f $before] um before, [format %.0f [chain_length $order]] um after"
}
write_chain_files $level_dir $chains

# ======================================================================
# Constraints after the tree
# ======================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_tree.rpt

# ======================================================================
# Timing repair
# ======================================================================

# Slew is repaired with scan_en free, because a net held constant has no
# slew. Setup is repaired in func. Hold is repaired with scan_en free, so
# that the shift paths from QN to SI are covered too.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
hold_repair

detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
optimize_mirroring

estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_repaired.rpt
puts "Slack after repair, flow (scan_en free)"
report_timing_summary $level_dir/reports/cts_flow_slack.rpt
set_case_analysis 0 [get_ports scan_en]
puts "Slack after repair, func"
report_timing_summary $level_dir/reports/cts_slack.rpt
report_design_area

write_db $level_dir/cts.odb
