# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, taps, pins and scan flops
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ======================================================================
# Outline and rows
# ======================================================================

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source $::env(PLATFORM)/openRoad/make_tracks.tcl
report_design_area

# Buffers from synthesis were sized without placement, so they go.
remove_buffers

# ======================================================================
# Macros
# ======================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Instance names of one macro, in natural order
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

source $::env(FLOW_DIR)/macros_[string range $top 4 end].tcl

# ======================================================================
# Taps
# ======================================================================

# The row cut around each macro is its keep-out. Rows left shorter than
# 14 um get no tap, so they are removed, which also keeps cells out of the
# narrow channels between partitions.
set keepout 2.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14.0

# ======================================================================
# Pins
# ======================================================================

source $::env(FLOW_DIR)/pins_[string range $top 4 end].tcl

# ======================================================================
# Scan flops and constants
# ======================================================================

source $::env(FLOW_DIR)/scan.tcl

repair_tie_fanout -separation 2.0 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 2.0 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

write_db $level_dir/floorplan.odb
