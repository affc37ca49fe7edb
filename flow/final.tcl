# ----------------------------------------------------------------------
# final.tcl
# Fill, final database, netlist and extracted slack
# ----------------------------------------------------------------------

set ::env(CORNERS) {ss ff}
# The port budgets count from the register nearest the mean clock
# arrival, which is chosen when the constraints are read. They are read
# without it here and again after the extracted parasitics below.
set ::clock_tree_built 0
set stage_input routed.odb
if {[info exists ::env(FINAL_INPUT)]} {
  set stage_input $::env(FINAL_INPUT)
}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $level_dir/reports
set block   [ord::get_db_block]

# ======================================================================
# Fill
# ======================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ======================================================================
# Final views
# ======================================================================

# Extraction below drops the router's patches, so everything is written
# before it.
write_db  $level_dir/final.odb
write_def $level_dir/final.def

set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $level_dir/final.v

# ======================================================================
# Extracted slack
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $level_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
puts "Extracted slack, func"
report_timing_summary $reports/final_slack.rpt
unset_case_analysis [get_ports scan_en]
puts "Extracted slack, flow (scan_en free)"
report_timing_summary $reports/final_flow_slack.rpt
report_clock_tree $reports/final_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
