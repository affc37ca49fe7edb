# ----------------------------------------------------------------------
# repair.tcl
# Setup repair at SS after placement
# ----------------------------------------------------------------------

set stage_input placed.odb
source $::env(FLOW_DIR)/load.tcl

# ======================================================================
# Setup
# ======================================================================

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100

# ======================================================================
# Legalization
# ======================================================================

detailed_placement -max_displacement {100 100}
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $level_dir/repaired.odb
