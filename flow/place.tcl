# ----------------------------------------------------------------------
# place.tcl
# Global and detailed placement with design repair
# ----------------------------------------------------------------------

set stage_input grid.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

# ======================================================================
# Global placement
# ======================================================================

global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# ======================================================================
# Scan enable tree
# ======================================================================

source $::env(FLOW_DIR)/enable_tree.tcl

# ======================================================================
# Slew, capacitance and fanout
# ======================================================================

# Repair passes over a net held constant by case analysis, so scan_en is
# released in func while its tree trunk is repaired.
if {$::env(SIGNOFF_MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ======================================================================
# Detailed placement
# ======================================================================

# Repair buffers on long top nets land over a partition, and the nearest
# rows can be a channel up to 90 um away.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 100}
check_placement -verbose
optimize_mirroring

# Every placed cell must now reach the grid through its rail.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $level_dir/placed.odb
