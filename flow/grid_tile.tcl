# ----------------------------------------------------------------------
# grid_tile.tcl
# Tile power grid, M7 to M9 over the partitions
# ----------------------------------------------------------------------

set stage_input floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Cell grid and upper mesh
# ======================================================================

# M8 and M9 carry supply alone, one VDD and one VSS strap in every 40 um
# bump cell, so each bump pad lands on its own strap. The M9 straps are the
# tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Partitions and SRAMs
# ======================================================================

# A partition offers M6 straps, met by the M7 straps that cross it.
set partitions {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {pea_column pea_drain}} {
    lappend partitions $master
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $master
  }
}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $level_dir/grid.odb
