# ----------------------------------------------------------------------
# abstract.tcl
# LEF view of a placed partition
# ----------------------------------------------------------------------

set stage_input repaired.odb
source $::env(FLOW_DIR)/load.tcl

file mkdir $level_dir/abstract
write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$top.lef
