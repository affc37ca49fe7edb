# ----------------------------------------------------------------------
# model.tcl
# Liberty view of a placed partition at one corner
# ----------------------------------------------------------------------

# The constraints leave the clock port undriven for the views, because
# write_timing_model would add the driver's delay to every arc.
set ::env(TIMING_VIEWS) 1
set ::env(SIGNOFF_MODE) func
set stage_input repaired.odb
source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $level_dir/abstract/${top}_$corner.lib
