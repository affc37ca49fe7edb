# ----------------------------------------------------------------------
# route.tcl
# Detailed route on M2 to M6
# ----------------------------------------------------------------------

set stage_input hold.odb
source $::env(FLOW_DIR)/load.tcl

set reports $level_dir/reports
file mkdir $reports

# ======================================================================
# Detailed route
# ======================================================================

# The thread count is pinned by THREADS, so that a run can be repeated.
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $level_dir/logs/maze.log \
  -drc_report_iter_step 10 -verbose 1

# ======================================================================
# Checks
# ======================================================================

set block [ord::get_db_block]
source $::env(FLOW_DIR)/route_checks.tcl
check_wires $block ""
check_antennas -report_file $reports/antennas.rpt
report_design_area

write_db $level_dir/routed.odb
