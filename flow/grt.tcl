# ----------------------------------------------------------------------
# grt.tcl
# Global route with timing repair at SS and FF
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) flow
set ::env(CORNERS) {ss ff}
set ::clock_tree_built 1
set stage_input cts.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# ======================================================================
# Global route
# ======================================================================

# With a quarter of every layer held back, global route kept almost every
# wire on M2 and M3, where the cell pins are, and left M6 under 2% used.
# The detailed router then spent hours on M2 end-of-line rules. More of M2
# is held back, so that long wires move up to M4 to M6. The column's
# vertical wires fill M3 and M5, which overflowed with 40% of M3 held back.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

# The column's fifth build, with its long clock leaves cut, ended 30
# rounds at an overflow of 57 on M3 and M5 at its north edge (x = 30 to
# 38 um, y = 245 um), where the row data enters; the router stops as soon
# as the overflow is gone, so more rounds cost only a congested route.
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
puts "Slack after global route, func"
report_timing_summary $reports/grt_routed_slack.rpt

# ======================================================================
# Timing repair
# ======================================================================

# Each repair moves cells, so the nets that legalization touched are
# routed again right after it. Slew is repaired with scan_en free, because
# a net held constant has no slew and its tree would go unrepaired. The
# margin is the level's SLEW_MARGIN (percent): in the column's fourth route
# nets repaired with 10% came out of detailed routing up to 17% over the
# limit (79 pins, worst 373.4 ps against 320 at SS, long vertical nets of
# placement buffers).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
hold_repair

global_route -start_incremental
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ======================================================================
# Figures
# ======================================================================

estimate_parasitics -global_routing
puts "Slack after repair, flow (scan_en free)"
report_timing_summary $reports/grt_flow_slack.rpt
set_case_analysis 0 [get_ports scan_en]
puts "Slack after repair, func"
report_timing_summary $reports/grt_slack.rpt
report_clock_tree $reports/grt_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_design_area

write_db $level_dir/grt.odb
