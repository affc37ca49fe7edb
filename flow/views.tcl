# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of a routed partition at one corner, or early views of
# its hold stage
# ----------------------------------------------------------------------

# One corner a session, because with several loaded every view would get
# the slow corner's clock to output. The constraints leave the clock port
# undriven, because write_timing_model would add the driver's delay to
# every arc. scan_en stays free, so that the view keeps both the
# functional and the shift arcs.
set ::env(TIMING_VIEWS) 1
set ::env(SIGNOFF_MODE) flow
# With VIEW_SOURCE=hold, early views come from the hold stage, with
# parasitics estimated from a global route made again in this session
# with the global route stage's layer adjustments. Estimates alone, so a
# little overflow is let stand (the column's TT session once ended at 39).
set ::clock_tree_built 1
set early [expr {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "hold"}]
if {$early} {
  set stage_input hold.odb
} else {
  set stage_input final.odb
}
source $::env(FLOW_DIR)/load.tcl

if {$early} {
  set views $level_dir/early
} else {
  set views $level_dir/views
}
file mkdir $views

# ======================================================================
# Parasitics
# ======================================================================

if {$early} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M6 0.20
  pin_access
  global_route -congestion_iterations 60 -allow_congestion -verbose
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Timing model
# ======================================================================

# The model would otherwise carry the port's source latency in its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# ======================================================================
# Abstract, netlist and constraints
# ======================================================================

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$top.v

  set_case_analysis 0 [get_ports scan_en]
  write_sdc -no_timestamp $views/$top.sdc
}
