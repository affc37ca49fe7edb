# ----------------------------------------------------------------------
# extract.tcl
# Extracted parasitics of the routed database, for the repair stage
# ----------------------------------------------------------------------

# Extraction changes the database's wires (final.tcl writes its views
# before it), so it runs in a session of its own and the repair stage
# reads the routed database afresh with this SPEF.
set stage_input routed.odb
source $::env(FLOW_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/routed.spef
