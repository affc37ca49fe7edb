# ----------------------------------------------------------------------
# trial_route.tcl
# Detailed route and fill of the patched copy
# ----------------------------------------------------------------------

set ::env(CORNER) ss
set stage_input $::env(ECO_INPUT)
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set work  [file dirname $::env(ECO_OUTPUT)]

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -output_drc $work/route_drc.rpt -output_maze $work/maze.log \
  -drc_report_iter_step 10 -verbose 1

source $::env(FLOW_DIR)/route_checks.tcl
check_wires $block "trial_route: "
check_antennas -report_file $work/antennas.rpt

# ======================================================================
# Fill
# ======================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(ECO_OUTPUT)
