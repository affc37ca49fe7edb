# ----------------------------------------------------------------------
# hold.tcl
# Hold repair rounds on the global route, until FF hold is met
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
set ::clock_tree_built 1
set stage_input grt.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# ======================================================================
# Rounds
# ======================================================================

# The global route stage repairs hold once and then legalizes and routes
# the moved nets again. In the column that changed the wires of some gated
# clock branches, and hold at FF went from +10 ps to -32.6 ps on shift
# paths into those branches. Each round here repairs hold with scan_en
# free, legalizes, routes the changed nets again and measures; it stops
# once hold is met at FF, or after three rounds.
estimate_parasitics -global_routing
puts "Slack on entry, flow (scan_en free)"
report_timing_summary

# ======================================================================
# Slew
# ======================================================================

# The global route stage repairs slew before its setup and hold repair and
# the legalization and route that follow them. In the column's fifth
# build 48 pins were over the slew limit at SS after that stage (worst
# 344.0 ps against 320, the flops' data inputs of placement buffers that
# stood 90 um from their loads), and a repair on the stage's database
# inserted 45 buffers in 29 nets and left none. Slew is repaired here
# again with the level's margin, with scan_en free, and the changed nets
# are routed again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
estimate_parasitics -global_routing
puts "Slack after slew repair, flow (scan_en free)"
report_timing_summary

set rounds 0
while {$rounds < 3} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene ff min]]
  if {$worst >= 0.0} {
    break
  }
  incr rounds
  puts "Hold round $rounds: FF hold WNS $worst ps"
  hold_repair
  global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
  estimate_parasitics -global_routing
  report_timing_summary
}

# ======================================================================
# Figures
# ======================================================================

puts "Slack after $rounds hold rounds, flow (scan_en free)"
report_timing_summary $reports/hold_flow_slack.rpt
set_case_analysis 0 [get_ports scan_en]
puts "Slack after $rounds hold rounds, func"
report_timing_summary $reports/hold_slack.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_electrical.rpt
report_design_area

write_db $level_dir/hold.odb
