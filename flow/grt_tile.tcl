# ----------------------------------------------------------------------
# grt_tile.tcl
# Tile global route, timing repair and hold rounds
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
set ::clock_tree_built 1
set stage_input cts.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/ports_tile.tcl

set block   [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# Wall time of each step in the log, since the stage's incremental routes
# have taken from minutes to two hours.
set ::stage_start [clock seconds]
proc stamp {step} {
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  puts [format "Stage time %.1f min: %s" $minutes $step]
}

# Total overflow of a route, from the router's own congestion table. The
# congestion report file can hold edges of an earlier round, so it is not
# counted.
proc route_overflow {command} {
  tee -variable messages $command
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages]
  if {![llength $totals]} {
    error "no congestion table in the output of $command"
  }
  return [lindex $totals end]
}

# Buffers far outside the box of the pins that they connect. Repair left
# 112 of them more than 20 um outside after the route of run 11, worst a
# long-wire buffer at the south end of the west region between a driver
# at mid-height and a load in the north channel: its nets ran 180 um
# south and 430 um back, and the next buffer's input slew was 1,060 ps
# at SS. The nets' pins, not the buffers' positions, were changed by
# later repairs. Each such buffer goes to the nearest point of the box,
# and out of any macro or partition there to its nearest edge.
proc pull_in_buffers {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set edge  [ord::microns_to_dbu 0.5]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" ||
        ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach pin [$net getBTerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$clock || ![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set new_x [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $x))}]
    set new_y [expr {max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $y))}]
    if {abs($new_x - $x) + abs($new_y - $y) <= $limit} {
      continue
    }
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$new_x > $x0 && $new_x < $x1 && $new_y > $y0 && $new_y < $y1} {
        set steps [list [expr {$new_x - $x0}] [list [expr {$x0 - $edge - [[$inst getMaster] getWidth]}] $new_y] \
                        [expr {$x1 - $new_x}] [list [expr {$x1 + $edge}] $new_y] \
                        [expr {$new_y - $y0}] [list $new_x [expr {$y0 - $edge - [[$inst getMaster] getHeight]}]] \
                        [expr {$y1 - $new_y}] [list $new_x [expr {$y1 + $edge}]]]
        set best [lindex [lsort -integer -stride 2 -index 0 $steps] 1]
        lassign $best new_x new_y
        break
      }
    }
    $inst setLocation $new_x $new_y
    incr moved
  }
  puts "Buffers pulled in to their nets' box: $moved"
  return $moved
}

# Cells moved off mid-height are legalized and their nets routed again.
# The route fails by itself if overflow remains.
proc legalize {report} {
  global_route -start_incremental
  pull_in_buffers 20.0
  pull_in_buffers 20.0
  move_stranded_cells
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
  global_connect
  stamp "legalized, incremental route begins"
  global_route -end_incremental -congestion_report_file $report
  stamp "incremental route ended"
  estimate_parasitics -global_routing
}

# ======================================================================
# Clock rules
# ======================================================================

# The tree builder gives the root nets double spacing. The router took
# the rule off each of them in turn under congestion and began its
# rounds again (GRT-0273), so it is taken off before the route.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off: $cleared nets"

# ======================================================================
# Global route
# ======================================================================

# M2 to M6 have tracks only in the channels, the west region and the east
# strip. Over the 10.8 um of the north channel there are 237 M2 tracks
# between the rails, 225 on M4 and 143 on M6 beside the straps. With a
# quarter of each layer held back (454 tracks), trial routes overflowed
# at the west end of column 0 by one or two tracks an edge, and the
# partitions' 45% on M2 would leave fewer still. M4 and M6 carry only
# long straight wires in the channels, which pack closely in detailed
# route. With a tenth held back there (509 tracks) and the broadcast
# registers in the west region, 429 nets crossed the channel at x = 80 um
# and the route ended at an overflow of 171, 156 of it one net that found
# no track at the channel's west end and crossed column 0 instead. A
# twentieth held back on M4 and M6 (528 tracks) and the copies of the
# north channel registers packed over their columns' pins, 80 rounds left
# an overflow of 10, one track on each of seven horizontal edges of the
# north channel at the west ends of column 1's copy (x = 185.8 and 222.3
# um), and the router asked for 2% in place of 5%. A fiftieth is now held
# back on M4 and M6 (about 11 more tracks across the channel). M2 keeps a
# quarter for the pins of the packed registers. On the partitions'
# hand-off views, less held back (nothing on M4 and M6, a fifth on M3,
# and 0.25 or 0.15 on M2) left an overflow of 85 or 13 at the
# west ends of the copies, while these settings reach none, though only
# by long detours through the south channel.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.02
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.02

if {[move_stranded_cells]} {
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
}

# Repair buffers the broadcast buses at the same distance from their
# drivers, so about 30 of its BUFx12 and BUFx16 cells stood within 12 um
# of each other in the north channel over column 0, and the last 15 of
# the overflow lay on the two M5 strap columns beside them, one track on
# every edge across the channel, after 50 rounds of the router. The large
# buffers in the north channel are spread by padding of 0.54 um on each
# side, and the router gets 80 rounds.
lassign [partition_zone] zone_left zone_right zone_low zone_high
set spread {}
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  if {$y >= $zone_high && [regexp {^BUFx1[26]} [[$inst getMaster] getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    lappend spread [$inst getName]
  }
}
if {[llength $spread]} {
  set_placement_padding -instances [get_cells $spread] -left 10 -right 10
  detailed_placement -max_displacement {40 10}
  set_placement_padding -instances [get_cells $spread] -left 0 -right 0
  check_placement -verbose
}
puts "Large buffers spread in the north channel: [llength $spread]"

# Overflow is allowed here, so that its slack is still reported, and the
# stage stops right after.
stamp "global route begins"
pin_access
set overflow [route_overflow [list global_route -congestion_iterations 80 -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose]]

# The port budgets count from the registers' mean clock arrival, which
# the routed clock wires moved by about 70 ps in the north channel, so
# the constraints are read again.
stamp "global route ended"
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
puts "Slack after global route, func"
report_timing_summary $reports/grt_routed_slack.rpt
unset_case_analysis [get_ports scan_en]
# A route with overflow is kept under a name of its own, so that its
# paths and wires can be read, and the stage stops.
if {$overflow > 0} {
  write_db $level_dir/grt_overflow.odb
  error "global route left an overflow of $overflow"
}

# ======================================================================
# Timing repair
# ======================================================================

# Slew is repaired with scan_en free, and setup and hold in func, where
# the QN to SI paths are timed as well. With scan_en free the scan enable
# paths fail setup everywhere, so hold repair there took them for lost
# and put delay cells on the ready trunks of the east ports (run 17: setup
# from -41.6 to -353.2 ps). Setup is repaired once more after hold, and
# the delay cells are freed for hold as in the tree stage.
repair_design -slew_margin 10 -cap_margin 10
stamp "slew repaired"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
stamp "setup repaired"
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
stamp "hold repaired"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
stamp "setup repaired again"

legalize $reports/congestion_repaired.rpt

# The buffers pulled in leave some long nets, which are buffered again.
repair_design -slew_margin 10 -cap_margin 10
stamp "slew repaired again"
legalize $reports/congestion_repaired.rpt
puts "Slack after repair, flow (scan_en free)"
report_timing_summary

# ======================================================================
# Hold rounds
# ======================================================================

# Legalizing and routing the repaired nets again changes the wires of
# some clock branches, as in the partitions, so hold is repaired again in
# func for three rounds at most. The rounds keep setup: allowed to break
# it, they put 335 ps of delay cells on the path from east_res_tready at
# SS (run 17), where the hold misses at FF were 30 ps.
set_case_analysis 0 [get_ports scan_en]
set rounds 0
while {$rounds < 3} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene ff min]]
  if {$worst >= 0.0} {
    break
  }
  incr rounds
  puts "Hold round $rounds: FF hold WNS $worst ps"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  legalize $reports/congestion_hold.rpt
  report_timing_summary
}
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# ======================================================================
# Figures
# ======================================================================

puts "Slack after $rounds hold rounds, flow (scan_en free)"
report_timing_summary $reports/grt_flow_slack.rpt
set_case_analysis 0 [get_ports scan_en]
puts "Slack after $rounds hold rounds, func"
report_timing_summary $reports/grt_slack.rpt
report_clock_tree $reports/grt_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/grt_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_design_area

write_db $level_dir/grt.odb
stamp "database written"
