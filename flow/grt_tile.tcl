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

# Cells moved off mid-height are legalized and their nets routed again.
# The route fails by itself if overflow remains.
proc legalize {report} {
  global_route -start_incremental
  move_stranded_cells
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report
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
# twentieth is now held back on M4 and M6 (528 tracks), and the router
# gets more rounds. M2 keeps a quarter for the pins of the packed registers.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05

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
pin_access
set overflow [route_overflow [list global_route -congestion_iterations 80 -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose]]

# The port budgets count from the registers' mean clock arrival, which
# the routed clock wires moved by about 70 ps in the north channel, so
# the constraints are read again.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
puts "Slack after global route, func"
report_timing_summary $reports/grt_routed_slack.rpt
unset_case_analysis [get_ports scan_en]
if {$overflow > 0} {
  error "global route left an overflow of $overflow"
}

# ======================================================================
# Timing repair
# ======================================================================

# Slew is repaired with scan_en free, setup in func and hold with scan_en
# free again. The delay cells are freed for hold as in the tree stage.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

legalize $reports/congestion_repaired.rpt
puts "Slack after repair, flow (scan_en free)"
report_timing_summary

# ======================================================================
# Hold rounds
# ======================================================================

# Legalizing and routing the repaired nets again changes the wires of
# some clock branches, as in the partitions, so hold is repaired again
# until it is met at FF, for three rounds at most. The rounds may cost
# setup. With the east strip fed by two trunk buffers, its input
# registers were clocked up to 77 ps after the west region's at FF, and
# hold repair left them at -30.9 ps rather than touch their setup.
set rounds 0
while {$rounds < 3} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene ff min]]
  if {$worst >= 0.0} {
    break
  }
  incr rounds
  puts "Hold round $rounds: FF hold WNS $worst ps"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  legalize $reports/congestion_hold.rpt
  report_timing_summary
}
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
